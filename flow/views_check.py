#!/usr/bin/env python3
# mdm_top hand-off views check

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOP = "mdm_top"
MODES = ("func", "shift")
TOLERANCE_NS = 0.001
PLANTED_SHIFT_UM = Decimal("0.5")
PLANTED_BUDGET_NS = 0.1

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "FILE"), required=True,
                    help="the project's constraints of one mode, given once for each mode")
parser.add_argument("--out", required=True, help="folder for the timing tables and their logs")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--broken", action="store_true",
                    help="check copies with one LEF pin shape moved 0.5 um beyond the outline and one AHB budget "
                         "of the func constraints at the first corner raised by 0.1 ns, which must fail")
args = parser.parse_args()
root = Path(__file__).resolve().parent.parent
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
views = Path(args.views).resolve()
constraints = {mode: Path(file).resolve() for mode, file in args.sdc}
if sorted(constraints) != sorted(MODES):
    sys.exit(f"views check: --sdc names modes {', '.join(sorted(constraints))}, {' and '.join(MODES)} expected")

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


# LEF macro geometry in database units: the outline and every shape as
# (owner, layer, kind, box), where owner is "PIN name" or "OBS".
def lef_macro(path):
    words = re.sub(r"#[^\n]*", " ", path.read_text()).split()
    position = 0

    def statement():
        nonlocal position
        try:
            end = words.index(";", position)
        except ValueError:
            raise ValueError(f"no ; after {' '.join(words[position:position + 3])}") from None
        found = words[position:end]
        position = end + 1
        return found

    def number(word):
        try:
            value = Decimal(word) * units
        except InvalidOperation:
            raise ValueError(f"{word} is no number")
        if value != value.to_integral_value():
            raise ValueError(f"{word} is off the database grid")
        return int(value)

    def geometries(owner):
        nonlocal position
        layer = None
        width = 0
        found = []
        while words[position] != "END":
            fields = statement()
            keyword = fields[0]
            if keyword == "LAYER":
                layer = fields[1]
                continue
            if keyword == "WIDTH":
                width = number(fields[1])
                continue
            if keyword == "CLASS":
                continue
            if keyword not in ("RECT", "POLYGON", "PATH"):
                raise ValueError(f"{owner}: unparsed geometry {' '.join(fields)}")
            if layer is None:
                raise ValueError(f"{owner}: {keyword} before any LAYER")
            values = fields[3:] if len(fields) > 1 and fields[1] == "MASK" else fields[1:]
            points = [number(value) for value in values]
            if len(points) % 2 or len(points) < 4 or (keyword == "RECT" and len(points) != 4):
                raise ValueError(f"{owner}: {keyword} with {len(points)} coordinates")
            xs, ys = points[0::2], points[1::2]
            grow = width // 2 if keyword == "PATH" else 0
            found.append((owner, layer, keyword, (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)))
        position += 1
        return found

    if "DATABASE" not in words:
        raise ValueError("no DATABASE MICRONS in UNITS")
    units = Decimal(words[words.index("DATABASE") + 2])
    try:
        position = next(index + 2 for index in range(len(words) - 1) if words[index:index + 2] == ["MACRO", TOP])
    except StopIteration:
        raise ValueError(f"no MACRO {TOP}")
    origin = (0, 0)
    size = None
    foreign = None
    shapes = []
    uses = {}
    try:
        while words[position:position + 2] != ["END", TOP]:
            if words[position] == "PIN":
                name = words[position + 1]
                position += 2
                uses[name] = "SIGNAL"
                while words[position:position + 2] != ["END", name]:
                    if words[position] == "PORT":
                        position += 1
                        shapes += geometries(f"PIN {name}")
                    else:
                        fields = statement()
                        if fields[0] == "USE":
                            uses[name] = fields[1].upper()
                position += 2
            elif words[position] == "OBS":
                position += 1
                shapes += geometries("OBS")
            else:
                fields = statement()
                if fields[0] == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                    size = (number(fields[1]), number(fields[3]))
                elif fields[0] == "ORIGIN" and len(fields) == 3:
                    origin = (number(fields[1]), number(fields[2]))
                elif fields[0] == "FOREIGN":
                    foreign = fields[1:]
    except IndexError:
        raise ValueError(f"the macro ends inside a statement near word {position}")
    if size is None:
        raise ValueError("no SIZE")
    if not shapes:
        raise ValueError("no pin or obstruction shapes")
    # The shapes are given from the placement point, and ORIGIN places the
    # lower-left corner of the SIZE box at minus ORIGIN from it.
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return {"units": units, "outline": outline, "foreign": foreign, "shapes": shapes, "uses": uses}


