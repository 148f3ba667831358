#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

# Fill, taps and decaps carry no logic, so the share is taken over the other cells
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    # Count masters by threshold voltage
    masters = Counter(master for master, _ in STATEMENT.findall(Path(args.netlist).read_text())
                      if master not in KEYWORDS)
    unknown = sorted(master for master in masters if not CELL.search(master) and not master.startswith("fakeram"))
    if unknown:
        print(f"slvt: FAIL, {len(unknown)} masters are neither kit cells nor macros, such as {unknown[0]}")
        return 1
    counts = Counter()
    for master, count in masters.items():
        match = CELL.search(master)
        if not match:
            counts["macros"] += count
            continue
        kind = "physical" if master.startswith(PHYSICAL_ONLY) else "cells"
        counts[kind] += count
        if match.group(1) == "SL":
            counts[f"{kind}_slvt"] += count
    if counts["cells"] == 0:
        print(f"slvt: FAIL, no cells found in {args.netlist}")
        return 1

    # Judge the cells that carry logic, buffers and clock cells among them
    share = 100.0 * counts["cells_slvt"] / counts["cells"]
    everything = counts["cells"] + counts["physical"]
    share_all = 100.0 * (counts["cells_slvt"] + counts["physical_slvt"]) / everything
    print(f"slvt: {counts['cells']} cells (buffers and clock cells in, fill, taps, decaps and "
          f"{counts['macros']} macros out), {counts['cells_slvt']} SLVT")
    print(f"slvt: with fill and taps counted, {share_all:.2f}% of {everything}")
    passed = share <= args.limit
    print(f"slvt: {'pass' if passed else 'FAIL'}: SLVT share {share:.2f}% of cells, at most {args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
