"""Gate netlist reading and simulation"""

import re
import shlex
import subprocess
import time
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
FLOPS = ("SDFH", "SDFL", "DFFH", "DFFL")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
OUTPUT_PINS = ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L")


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    """Cells, their pins and the driver of each net, of a flat netlist."""

    def __init__(self, text):
        self.cells = {}
        self.drivers = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "assign"):
                continue
            pins = {pin: plain(net or "") for pin, net in PIN.findall(body)}
            if not pins:
                continue
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin in OUTPUT_PINS:
                if pins.get(pin):
                    self.drivers[pins[pin]] = name
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}

    def trace(self, net, enable=None):
        """Cell that drives a net past buffers and inverters, and the inverters on the way.

        With an enable net given, an AND2 with that net on one input is passed too, as the gate
        that holds a scan output low in functional mode."""
        inversions = 0
        for _ in range(64):
            net = self.aliases.get(net, net)
            name = self.drivers.get(net)
            if name is None:
                return net, inversions
            master, pins = self.cells[name]
            if enable is not None and master.startswith("AND2"):
                inputs = [pins.get("A"), pins.get("B")]
                enabled = [self.trace(other)[0] == enable for other in inputs]
                if enabled.count(True) == 1:
                    net = inputs[enabled.index(False)]
                    continue
            if not master.startswith(BUFFERS + INVERTERS):
                return name, inversions
            inversions += master.startswith(INVERTERS)
            net = pins["A"]
        return None, inversions


def rewire(text, cell, pin, net):
    """Copy of a netlist with one pin of one cell on another net."""
    name = re.escape(cell).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    pattern = re.compile(r"(\s\\?" + name + r"\s*\((?:(?!\);).)*?\." + pin + r"\s*\()[^()]*(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + " " + match.group(2), text, count=1)
    if count != 1:
        raise SystemExit(f"could not find pin {pin} of {cell}")
    return text


def simulate(command, bench_top, files, plusargs, work, timeout, prefix):
    """Run the simulator on the files and return its exit code and its lines that start with the prefix."""
    file_list = Path(work).resolve() / "files.txt"
    file_list.write_text("\n".join(str(Path(file).resolve()) for file in files) + "\n")
    print(f"{prefix} simulating {len(files)} files in {work}", flush=True)
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command) + [bench_top, str(file_list)] + plusargs,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{prefix} FAIL, the simulation ran past {timeout} s")
        return None, []
    (Path(work) / "sim.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    print(f"{prefix} simulation exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0:
        print("\n".join(line for line in lines[-12:] if not line.startswith(prefix)))
    return result.returncode, [line for line in lines if line.startswith(prefix)]