# Move the first shape of the first signal pin 0.5 um out across its nearest
# outline edge and return the copy's text and the moved shape.
def plant_lef(path, macro):
    units = macro["units"]
    x1, y1, x2, y2 = macro["outline"]
    owner, layer, kind, box = next(shape for shape in macro["shapes"]
                                   if shape[0].startswith("PIN ") and shape[2] == "RECT"
                                   and macro["uses"][shape[0][4:]] not in ("POWER", "GROUND"))
    left, bottom, right, top = box
    step = int(PLANTED_SHIFT_UM * units)
    gaps = {(-1, 0): left - x1, (1, 0): x2 - right, (0, -1): bottom - y1, (0, 1): y2 - top}
    (dx, dy), gap = min(gaps.items(), key=lambda item: item[1])
    dx, dy = dx * (gap + step), dy * (gap + step)
    moved = (left + dx, bottom + dy, right + dx, top + dy)

    def text(value):
        return format((Decimal(value) / units).normalize(), "f")

    lines = path.read_text().split("\n")
    pin = owner[4:]
    start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", pin])
    for index in range(start, len(lines)):
        fields = lines[index].split()
        if fields[:1] == ["RECT"]:
            values = fields[3:7] if fields[1] == "MASK" else fields[1:5]
            if [int(Decimal(value) * units) for value in values] == list(box):
                indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
                lines[index] = indent + "RECT  " + " ".join(text(value) for value in moved) + " ;"
                return "\n".join(lines), (owner, layer, kind, moved)
    raise ValueError(f"cannot find the first shape of {owner}")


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


# Timing arcs of the cell by pin bit: {pin: {(related pin, timing type)}}.
def liberty_arcs(path):
    library = liberty_groups(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == TOP]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {TOP}")
    arcs = {}

    def collect(name, children):
        for kind, _, attributes, _ in children:
            if kind == "timing":
                for related in attributes.get("related_pin", "").split():
                    arcs.setdefault(name, set()).add((related, attributes.get("timing_type", "combinational")))

    for kind, name, attributes, children in cells[0][3]:
        if kind == "pin":
            collect(name, children)
        elif kind == "bus":
            for member_kind, member, _, member_children in children:
                if member_kind == "pin":
                    collect(member, member_children)
    return arcs


def guarded(name, read, path):
    try:
        return read(path)
    except (OSError, ValueError, IndexError) as error:
        check(name, False, f"cannot read {path}: {error}")
        return None


names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v", f"{TOP}_pins.csv"]
names += [f"{TOP}_{corner}.{kind}" for kind in ("spef", "lib") for corner in args.corners]
names += [f"{TOP}_shift_{corner}.lib" for corner in args.corners]
names += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in args.corners]

# plant the faults in copies
# The copies sit in a folder of their own beside links to the other views.
planted = None
if args.broken:
    copies = out / "broken"
    copies.mkdir(exist_ok=True)
    for name in names:
        link = copies / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(views / name)
    try:
        macro = lef_macro(views / f"{TOP}.lef")
        text, planted = plant_lef(views / f"{TOP}.lef", macro)
        (copies / f"{TOP}.lef").unlink()
        (copies / f"{TOP}.lef").write_text(text)
        print(f"broken copy: {planted[0]} {planted[1]} moved 0.5 um beyond the outline", flush=True)
        sdc_name = f"{TOP}_func_{args.corners[0]}.sdc"
        lines = (views / sdc_name).read_text().split("\n")
        pattern = re.compile(r"^(set_input_delay -clock hclk -max )(-?[0-9.]+)( .*)$")
        index = next(index for index, line in enumerate(lines) if pattern.match(line))
        head, value, tail = pattern.match(lines[index]).groups()
        lines[index] = f"{head}{float(value) + PLANTED_BUDGET_NS:.4f}{tail}"
        (copies / sdc_name).unlink()
        (copies / sdc_name).write_text("\n".join(lines))
        print(f"broken copy: {sdc_name} line {index + 1} reads {lines[index]}", flush=True)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"views check: FAIL, cannot plant the faults: {error}")
    views = copies

# every view is present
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

