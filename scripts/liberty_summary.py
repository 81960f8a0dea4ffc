#!/usr/bin/env python3
# Timing model summary by port group

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# port groups of the integration notes, first match wins
GROUPS = [
    ("converter samples in", "input", ["adc_*"]),
    ("DAC, hop word, transmit enable out", "output", ["dac_*", "hop_*", "tx_en"]),
    ("hresetn", "input", ["hresetn"]),
    ("AHB inputs", "input", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]),
    ("AHB outputs and host_irq", "output", ["hrdata*", "hreadyout", "hresp", "host_irq"]),
    ("cf_ready", "input", ["cf_ready"]),
    ("control-frame stream out", "output", ["cf_*"]),
    ("domain resets", "input", ["rst_core_n", "rst_adc_n"]),
    ("scan in, scan enable", "input", ["scan_in*", "scan_en"]),
    ("scan out", "output", ["scan_out*"]),
]

parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True,
                    help="a timing model and its corner, given once for each corner")
parser.add_argument("--load", type=float, default=0.02, help="output load in pF for the clock-to-output figure")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# read a Liberty file into nested groups of (name, argument, attributes, children)
def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};:()]|[^\s{};:()"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
            depth, argument = 1, []
            position += 1
            while depth:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                if depth:
                    argument.append(tokens[position].strip('"'))
                position += 1
            argument = " ".join(argument)
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_children = group()
                children.append((name, argument, inner_attributes, inner_children))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, argument)
        return attributes, children

    _, top = group()
    return top


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# value of a table at the load, or its single value
def lookup(table, load):
    _, _, attributes, _ = table
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        return values[0]
    index = numbers(attributes["index_1"])
    if len(index) != len(values):
        raise ValueError("table with more than one dimension")
    for number in range(len(index) - 1):
        low, high = index[number], index[number + 1]
        if load <= high or number == len(index) - 2:
            return values[number] + (values[number + 1] - values[number]) * (load - low) / (high - low)
    return values[0]


def pins(groups):
    for name, argument, attributes, children in groups:
        if name == "pin":
            yield argument, attributes, children
        elif name in ("library", "cell", "bus"):
            yield from pins(children)


def port_group(pin):
    for label, direction, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return label
    return None


# worst figure of each group, clock and arc at each corner
figures = {}
clock_trees = {}
corners = []
failed = []
for corner, file in args.lib:
    corners.append(corner)
    print(f"liberty: reading {file} ({corner})", flush=True)
    try:
        library = parse(Path(file).read_text())
    except (OSError, ValueError, IndexError, KeyError) as error:
        failed.append(f"{file}: {error}")
        continue
    count = 0
    for pin, attributes, children in pins(library):
        count += 1
        for name, _, timing, tables in children:
            if name != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin", "")
            by_name = {table[0]: table for table in tables}
            try:
                if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    values = [lookup(by_name[key], args.load) for key in ("cell_rise", "cell_fall") if key in by_name]
                    worst = max(values) if kind.startswith("max") else min(values)
                    clock_trees[(pin, kind, corner)] = worst
                    continue
                label = port_group(pin)
                if label is None:
                    continue
                if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                    keys = ("rise_constraint", "fall_constraint")
                    arc = kind.split("_")[0]
                elif kind == "rising_edge":
                    keys = ("cell_rise", "cell_fall")
                    arc = "clock to output"
                else:
                    continue
                values = [lookup(by_name[key], args.load) for key in keys if key in by_name]
                if not values:
                    raise ValueError(f"{pin} {kind} has no table")
            except (KeyError, ValueError, ZeroDivisionError) as error:
                failed.append(f"{file}: pin {pin}: {error}")
                continue
            key = (label, clock, arc, corner)
            low, high = figures.get(key, (float("inf"), float("-inf")))
            figures[key] = (min(low, min(values)), max(high, max(values)))
    print(f"liberty: {count} pins in {corner}", flush=True)
    if count == 0:
        failed.append(f"{file}: no pins")

# write the table
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
with open(out, "w") as stream:
    stream.write(f"# Generated by scripts/liberty_summary.py from {', '.join(file for _, file in args.lib)}\n")
    stream.write(f"# clock to output at {args.load} pF; each cell gives the least and the greatest value in ns\n")
    stream.write("\t".join(["group", "clock", "arc"] + corners) + "\n")
    order = [label for label, _, _ in GROUPS]
    for label, clock, arc in sorted({key[:3] for key in figures}, key=lambda key: (order.index(key[0]), key[1], key[2])):
        cells = []
        for corner in corners:
            low, high = figures.get((label, clock, arc, corner), (None, None))
            cells.append("-" if low is None else f"{low:.3f} to {high:.3f}")
        stream.write("\t".join([label, clock, arc] + cells) + "\n")
    for pin, kind in sorted({key[:2] for key in clock_trees}):
        cells = [f"{clock_trees[(pin, kind, corner)]:.3f}" if (pin, kind, corner) in clock_trees else "-"
                 for corner in corners]
        stream.write("\t".join([pin, "", kind.replace("_", " ")] + cells) + "\n")
print(out.read_text(), end="")
for problem in failed:
    print(f"liberty: FAIL  {problem}")
sys.exit(1 if failed else 0)
