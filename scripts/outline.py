#!/usr/bin/env python3
"""Utilization and outline of msf_top"""

import argparse
import re
import sys
from pathlib import Path

# Targets
# The die and core are fixed at the RTL freeze, where the netlist filled 46.02% of the core at 1.600.
# The tolerances let the netlist change a little after the freeze, and still catch an outline meant
# for another netlist. The die adds about 4 um on each side of the core, which brings its aspect to 1.581.
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def read_lef(paths):
    """Sizes of every LEF macro and site, in um."""
    sizes = {}
    sites = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                kind, name = words[0], words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes, sites


def read_def(path, sizes, sites):
    """Die, core rows and cell areas of a DEF, read line by line."""
    units = None
    die = None
    rows = []
    declared = None
    counted = 0
    area = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section == "components":
                if words[0] == "END":
                    break
                if words[0] == "-":
                    counted += 1
                    master = words[2]
                    if master not in sizes:
                        raise SystemExit(f"outline: FAIL, {path} places {master}, which no LEF defines")
                    width, height = sizes[master]
                    kind = "physical" if master.startswith(PHYSICAL_ONLY) else "macros" if master.startswith("fakeram") else "cells"
                    area[kind] += width * height
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise SystemExit(f"outline: FAIL, the die of {path} is not a rectangle")
                die = [int(value) for point in points for value in point]
            elif words[0] == "ROW":
                site_width, site_height = sites[words[2]]
                x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                step_x = int(words[11]) if count_x > 1 else site_width * units
                step_y = int(words[12]) if count_y > 1 else site_height * units
                rows.append((x, y, x + count_x * step_x, y + count_y * step_y))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "components"
    if units is None or die is None or not rows or declared is None:
        raise SystemExit(f"outline: FAIL, {path} lacks units, die, rows or components")
    if counted != declared:
        raise SystemExit(f"outline: FAIL, {path} declares {declared} components and {counted} were read")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return {"die": [value / units for value in die], "core": [value / units for value in core],
            "area": area, "components": counted}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--routed", required=True, help="DEF after routing")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    failures = 0

    sizes, sites = read_lef(args.lef)
    print(f"outline: {len(sizes)} LEF masters")
    stages = {}
    for stage, path in (("floorplan", args.floorplan), ("routed", args.routed)):
        print(f"outline: reading {path}")
        stages[stage] = read_def(path, sizes, sites)

    # Outline and utilization at each stage
    for stage, design in stages.items():
        x0, y0, x1, y1 = design["die"]
        die_width, die_height = x1 - x0, y1 - y0
        x0, y0, x1, y1 = design["core"]
        core_width, core_height = x1 - x0, y1 - y0
        area = design["area"]
        utilization = 100.0 * (area["cells"] + area["macros"]) / (core_width * core_height)
        design.update(die_aspect=die_width / die_height, core_aspect=core_width / core_height, utilization=utilization)
        print(f"outline: {stage}: die {die_width:.3f} x {die_height:.3f} um (aspect {die_width / die_height:.3f}), "
              f"core {core_width:.3f} x {core_height:.3f} um (aspect {core_width / core_height:.3f})")
        print(f"outline: {stage}: cells {area['cells']:.0f} um2 and macros {area['macros']:.0f} um2 "
              f"in {core_width * core_height:.0f} um2 of core, utilization {utilization:.2f}% "
              f"(taps and fill aside, {area['physical']:.0f} um2)")

    # Judge the floorplan, where the target is set
    floorplan = stages["floorplan"]
    utilization_ok = abs(floorplan["utilization"] - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    print(f"outline: {'pass' if utilization_ok else 'FAIL'}: floorplan utilization {floorplan['utilization']:.2f}%, "
          f"target {UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE_PCT:.0f}")
    failures += not utilization_ok
    for outline in ("core", "die"):
        aspect = floorplan[f"{outline}_aspect"]
        aspect_ok = abs(aspect - ASPECT) <= ASPECT_TOLERANCE
        print(f"outline: {'pass' if aspect_ok else 'FAIL'}: {outline} aspect {aspect:.3f}, target {ASPECT} +-{ASPECT_TOLERANCE}")
        failures += not aspect_ok

    # The routed design keeps the floorplan's outline
    same = all(stages["routed"][key] == floorplan[key] for key in ("die", "core"))
    print(f"outline: {'pass' if same else 'FAIL'}: routed die and core {'equal' if same else 'differ from'} the floorplan's")
    failures += not same

    print(f"outline: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
