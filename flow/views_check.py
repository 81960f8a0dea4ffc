#!/usr/bin/env python3
# mdm_top hand-off views check

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "mdm_top"

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()
views = Path(args.views)

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def compare(name, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(port for port in set(expected) & set(found) if expected[port] != found[port])
    problems = []
    for label, ports in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if ports:
            problems.append(f"{len(ports)} {label} ({', '.join(ports[:5])}{', ...' if len(ports) > 5 else ''})")
    check(name, not problems, "; ".join(problems) or f"{len(found)} ports")


def bits(name, msb, lsb):
    if not msb:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# Ports of the top module, by bit, with their direction.
def verilog_ports(path):
    text = path.read_text()
    header = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {TOP}")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;",
                                                header.group(2), re.M):
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if declared != set(listed):
        raise ValueError(f"{len(listed)} names in the port list, {len(declared)} declared")
    return ports


# Pins of the LEF macro, by name, with direction and use.
def lef_pins(path):
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", path.read_text(), re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {TOP}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if not direction or not use:
            raise ValueError(f"pin {name} has no DIRECTION or USE")
        pins[name] = (direction.group(1).lower(), use.group(1).upper())
    if len(pins) != len(re.findall(r"^\s*PIN\s", macro.group(1), re.M)):
        raise ValueError("a PIN block was not read")
    return pins


# Liberty groups as (kind, name, attributes, children).
def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind):
        nonlocal position
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return None
        if tokens[position] != "{":
            raise ValueError(f"group {kind} opens with {tokens[position]}")
        position += 1
        attributes = {}
        children = []
        while tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                child = group(word)
                if child:
                    children.append(child)
            else:
                raise ValueError(f"unexpected {tokens[position]} after {word}")
        position += 1
        return (kind, arguments[0] if arguments else "", attributes, children)

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    position = 2
    try:
        library = group("library")
    except IndexError:
        raise ValueError("the file ends inside a group")
    if position != len(tokens):
        raise ValueError("text after the library group")
    return library


def liberty_pins(path):
    library = liberty_groups(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == TOP]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {TOP}")
    pins = {}
    for kind, name, attributes, children in cells[0][3]:
        if kind == "pin":
            pins[name] = attributes.get("direction")
        elif kind == "bus":
            for member_kind, member, member_attributes, _ in children:
                if member_kind == "pin":
                    pins[member] = member_attributes.get("direction", attributes.get("direction"))
        elif kind == "pg_pin":
            pins[name] = "supply"
    return pins


def guarded(name, read, path):
    try:
        return read(path)
    except (OSError, ValueError, IndexError) as error:
        check(name, False, f"cannot read {path}: {error}")
        return None


# every view is present
names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v", f"{TOP}_func.sdc", f"{TOP}_shift.sdc",
         f"{TOP}_pins.csv"]
names += [f"{TOP}_{corner}.{kind}" for kind in ("spef", "lib") for corner in args.corners]
for name in names:
    path = views / name
    size = path.stat().st_size if path.is_file() else 0
    check(f"{name} present", size > 0, f"{size:,} bytes" if size else "missing or empty")

# ports of the netlists
netlist = guarded("netlist ports", verilog_ports, views / f"{TOP}.v")
powered = guarded("supply netlist ports", verilog_ports, views / f"{TOP}_pg.v")
if netlist is not None:
    print(f"netlist: {len(netlist)} port bits", flush=True)

# LEF against the netlists
lef = guarded("LEF pins", lef_pins, views / f"{TOP}.lef")
if netlist is not None and lef is not None:
    signals = {name: direction for name, (direction, use) in lef.items() if use not in ("POWER", "GROUND")}
    supplies = {name: "inout" for name, (direction, use) in lef.items() if use in ("POWER", "GROUND")}
    compare("LEF signal pins against the netlist", netlist, signals)
    check("LEF supply pins", bool(supplies), ", ".join(sorted(supplies)) or "none")
    if powered is not None:
        compare("LEF pins against the supply netlist", powered, {**signals, **supplies})

# Liberty against the netlists
# write_timing_model lists the supply ports as plain input pins, so they are
# matched by name only.
for corner in args.corners:
    liberty = guarded(f"{corner} Liberty pins", liberty_pins, views / f"{TOP}_{corner}.lib")
    if netlist is None or powered is None or liberty is None:
        continue
    supply_names = set(powered) - set(netlist)
    compare(f"{corner} Liberty signal pins against the netlist", netlist,
            {name: direction for name, direction in liberty.items() if name not in supply_names})
    check(f"{corner} Liberty supply pins", supply_names <= set(liberty),
          ", ".join(sorted(supply_names & set(liberty))) or "none")

# pin table against the netlist
try:
    with open(views / f"{TOP}_pins.csv", newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["port", "direction", "edge", "layer", "x_um", "y_um"]:
        raise ValueError("unexpected header")
    table = {}
    for row in rows[1:]:
        port, direction, edge, layer, x, y = row
        if edge not in ("west", "east", "south", "north"):
            raise ValueError(f"port {port} on edge {edge}")
        float(x), float(y)
        table[port] = direction
    if len(table) != len(rows) - 1:
        raise ValueError("a port is listed twice")
except (OSError, ValueError) as error:
    check("pin table", False, f"cannot read it: {error}")
    table = None
if netlist is not None and table is not None:
    compare("pin table against the netlist", netlist, table)

# SPEF headers
for corner in args.corners:
    path = views / f"{TOP}_{corner}.spef"
    try:
        design = None
        nets = 0
        with open(path, errors="replace") as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    nets += 1
                elif design is None and line.startswith("*DESIGN"):
                    design = re.match(r'\*DESIGN\s+"?([^"\s]+)', line)
        check(f"{corner} SPEF", bool(design) and design.group(1) == TOP and nets > 0,
              f"design {design.group(1) if design else 'none'}, {nets:,} nets")
    except OSError as error:
        check(f"{corner} SPEF", False, f"cannot read it: {error}")

failed = results.count(False)
print(f"views check: {len(results) - failed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
