#!/usr/bin/env python3
"""Pin order of msf_top"""

import argparse
import re
import sys
from pathlib import Path

EDGE_SIDES = {"west": "s", "east": "m"}
STREAM_PIN = re.compile(r"^([sm])(\d+)_axis_\w+")
PIN_HEAD = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
PIN_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    sys.exit(f"pins: FAIL: {message}")


def read_def(path):
    """Units, die and the signal pins of a DEF, each with its layer and centre in DEF units."""
    units = None
    die = None
    pins = []
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                fail(f"the die of {path} is not a rectangle")
            die = [int(value) for point in points for value in point]
        elif words[0] == "PINS":
            break
    if units is None or die is None:
        fail(f"{path} has no units or die")

    # Read the PINS section, one statement per pin
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    statements = [part for part in re.split(r";\s*\n", section.group(2)) if part.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        flat = " ".join(statement.split())
        head = PIN_HEAD.match(flat)
        if not head:
            fail(f"cannot read the pin statement '{flat[:60]}'")
        name, rest = head.groups()
        if "+ SPECIAL" in rest:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", rest)
        shapes = PIN_SHAPE.findall(rest)
        place = PIN_PLACE.search(rest)
        if not direction or len(shapes) != 1 or not place:
            fail(f"pin {name} needs one direction, one shape and one placement")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, and only N is read")
        layer, x1, y1, x2, y2 = shapes[0]
        x = int(place.group(1)) + (int(x1) + int(x2)) / 2
        y = int(place.group(2)) + (int(y1) + int(y2)) / 2
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer, "x": x, "y": y})
    return units, die, pins


def edge_of(pin, die, tolerance):
    """The die edge that a pin centre lies on."""
    x_min, y_min, x_max, y_max = die
    gaps = {
        "west": pin["x"] - x_min,
        "east": x_max - pin["x"],
        "south": pin["y"] - y_min,
        "north": y_max - pin["y"],
    }
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > tolerance:
        fail(f"pin {pin['name']} lies {gaps[edge]} units inside the die, on no edge")
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--header", required=True, help="first line of the table, without the comment mark")
    args = parser.parse_args()

    # Read the pins
    units, die, pins = read_def(args.def_file)
    print(f"pins: {len(pins)} signal pins in {args.def_file}")

    # Sort each edge, north to south on the sides and west to east on the others
    edges = {"west": [], "east": [], "north": [], "south": []}
    for pin in pins:
        edges[edge_of(pin, die, units)].append(pin)
    for edge, members in edges.items():
        if edge in ("west", "east"):
            members.sort(key=lambda pin: -pin["y"])
        else:
            members.sort(key=lambda pin: pin["x"])
        print(f"pins: {len(members)} on the {edge} edge")

    # Check the port order of the stream edges
    # Each stream port keeps its pins together, port 0 northmost, and no other pin lies between them.
    for edge, side in EDGE_SIDES.items():
        last_port = -1
        for pin in edges[edge]:
            match = STREAM_PIN.match(pin["name"])
            if not match or match.group(1) != side:
                fail(f"pin {pin['name']} is on the {edge} edge, which holds only {side}N_axis pins")
            port = int(match.group(2))
            if port < last_port:
                fail(f"pin {pin['name']} of port {port} lies south of port {last_port} on the {edge} edge")
            last_port = port
    for edge in ("north", "south"):
        for pin in edges[edge]:
            if STREAM_PIN.match(pin["name"]):
                fail(f"stream pin {pin['name']} is on the {edge} edge")

    # Write the table
    lines = [f"# {args.header}", "# edge order pin direction layer x_um y_um"]
    for edge in ("west", "north", "east", "south"):
        for order, pin in enumerate(edges[edge]):
            lines.append(f"{edge} {order} {pin['name']} {pin['direction']} {pin['layer']} "
                         f"{pin['x'] / units:.3f} {pin['y'] / units:.3f}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"pins: wrote {args.output}")


if __name__ == "__main__":
    main()
