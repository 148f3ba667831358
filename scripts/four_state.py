#!/usr/bin/env python3
"""Control outputs after reset, in four states"""

import argparse
import sys
import time
from pathlib import Path

from netlist import FLOPS, Netlist, rewire, simulate

CONTROLS = 30


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given the bench top, file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--unreset", help="in a copy of the netlist, take the reset from the flop behind this output")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    print(f"four-state: {netlist_path}")

    # Feed the flop behind an output from its own QN for the bad case, so that nothing resets it
    if args.unreset:
        start = time.time()
        text = netlist_path.read_text()
        netlist = Netlist(text)
        flop, _ = netlist.trace(args.unreset)
        master, pins = netlist.cells.get(flop, ("", {}))
        if not master.startswith(FLOPS):
            print(f"four-state: FAIL, {args.unreset} is not driven by a flop through buffers, but by {flop}")
            return 1
        netlist_path = work / "unreset.v"
        netlist_path.write_text(rewire(text, flop, "D", pins["QN"]))
        del text, netlist
        print(f"four-state: {flop} ({master}) behind {args.unreset} holds its own state in {netlist_path} "
              f"({time.time() - start:.0f} s)")

    # Simulate the resets and read the state of every control output
    status, lines = simulate(args.sim, "gate_tb", args.models + [netlist_path, args.bench], ["+test=four_state"],
                             work, args.timeout, "four-state:")
    for line in lines:
        print(line)
    outputs = [line for line in lines if line.endswith(" known") or " unknown in " in line]
    unknown = [line.split()[1] for line in outputs if " unknown in " in line]
    passed = status == 0 and len(outputs) == CONTROLS and not unknown
    print(f"four-state: {'pass' if passed else 'FAIL'}: {len(outputs)} of {CONTROLS} control outputs read, "
          f"{len(unknown)} unknown{': ' + ', '.join(unknown) if unknown else ''}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
