#!/usr/bin/env python3
"""Manufacturability rules file for msf_top"""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


def read_pins(lef_files):
    """Count the pins of every standard-cell master that are not supply pins."""
    counts = {}
    for path in lef_files:
        master = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                counts[master] = 0
            elif words[0] == "PIN" and master:
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin and master:
                use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in SUPPLY_USES:
                        counts[master] += 1
                    pin = None
                elif words[1] == master:
                    master = None
    return counts


def read_tracks(tracks_file, layer):
    """Offset and pitch of the preferred-direction tracks of a layer."""
    for line in Path(tracks_file).read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            return options
    sys.exit(f"no tracks for {layer} in {tracks_file}")


def read_layer(tech_lef, layer):
    """Direction and width of a routing layer."""
    text = Path(tech_lef).read_text()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"no layer {layer} in {tech_lef}")
    body = match.group(1)
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    return direction, width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--min-signal-pins", type=int, default=5)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--reserved-layers", default="M6 M7")
    parser.add_argument("--reserved-every", type=int, default=4)
    parser.add_argument("--trunk-layers", default="M6 M7")
    args = parser.parse_args()

    # Find the cells that need padding
    counts = read_pins(args.cell_lef)
    padded = sorted(name for name, count in counts.items() if count >= args.min_signal_pins)
    print(f"rules: {len(padded)} of {len(counts)} masters have {args.min_signal_pins} or more signal pins, "
          f"supply pins aside")

    # Describe the reserved tracks
    reserved = []
    for layer in args.reserved_layers.split():
        direction, width = read_layer(args.tech_lef, layer)
        tracks = read_tracks(args.tracks, layer)
        if direction == "HORIZONTAL":
            offset, pitch = tracks["-y_offset"], tracks["-y_pitch"]
        else:
            offset, pitch = tracks["-x_offset"], tracks["-x_pitch"]
        reserved.append(f"{layer} {direction.lower()} {offset} {pitch} {width}")
        print(f"rules: {layer} {direction.lower()} tracks from {offset} every {pitch} um, one in {args.reserved_every} reserved")

    # Write the rules file
    lines = [
        "# Manufacturability rules for msf_top",
        "",
        "# Padding",
        f"# Every master with {args.min_signal_pins} or more pins other than supply pins gets {args.padding_sites} site on each side.",
        "# Clock, analog and other pins count as signal pins, since only USE POWER and GROUND are supply.",
        f"set rules_padded_masters {{{' '.join(padded)}}}",
        f"set rules_padding_sites {args.padding_sites}",
        f"set_placement_padding -masters $rules_padded_masters -left {args.padding_sites} -right {args.padding_sites}",
        "",
        "# Reserved tracks",
        "# Each entry holds layer, direction, first track, pitch and wire width in um.",
        "# Tracks whose index is a multiple of rules_reserved_every are kept for chip routing.",
        f"set rules_reserved_every {args.reserved_every}",
        "set rules_reserved_tracks {",
        *[f"  {{{entry}}}" for entry in reserved],
        "}",
        "",
        "# Clock trunk",
        f"set rules_trunk_layers {{{args.trunk_layers}}}",
        "",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    print(f"rules: wrote {args.output}")


if __name__ == "__main__":
    main()
