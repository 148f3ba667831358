#!/usr/bin/env python3
"""Timing model of msf_top against the routed block"""

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

# Bound on the difference between model and block, in ps
# The model's tables are read at the block's own slews and loads, so only the interpolation between load
# points and the rounding of the written values remain. Derived in the integration notes, section Timing.
BOUND_PS = 2.0

INTERFACES = {
    "ingress": ("clk", ["s*_axis_tdata*", "s*_axis_tkeep*", "s*_axis_tlast", "s*_axis_tuser*", "s*_axis_tvalid"],
                ["s*_axis_tready"]),
    "egress": ("clk", ["m*_axis_tready"],
               ["m*_axis_tdata*", "m*_axis_tkeep*", "m*_axis_tlast", "m*_axis_tuser*", "m*_axis_tvalid"]),
    "apb": ("pclk", ["psel", "penable", "pwrite", "paddr*", "pwdata*"], ["prdata*", "pready", "pslverr"]),
}
FIGURES = ("setup", "hold", "output_max", "output_min")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"model-check: FAIL: {message}", flush=True)
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(path):
    """Nested groups, simple attributes and complex attributes of a Liberty file."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(name, args)
                position = close + 2 if after == ";" else close + 1
        else:
            fail(f"{path}: cannot read the statement at '{' '.join(tokens[position:position + 4])}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, holding the end values past the table."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


class Model:
    def __init__(self, path):
        library = next((group for group in parse_liberty(path).groups if group.kind == "library"), None)
        if library is None:
            fail(f"{path} holds no library")
        self.templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        self.collect(cells[0])

    def collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.args[0]] = child
            elif child.kind == "bus":
                self.collect(child)

    def lookup(self, table, variables):
        """Value of a table at the given variables, by its template's axes."""
        template = self.templates.get(table.args[0]) if table.args else None
        values = numbers(table.complex.get("values", []))
        if table.args and table.args[0] == "scalar":
            return values[0]
        if template is None:
            fail(f"table template {table.args} is not defined")
        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            axis = numbers(table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}", []))
            axes.append((variable, axis))
        if len(axes) == 1:
            return interpolate(axes[0][1], values, variables[axes[0][0]])
        (first, first_axis), (second, second_axis) = axes
        if len(values) != len(first_axis) * len(second_axis):
            fail(f"a table of template {table.args[0]} has {len(values)} values")
        rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
        column = [interpolate(second_axis, row, variables[second]) for row in rows]
        return interpolate(first_axis, column, variables[first])

    def arcs(self, pin, clock, kind):
        for group in self.pins[pin].groups:
            if group.kind == "timing" and group.attributes.get("related_pin") == clock \
                    and group.attributes.get("timing_type") == kind:
                yield group

    def value(self, arc, names, variables):
        tables = [table for table in arc.groups if table.kind in names]
        if not tables:
            fail(f"an arc has none of {names}")
        return [self.lookup(table, variables) for table in tables]


def matching(names, patterns):
    return sorted(name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))


def read_loads(sdc):
    """Output loads in fF by port pattern, in the order that the SDC sets them."""
    loads = []
    for line in Path(sdc).read_text().splitlines():
        if not line.startswith("set_load"):
            continue
        match = re.match(r"set_load\s+([\d.]+)\s+\[(all_outputs|get_ports \{([^}]*)\})\]\s*$", line)
        if not match:
            fail(f"cannot read '{line}' in {sdc}")
        patterns = ["*"] if match.group(2) == "all_outputs" else match.group(3).split()
        loads.append((float(match.group(1)), patterns))
    if not loads:
        fail(f"{sdc} sets no load")
    return loads


def load_of(port, loads):
    value = None
    for load, patterns in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            value = load
    return value


def model_figures(model, loads):
    """Worst port and figure of each interface, as the model gives them."""
    figures = {}
    at_pins = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for interface, (clock, inputs, outputs) in INTERFACES.items():
        worst = {}
        for port in matching(model.pins, inputs):
            for figure, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                for arc in model.arcs(port, clock, kind):
                    value = max(model.value(arc, ("rise_constraint", "fall_constraint"), at_pins))
                    if figure not in worst or value > worst[figure][1]:
                        worst[figure] = (port, value)
        for port in matching(model.pins, outputs):
            # The load axis counts the block's own net on the pin, which the model gives as its capacitance
            load = float(model.pins[port].attributes.get("capacitance", 0.0)) + load_of(port, loads)
            at_load = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            for arc in model.arcs(port, clock, "rising_edge"):
                values = model.value(arc, ("cell_rise", "cell_fall"), at_load)
                if "sdf_cond" in arc.attributes:
                    if "output_min" not in worst or min(values) < worst["output_min"][1]:
                        worst["output_min"] = (port, min(values))
                elif "output_max" not in worst or max(values) > worst["output_max"][1]:
                    worst["output_max"] = (port, max(values))
        for figure in FIGURES:
            if figure not in worst:
                fail(f"the model has no {figure} arc on any {interface} port")
            figures[(interface, figure)] = worst[figure]
        for figure, kind in (("latency_min", "min_clock_tree_path"), ("latency_max", "max_clock_tree_path")):
            arcs = [arc for arc in model.pins[clock].groups
                    if arc.kind == "timing" and arc.attributes.get("timing_type") == kind]
            if len(arcs) != 1:
                fail(f"the model has {len(arcs)} {kind} arcs on {clock}")
            value = model.value(arcs[0], ("cell_rise",), {"input_net_transition": 0.0})[0]
            figures[(clock, figure)] = (clock, value)
    return figures


def read_block(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"cannot read '{line}' in {path}")
        figures[(words[0], words[1])] = (words[2], float(words[3]))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True, help="figures of the routed block at the same corner")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written with")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    # Read both sides
    sys.stdout.reconfigure(line_buffering=True)
    print(f"model-check: {args.corner}: reading {args.model}")
    model = model_figures(Model(args.model), read_loads(args.sdc))
    block = read_block(args.block)

    # Compare each figure
    print(f"model-check: {args.corner}: {'interface':8} {'figure':11} {'model port':22} {'model':>9} "
          f"{'block port':22} {'block':>9} {'diff':>7}")
    misses = []
    for key, (model_port, model_value) in model.items():
        if key not in block:
            fail(f"the block figures lack {' '.join(key)}")
        block_port, block_value = block[key]
        difference = model_value - block_value
        mark = ""
        if abs(difference) > BOUND_PS:
            misses.append(key)
            mark = " over"
        print(f"model-check: {args.corner}: {key[0]:8} {key[1]:11} {model_port:22} {model_value:9.2f} "
              f"{block_port:22} {block_value:9.2f} {difference:7.2f}{mark}")
    missing = sorted(set(block) - set(model))
    if missing:
        fail(f"the model has no figure for {', '.join(' '.join(key) for key in missing)}")
    if misses:
        names = ", ".join(" ".join(key) for key in misses)
        fail(f"{args.corner}: {names} differ by more than {BOUND_PS} ps")
    print(f"model-check: {args.corner}: pass, {len(model)} figures within {BOUND_PS} ps")


if __name__ == "__main__":
    main()
