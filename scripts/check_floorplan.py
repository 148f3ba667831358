#!/usr/bin/env python3
"""Floorplan and scan check for msf_top"""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
CHAINS = 16
PCLK_CHAIN = 15
TOP_SIGNAL_LAYER = 7
UPRIGHT = {"N", "S", "FN", "FS"}
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_lef_sizes(paths):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    text = Path(path).read_text()
    design = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        design["components"][name] = {"master": master, "x": 0, "y": 0, "orient": None, "placed": False}
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            design["components"][name].update(x=int(place.group(1)), y=int(place.group(2)),
                                              orient=place.group(3), placed=True)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if layer and place:
            design["pins"][match.group(1)] = {
                "net": match.group(2), "layer": layer.group(1),
                "direction": direction.group(1) if direction else "INPUT",
                "x": int(place.group(1)), "y": int(place.group(2)),
            }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                name, body = match.groups()
                body = body.split("+")[0]
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"{'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            self.failures += 1


def flow_setting(flow, file_name, pattern):
    match = re.search(pattern, (Path(flow) / file_name).read_text(), re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="chain list of the stitching step")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    check = Check()

    lefs = args.lef or os.environ.get("FLOW_LEFS", "").split()
    sizes = read_lef_sizes(lefs)
    print(f"check_floorplan: {len(sizes)} LEF masters, reading {args.floorplan} and {args.placed}")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    units = floorplan["units"]

    # Utilization and outline
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    check.expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization {utilization:.2f}% with scan, target {UTILIZATION_PCT}% +-{UTILIZATION_TOLERANCE_PCT}")
    aspect = core_width / core_height
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f}, target {ASPECT}")

    # Macros
    halo = float(flow_setting(args.flow, "floorplan.tcl", r"^set halo ([\d.]+)"))
    macros = {name: c for name, c in placed["components"].items() if c["master"].startswith("fakeram")}
    banks = sorted((c["x"], name, c) for name, c in macros.items() if c["master"] == "fakeram_256x128")
    tables = [c for c in macros.values() if c["master"] == "fakeram7_128x64"]
    check.expect(len(banks) == 8 and len(tables) == 1, f"{len(banks)} banks and {len(tables)} flow tables placed")
    for name, component in macros.items():
        check.expect(component["orient"] in UPRIGHT, f"{unescape(name)} orientation {component['orient']} is upright")
        check.expect(component["x"] % 54 == 0 and component["y"] % 48 == 0,
                     f"{unescape(name)} at ({component['x'] / units}, {component['y'] / units}) on the site and M4 grid")
    check.expect(len({c["y"] for _, _, c in banks}) == 1, "banks stand in one row")
    for pair in range(len(banks) // 2):
        west, east = banks[2 * pair][2], banks[2 * pair + 1][2]
        check.expect(west["orient"] == "FN" and east["orient"] == "N",
                     f"bank pair {pair} faces its pins inward ({west['orient']}, {east['orient']})")
    if tables and banks:
        check.expect(tables[0]["x"] < banks[0][0], "flow table lies west of the bank row")

    # Halos
    boxes = []
    for name, component in macros.items():
        width, height = sizes[component["master"]]
        boxes.append((component["x"] - halo * units, component["y"] - halo * units,
                      component["x"] + (width + halo) * units, component["y"] + (height + halo) * units))
    intruders = 0
    for component in placed["components"].values():
        master = component["master"]
        if master.startswith("fakeram") or master not in sizes or not component["placed"]:
            continue
        width, height = sizes[master]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width * units, y0 + height * units
        if any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes):
            intruders += 1
    check.expect(intruders == 0, f"{intruders} cells inside the {halo} um macro halos")

    # Pin sides and port order
    die = placed["die"]
    sides = {}
    for name, pin in placed["pins"].items():
        if pin["x"] <= die[0] + units:
            sides[name] = "west"
        elif pin["x"] >= die[2] - units:
            sides[name] = "east"
        elif pin["y"] >= die[3] - units:
            sides[name] = "north"
        else:
            sides[name] = "south"
    misplaced = []
    for name, side in sides.items():
        want = "west" if re.match(r"s\d_axis_", name) else "east" if re.match(r"m\d_axis_", name) else "north"
        if side != want:
            misplaced.append(f"{name} on {side}")
    check.expect(not misplaced, f"every pin on its edge ({len(sides)} pins){'; ' + ', '.join(misplaced[:5]) if misplaced else ''}")
    for prefix in ("s", "m"):
        spans = {}
        for name, pin in placed["pins"].items():
            match = re.match(rf"{prefix}(\d)_axis_", name)
            if match:
                spans.setdefault(int(match.group(1)), []).append(pin["y"])
        ordered = all(min(spans[port]) > max(spans[port + 1]) for port in range(3) if port in spans and port + 1 in spans)
        check.expect(len(spans) == 4 and ordered, f"{prefix}0 to {prefix}3 in port order, port 0 northmost")
    layers = {pin["layer"] for pin in placed["pins"].values()}
    check.expect(all(int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in layers), f"pins on {sorted(layers)}")

    # Routing layers
    top = flow_setting(args.flow, "timing.tcl", r"set_routing_layers -signal M\d+-M(\d+)")
    check.expect(top is not None and int(top) <= TOP_SIGNAL_LAYER, f"signal routing up to M{top}, at most M{TOP_SIGNAL_LAYER}")

    # Scan chains
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[2], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    check.expect(len(chains) == CHAINS, f"{len(chains)} chains, {CHAINS} wanted")
    for chain in chains:
        want = "pclk" if chain["index"] == PCLK_CHAIN else "clk"
        check.expect(chain["domain"] == want, f"chain {chain['index']} on {chain['domain']}, {want} wanted")

    # Trace each chain through the placed netlist
    driver = {}
    readers = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            readers[(unescape(instance), unescape(pin))] = net
    scan_flops = {unescape(n) for n, c in placed["components"].items() if c["master"].startswith("SDFH")}
    chained = [unescape(flop) for chain in chains for flop in chain["flops"]]
    check.expect(len(chained) == len(set(chained)) and set(chained) == scan_flops,
                 f"{len(set(chained))} chained flops, {len(scan_flops)} scan flops placed, none twice")

    def clock_source(instance):
        net = readers.get((instance, "CLK"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = placed["components"].get(source, {}).get("master", "")
            next_pin = "CLK" if master.startswith("ICG") else "A"
            net = readers.get((unescape(source), next_pin))
        return None

    def data_source(net):
        # Walk back through the buffers and inverters that repair puts on long chain links, and through
        # the gate that holds each scan output low in functional mode
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            master = placed["components"].get(source, {}).get("master", "")
            scan_out_gate = unescape(source).startswith("scan_out_gate_") and master.startswith("AND2")
            if source != "PIN" and (master.startswith(("BUF", "INV", "CKINV", "HB")) or scan_out_gate):
                net = readers.get((unescape(source), "A"))
                continue
            return (unescape(source), pin)
        return None

    for chain in chains:
        wrong = [flop for flop in chain["flops"] if clock_source(unescape(flop)) != chain["domain"]]
        check.expect(not wrong, f"chain {chain['index']}: every flop clocked by {chain['domain']}"
                     + (f"; {len(wrong)} are not, such as {unescape(wrong[0])}" if wrong else ""))
        links = 0
        expected = ("PIN", f"scan_in[{chain['index']}]")
        flops = [unescape(flop) for flop in chain["flops"]]
        for flop in flops:
            if data_source(readers.get((flop, "SI"))) == expected:
                links += 1
            expected = (flop, "QN")
        tail = data_source(placed["pins"].get(f"scan_out[{chain['index']}]", {}).get("net"))
        check.expect(links == len(flops) and tail == expected,
                     f"chain {chain['index']}: {links} of {len(flops)} links from scan_in to scan_out in place")

    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