# LEF shapes within the outline
# Every pin and obstruction shape must lie inside the SIZE box placed at the
# ORIGIN, so the block's abstract never reaches into the chip around it.
macro = guarded("LEF outline", lef_macro, views / f"{TOP}.lef")
if macro is not None:
    units = macro["units"]
    x1, y1, x2, y2 = macro["outline"]

    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    box_text = f"({um(x1)} {um(y1)}) to ({um(x2)} {um(y2)})"
    foreign = macro["foreign"] or []
    check("LEF FOREIGN cell", foreign[:1] == [TOP], " ".join(foreign) or "none")
    outside = []
    for shape in macro["shapes"]:
        left, bottom, right, top = shape[3]
        beyond = max(x1 - left, y1 - bottom, right - x2, top - y2)
        if beyond > 0:
            outside.append((beyond, shape))
    kinds = {}
    for _, (owner, _, _, _) in outside:
        label = "obstructions" if owner == "OBS" else \
            "supply pins" if macro["uses"][owner[4:]] in ("POWER", "GROUND") else "signal pins"
        kinds[label] = kinds.get(label, 0) + 1
    detail = f"{len(macro['shapes'])} shapes in {box_text}"
    if outside:
        detail = (f"{len(outside)} of {len(macro['shapes'])} shapes reach up to "
                  f"{um(max(beyond for beyond, _ in outside))} um beyond {box_text} ("
                  + ", ".join(f"{count} {label}" for label, count in sorted(kinds.items())) + ")")
        if planted and any(shape == planted for _, shape in outside):
            detail += ", the planted shape among them"
    check("LEF shapes inside the outline", not outside, detail)
    listed = sorted(outside, key=lambda item: (item[1] != planted, -item[0]))
    for beyond, shape in listed[:100]:
        owner, layer, kind, (left, bottom, right, top) = shape
        mark = " (planted)" if shape == planted else ""
        print(f"  outside: {owner} {layer} {kind} {um(left)} {um(bottom)} {um(right)} {um(top)} "
              f"by {beyond / units:.3f} um{mark}", flush=True)
    if len(listed) > 100:
        print(f"  outside: {len(listed) - 100} more", flush=True)

    # signal pins on the outline edge
    off_edge = []
    signal_pins = [name for name, use in macro["uses"].items() if use not in ("POWER", "GROUND")]
    for name in signal_pins:
        boxes = [shape[3] for shape in macro["shapes"] if shape[0] == f"PIN {name}"]
        if not any(left >= x1 and bottom >= y1 and right <= x2 and top <= y2
                   and (left == x1 or bottom == y1 or right == x2 or top == y2)
                   for left, bottom, right, top in boxes):
            off_edge.append(name)
    check("LEF signal pins on the outline edge", bool(signal_pins) and not off_edge,
          f"{len(off_edge)} of {len(signal_pins)} pins have no shape inside that touches the edge "
          f"({', '.join(off_edge[:5])}{', ...' if len(off_edge) > 5 else ''})" if off_edge
          else f"{len(signal_pins)} pins")

# Liberty against the netlists
# write_timing_model lists the supply ports as plain input pins, so they are
# matched by name only.
for mode in MODES:
    for corner in args.corners:
        name = f"{TOP}_{corner}.lib" if mode == "func" else f"{TOP}_{mode}_{corner}.lib"
        liberty = guarded(f"{mode} {corner} Liberty pins", liberty_pins, views / name)
        if netlist is None or powered is None or liberty is None:
            continue
        supply_names = set(powered) - set(netlist)
        compare(f"{mode} {corner} Liberty signal pins against the netlist", netlist,
                {name: direction for name, direction in liberty.items() if name not in supply_names})
        check(f"{mode} {corner} Liberty supply pins", supply_names <= set(liberty),
              ", ".join(sorted(supply_names & set(liberty))) or "none")

# scan arcs of the shift models
# Shift is timed at the chip with the block as a model, so every scan_out bit
# needs its clk_scan clock-to-output arc, and every scan_in bit and scan_en
# their setup and hold against clk_scan.
if netlist is not None:
    expected = {}
    for port in netlist:
        if port.startswith("scan_out"):
            expected[port] = {("clk_scan", "rising_edge")}
        elif port.startswith("scan_in") or port == "scan_en":
            expected[port] = {("clk_scan", "setup_rising"), ("clk_scan", "hold_rising")}
    for corner in args.corners:
        arcs = guarded(f"shift {corner} Liberty scan arcs", liberty_arcs, views / f"{TOP}_shift_{corner}.lib")
        if arcs is None:
            continue
        missing = [f"{port} {kind}" for port, kinds in sorted(expected.items())
                   for _, kind in sorted(kinds - arcs.get(port, set()))]
        check(f"shift {corner} Liberty scan arcs", bool(expected) and not missing,
              f"{len(missing)} missing ({', '.join(missing[:5])}{', ...' if len(missing) > 5 else ''})" if missing
              else f"{len(expected)} scan ports against clk_scan")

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

# origin of the generated constraints
# Each file must say where it comes from and must read without the helper.
for mode in MODES:
    for corner in args.corners:
        name = f"{TOP}_{mode}_{corner}.sdc"
        try:
            text = (views / name).read_text()
        except OSError as error:
            check(f"{name} origin", False, f"cannot read it: {error}")
            continue
        head = text.split("\n")[:6]
        problems = []
        if not any("Generated by flow/views_sdc.tcl" in line for line in head):
            problems.append("no generator named")
        if not any(re.match(r"# database \S+\.odb,", line) for line in head):
            problems.append("no database named")
        code = "\n".join(line.split("#", 1)[0] for line in text.split("\n"))
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "-reference_pin"):
            if re.search(rf"(^|\s){word}\b", code, re.M):
                problems.append(f"uses {word}")
        check(f"{name} origin", not problems, "; ".join(problems) or head[1].lstrip("# "))


# time one mode and corner under one constraint file in its own session
def time_views(mode, corner, kind, sdc):
    table = out / "timing" / f"{mode}_{corner}_{kind}.tsv"
    log = table.with_suffix(".log")
    table.parent.mkdir(exist_ok=True)
    if table.exists():
        table.unlink()
    env = dict(os.environ, TIMING_NETLIST=str(views / f"{TOP}.v"), TIMING_SPEF=str(views / f"{TOP}_{corner}.spef"),
               TIMING_SDC=str(sdc), TIMING_CORNER=corner, TIMING_OUT=str(table))
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                   str(root / "flow" / "views_timing.tcl")],
                                  env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"session failed: {error}"
    if done.returncode != 0 or not table.exists():
        errors = [line.strip() for line in open(log, errors="replace") if line.startswith(("ERROR", "Error"))]
        return None, f"session failed ({errors[-1] if errors else f'exit {done.returncode}'}), see {log}"
    found = {"port": {}, "endpoint": {}}
    ended = None
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# end "):
            ended = int(line.split()[2])
            continue
        if line.startswith("# "):
            continue
        try:
            if fields[0] == "port" and len(fields) == 5:
                found["port"][fields[1]] = tuple(None if value == "-" else float(value) for value in fields[3:])
            elif fields[0] == "endpoint" and len(fields) == 4:
                found["endpoint"][fields[1]] = tuple(None if value == "-" else float(value) for value in fields[2:])
            else:
                raise ValueError
        except ValueError:
            return None, f"{table}:{number}: unparsed line"
    if ended != len(found["port"]) + len(found["endpoint"]):
        return None, f"{table} ends early or has no closing line"
    return found, ""


def differences(generated, project):
    found = []
    for name in sorted(set(generated) | set(project)):
        for side, first, second in zip(("setup", "hold"), generated.get(name, (None, None)),
                                       project.get(name, (None, None))):
            if (first is None) != (second is None):
                found.append((float("inf"), f"{name} {side} {'unconstrained' if first is None else 'constrained'}"
                                            f" under the generated file alone"))
            elif first is not None and abs(first - second) > TOLERANCE_NS + 1e-9:
                found.append((abs(first - second), f"{name} {side} {first:.4f} against {second:.4f}"))
    return sorted(found, key=lambda item: -item[0])


# generated constraints against the project's on the netlist and SPEF
# The broken run times only the mode and corner whose copy was changed.
pairs = [(mode, corner) for mode in MODES for corner in args.corners]
if args.broken:
    pairs = [("func", args.corners[0])]
jobs = []
for mode, corner in pairs:
    jobs.append((mode, corner, "generated", views / f"{TOP}_{mode}_{corner}.sdc"))
    jobs.append((mode, corner, "project", constraints[mode]))
print(f"timing: {len(jobs)} sessions, {args.jobs} at a time, tables in {out / 'timing'}", flush=True)
tables = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for (mode, corner, kind, _), (found, error) in zip(jobs, pool.map(lambda job: time_views(*job), jobs)):
        print(f"  timed {mode} {corner} with the {kind} constraints: "
              + (error or f"{len(found['port'])} ports, {len(found['endpoint'])} endpoints"), flush=True)
        if error:
            check(f"{mode} {corner} timing with the {kind} constraints", False, error)
        else:
            tables[(mode, corner, kind)] = found
for mode, corner in pairs:
    if (mode, corner, "generated") not in tables or (mode, corner, "project") not in tables:
        continue
    for section in ("port", "endpoint"):
        generated = tables[(mode, corner, "generated")][section]
        project = tables[(mode, corner, "project")][section]
        timed = sum(1 for values in project.values() if values != (None, None))
        found = differences(generated, project)
        largest = max((abs(first - second) for name in set(generated) & set(project)
                       for first, second in zip(generated[name], project[name])
                       if first is not None and second is not None), default=0.0)
        if found:
            detail = (f"{len(found)} slacks differ by more than 1 ps: "
                      + "; ".join(text for _, text in found[:5]) + ("; ..." if len(found) > 5 else ""))
        else:
            detail = f"{timed} of {len(project)} {section}s timed, largest difference {largest * 1000:.3f} ps"
        check(f"{mode} {corner} {section} timing against constraints/", timed > 0 and not found, detail)

failed = results.count(False)
print(f"views check: {len(results) - failed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
