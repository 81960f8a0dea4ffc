#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import collections
import itertools
import json
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CLOCK_PORTS = ("clk_core", "hclk", "clk_adc", "clk_scan")
MUXES = {"u_clkmux_core.u_cell": "clk_core", "u_clkmux_host.u_cell": "hclk", "u_clkmux_adc.u_cell": "clk_adc"}
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
STAGE_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
MUX_MASTER = re.compile(r"^sg13g2_mux2_\d+$")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
TREE_NAME = re.compile(r"_tree_(\d+)_\d+$")
SCOPES = ("u_dechirp0.u_multiplier", "u_dechirp1.u_multiplier", "u_detector.u_magnitude",
          "u_fft0.u_multiplier", "u_fft1.u_multiplier")
LEAF_SIZES = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
LEAF_SLEW_NS = 0.150
CLOCK_SLEW_NS = 0.0966
SUPPLY_V = 1.2
TOLERANCE = 1e-3

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
parser.add_argument("--db", required=True, help="final database of the design that the run measured")
parser.add_argument("--liberty", default=LIBERTY, help="standard-cell Liberty of the power corner")
parser.add_argument("--label", required=True, help="name of this breakdown in the tables, e.g. workload")
parser.add_argument("--out", required=True, help="folder for the tables")
parser.add_argument("--record", help="run record whose marked tables are replaced by this run's")
parser.add_argument("--broken", choices=["truncated-instances"],
                    help="read a copy of instances.tsv cut off in the middle of a line, which must fail")
arguments = parser.parse_args()


def fail(text):
    print(f"power_breakdown: FAIL  {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"power_breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
run = os.path.abspath(arguments.run)
instances_path = need(os.path.join(run, "power", "instances.tsv"))

# plant the fault
if arguments.broken:
    copy = os.path.join(out, "broken_instances.tsv")
    text = open(instances_path).read()
    open(copy, "w").write(text[:len(text) * 2 // 3])
    instances_path = copy
    note(f"broken copy {copy}: instances.tsv cut after {len(text) * 2 // 3} of {len(text)} characters")

# read the run's figures
report_path = need(os.path.join(run, "report.json"))
try:
    report = json.load(open(report_path))
    figures = {key: float(report["figures"][key]) for key in FIGURES}
    check = report["checks"]["power"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} has no power figures: {error!r}")
if check.get("status") != "pass":
    fail(f"the power check of {report_path} did not pass ({check.get('status')})")
workload = next((re.search(r"on the run (.+?), mode", item["text"])[1] for item in check["items"]
                 if item["name"] == "total" and re.search(r"on the run (.+?), mode", item["text"])), None)
if workload is None:
    fail(f"{report_path} does not name the workload run")
note(f"run {run}: {figures['power_mw']:.3f} mW on {workload}, {figures['workload_ns'] / 1e3:.1f} us")

# read every instance's power
power = {}
masters = {}
with open(instances_path) as stream:
    header = stream.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{instances_path}:1: unexpected header {header!r}")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6 or not line.endswith("\n"):
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
        except ValueError as error:
            fail(f"{instances_path}:{number}: unparsed line ({error}): {line.strip()[:80]!r}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            fail(f"{instances_path}:{number}: the parts of {fields[0]} do not add up to its total")
        power[fields[0]] = values
        masters[fields[0]] = fields[1]
total = sum(values[3] for values in power.values())
if abs(total * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
    fail(f"{instances_path} adds up to {total * 1e3:.4f} mW, the report states {figures['power_mw']:.4f} mW")
note(f"{len(power)} instances, {total * 1e3:.3f} mW")

# read the groups
clocks_log = need(os.path.join(run, "power", "clocks.log"))
group_of = {}
periods = {}
for number, line in enumerate(open(clocks_log), 1):
    line = line.rstrip("\n")
    if match := re.match(r"^GROUP (\w+) (\S+)$", line):
        group_of[match[2]] = match[1]
    elif match := re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line):
        periods[match[1]] = float(match[2]) * 1e9
    elif line == "SCRIPT FINISHED" or re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", line):
        continue
    else:
        fail(f"{clocks_log}:{number}: unparsed line {line[:80]!r}")
if not group_of or not periods:
    fail(f"{clocks_log} lists no groups or no clocks")

# read the activity
activity_path = need(os.path.join(run, "activity", "activity.tcl"))
activity = {}
TRAILER = re.compile(r"^(foreach \{objects setter\}.*|    foreach object \$objects \{|        set name .*|"
                     r"        if \{\[info exists ::so::activity\(\$name\)\]\}.*|    \}|\}|)$")
for number, line in enumerate(open(activity_path), 1):
    line = line.rstrip("\n")
    if match := re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line):
        activity[plain(match[1])] = (float(match[2]), float(match[3]))
    elif not TRAILER.match(line):
        fail(f"{activity_path}:{number}: unparsed line {line[:80]!r}")
note(f"activity of {len(activity)} pins and ports")


# Liberty groups
def blocks(text, start=0, end=None):
    """Yield (kind, name, body) of each group at one level of text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while match := pattern.search(text, position, end):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                fail(f"unbalanced braces in a Liberty group {match[1]}({match[2]})")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match[1], match[2].strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match[1].strip() if match else None


def numbers(body, name):
    match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"\s*\)" % name, body)
    return [float(value) for value in match[1].split(",")] if match else None


def table(body, template):
    """(index_1, index_2, rows) of a Liberty table, the indices from its template where not stated."""
    first = numbers(body, "index_1") or template.get("index_1")
    second = numbers(body, "index_2") or template.get("index_2")
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if values is None:
        fail("a Liberty table has no values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values[1])]
    return first, second, rows


def lookup(entry, slew, load=None):
    """Interpolate a table at an input slew and, for a table of two indices, an output load."""
    first, second, rows = entry

    def between(index, value):
        if not index or len(index) == 1:
            return 0, 0, 0.0
        for position in range(len(index) - 1):
            if value <= index[position + 1] or position == len(index) - 2:
                return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])

    low, high, weight = between(first, slew)
    if not second or load is None:
        column = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(column) == 1:
            return column[0]
        return column[low] + (column[high] - column[low]) * weight
    left, right, across = between(second, load)

    def row_value(row):
        return row[left] + (row[right] - row[left]) * across

    return row_value(rows[low]) + (row_value(rows[high]) - row_value(rows[low])) * weight


def read_cells(path, names):
    """{cell: {pin: {direction, capacitance, power: [(related, when, rise, fall)], transition: [...]}}}."""
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"(?:lu_table_template|power_lut_template)\s*\((\w+)\)\s*\{([^}]*)\}", text):
        templates[match[1]] = {"index_1": numbers(match[2], "index_1"), "index_2": numbers(match[2], "index_2")}
    cells = {}
    for name in names:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not match:
            fail(f"{path} has no cell {name}")
        _, _, body = next(blocks(text, match.start()))
        pins = {}
        for group, pin, pin_body in blocks(body):
            if group != "pin":
                continue
            entry = {"direction": attribute(pin_body, "direction"), "power": [], "transition": []}
            capacitance = attribute(pin_body, "capacitance")
            entry["capacitance"] = float(capacitance) if capacitance else 0.0
            for inner, _, inner_body in blocks(pin_body):
                if inner == "internal_power":
                    tables = {sub: table(sub_body, templates.get(template, {}))
                              for sub, template, sub_body in blocks(inner_body)}
                    if "rise_power" not in tables or "fall_power" not in tables:
                        fail(f"{path}: {name}/{pin} has an internal_power group without rise and fall tables")
                    entry["power"].append((attribute(inner_body, "related_pin"), attribute(inner_body, "when"),
                                           tables["rise_power"], tables["fall_power"]))
                elif inner == "timing":
                    tables = {sub: table(sub_body, templates.get(template, {}))
                              for sub, template, sub_body in blocks(inner_body)}
                    if "rise_transition" in tables and "fall_transition" in tables:
                        entry["transition"].append((tables["rise_transition"], tables["fall_transition"]))
            pins[pin] = entry
        cells[name] = pins
    return cells


def holds(condition, state):
    """Whether a Liberty when condition is true in a state {pin: 0 or 1}."""
    if not condition:
        return True
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("|", " or ")
    expression = expression.replace("+", " or ")
    for pin in sorted(set(re.findall(r"[A-Za-z_]\w*", condition)), key=len, reverse=True):
        if pin not in state:
            return False
    return bool(eval(expression, {"__builtins__": {}}, {pin: bool(value) for pin, value in state.items()}))


# read the database
try:
    import odb
except ImportError as error:
    fail(f"run this script under openroad -python ({error})")
note(f"reading {arguments.db}")
database = odb.dbDatabase.create()
odb.read_db(database, need(arguments.db))
if database.getChip() is None or database.getChip().getBlock() is None:
    fail(f"{arguments.db} holds no design")
block = database.getChip().getBlock()
drivers = {}
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
database_names = set()
for inst in block.getInsts():
    name = plain(inst.getName())
    database_names.add(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net_name = plain(net.getName())
        if iterm.isOutputSignal():
            drivers[net_name] = (name, pin)
            outputs[name].append((pin, net_name))
        else:
            loads[net_name].append((name, pin))
            inputs[name].append((pin, net_name))
port_nets = {plain(bterm.getName()): plain(bterm.getNet().getName()) for bterm in block.getBTerms()
             if bterm.getNet() is not None}
if database_names != set(power):
    missing = sorted(database_names - set(power))[:3]
    extra = sorted(set(power) - database_names)[:3]
    fail(f"the database and {instances_path} name different instances "
         f"({len(database_names - set(power))} only in the database, e.g. {missing}; "
         f"{len(set(power) - database_names)} only in the table, e.g. {extra})")
note(f"{len(database_names)} instances, {len(drivers)} driven nets")

# trace each clock tree from its port
clock_cells = {}
sinks = {}
other_loads = collections.Counter()
for port in CLOCK_PORTS:
    if port not in port_nets:
        fail(f"the database has no port {port}")
    queue = [(port_nets[port], port, "root", None)]
    seen = set()
    while queue:
        net, domain, stage, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = masters[name]
            if MUX_MASTER.match(master) and name in MUXES:
                if pin == "A0":
                    clock_cells[name] = (MUXES[name], "mux", None)
                    queue += [(output, MUXES[name], "tree", None) for _, output in outputs[name]]
                elif pin != "A1":
                    other_loads[f"{master}/{pin}"] += 1
            elif GATE_MASTER.match(master) and pin == "CLK":
                clock_cells[name] = (domain, "gate", gate)
                queue += [(output, domain, "gated", name) for _, output in outputs[name]]
            elif STAGE_MASTER.match(master) and pin == "A":
                clock_cells[name] = (domain, stage, gate)
                queue += [(output, domain, stage, gate) for _, output in outputs[name]]
            elif pin in ("CLK", "A_CLK", "B_CLK"):
                if (name, pin) in sinks and sinks[(name, pin)][0] != domain:
                    fail(f"{name}/{pin} is reached from both {sinks[(name, pin)][0]} and {domain}")
                sinks[(name, pin)] = (domain, gate)
            else:
                other_loads[f"{master}/{pin}"] += 1
if other_loads:
    note(f"clock nets also reach {', '.join(f'{count} {pin}' for pin, count in other_loads.most_common(5))}")
note(f"clock network: {len(clock_cells)} cells, {len(sinks)} sinks")


# place each clock cell in its tree
def level_of(name):
    domain, stage, gate = clock_cells[name]
    if stage in ("mux", "gate"):
        return stage
    if stage == "root":
        return "trunk and root delay" if domain != "clk_scan" else "scan branch"
    drives_stage = any(load in clock_cells and clock_cells[load][1] != "gate"
                       for _, net in outputs[name] for load, _ in loads.get(net, []))
    level = "branch" if drives_stage else "leaf"
    return level if stage == "tree" else f"gated {level}"


levels = {name: level_of(name) for name in clock_cells}
misnamed = [name for name, level in levels.items() if TREE_NAME.search(name)
            and (TREE_NAME.search(name)[1] == "0") != level.endswith("leaf")]
if misnamed:
    note(f"{len(misnamed)} tree cells whose name level disagrees with their place, e.g. {misnamed[:3]}")
else:
    note("every *_tree_0_* cell is a leaf and every leaf is named *_tree_0_*")

# read the Liberty of the flops and the leaf sizes
flops = sorted(name for name, group in group_of.items() if group == "sequential" and name in power
               and not MACRO_MASTER.match(masters[name]) and name not in clock_cells)
flop_masters = sorted({masters[name] for name in flops})
cells = read_cells(arguments.liberty, flop_masters + list(LEAF_SIZES))
note(f"{len(flops)} flops of {', '.join(flop_masters)}")


# estimate each flop's clock-pin power
def rate(pin):
    if pin not in activity:
        fail(f"{activity_path} gives no activity for {pin}")
    return activity[pin][0]


def duty(pin):
    if pin not in activity:
        fail(f"{activity_path} gives no activity for {pin}")
    return activity[pin][1]


# calibrate a held flop on the run
held = collections.defaultdict(list)
for name in flops:
    clock_rate = rate(f"{name}.CLK")
    if clock_rate > 0 and rate(f"{name}.Q") == 0 and rate(f"{name}.D") == 0:
        held[masters[name]].append(power[name][0] / clock_rate)
energy = {}
for master in flop_masters:
    if len(held[master]) < 10:
        fail(f"only {len(held[master])} flops of {master} hold D and Q on the whole run, too few to calibrate")
    energy[master] = statistics.median(held[master])
    spread = (min(held[master]) / energy[master], max(held[master]) / energy[master])
    note(f"{master}: {len(held[master])} flops hold D and Q on the whole run, {energy[master] * 1e15:.2f} fJ per "
         f"clock transition (median, {spread[0]:.3f} to {spread[1]:.3f} of it)")

# weigh the CLK pin's Liberty groups by the duty of their conditions
clock_energy = {}


def probability(condition, duties):
    """Chance that a when condition holds, with each pin high for its duty, independently."""
    if not condition:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    if any(name not in duties for name in names):
        fail(f"the condition {condition!r} names a pin without activity")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if holds(condition, state):
            chance = 1.0
            for name, value in state.items():
                chance *= duties[name] if value else 1.0 - duties[name]
            total += chance
    return total


def clock_groups(master):
    """[(when, energy per CLK transition)] of a flop's CLK pin at the tree's slew."""
    if master not in clock_energy:
        clock_pin = cells[master].get("CLK")
        if clock_pin is None or not clock_pin["power"]:
            fail(f"{master} has no CLK internal power in {arguments.liberty}")
        clock_energy[master] = [(when, (lookup(rise, CLOCK_SLEW_NS) + lookup(fall, CLOCK_SLEW_NS)) / 2 * 1e-12)
                            for _, when, rise, fall in clock_pin["power"]]
    return clock_energy[master]


def liberty_energy(master):
    """Energy per CLK transition of a held flop: its state's group alone, and with the group without a condition."""
    alone, summed = [], []
    for value in (0, 1):
        state = {"D": value, "Q": value, "RESET_B": 1, "SCE": 0, "SCD": 0}
        matching = [part for when, part in clock_groups(master) if when and holds(when, state)]
        default = [part for when, part in clock_groups(master) if not when]
        if len(matching) != 1 or len(default) != 1:
            fail(f"{master}/CLK: {len(matching)} groups for the held state {state} and {len(default)} without "
                 "a condition, expected one each")
        alone.append(matching[0])
        summed.append(matching[0] + default[0])
    return statistics.mean(alone), statistics.mean(summed)


clock_pin_w = {}
flop_rows = []
for name in flops:
    clock_rate = rate(f"{name}.CLK")
    duties = {pin: duty(f"{name}.{pin}") for pin in ("D", "Q", "RESET_B", "SCE", "SCD", "CLK")}
    clock_pin_w[name] = clock_rate * sum(probability(when, duties) * part for when, part in clock_groups(masters[name]))
    domain, gate = sinks.get((name, "CLK"), ("none", None))
    flop_rows.append((name, masters[name], domain, gate or "", clock_rate, rate(f"{name}.Q"), power[name][0],
                      clock_pin_w[name]))
with open(os.path.join(out, "flops.tsv"), "w") as stream:
    stream.write("flop\tcell\tdomain\tgate\tclock_rate\tq_rate\tinternal_w\tclock_pin_w\n")
    for row in flop_rows:
        stream.write("\t".join(str(value) for value in row) + "\n")
unclocked = [name for name in flops if (name, "CLK") not in sinks]
if unclocked:
    note(f"{len(unclocked)} flops are reached by no functional clock tree, e.g. {unclocked[:3]}")


# assign every other cell to a unit
def scope_of(name):
    return name[:name.rfind(".")] if "." in name else None


scope = {name: scope_of(name) for name in power if name not in clock_cells and scope_of(name)}
flat = {name for name in power if name not in clock_cells and name not in scope}
backward = forward = 0
for direction in ("backward", "forward"):
    frontier = set(scope)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            if direction == "backward":
                for _, net in inputs.get(name, []):
                    driver = drivers.get(net)
                    if driver and driver[0] in flat and driver[0] not in scope:
                        votes[driver[0]][scope[name]] += 1
            else:
                for _, net in outputs.get(name, []):
                    for load, _ in loads.get(net, []):
                        if load in flat and load not in scope:
                            votes[load][scope[name]] += 1
        for name, counter in votes.items():
            scope[name] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = set(votes)
        if direction == "backward":
            backward += len(votes)
        else:
            forward += len(votes)
unassigned = sorted(name for name in flat if name not in scope)
note(f"flat cells: {backward} assigned by the cells they drive, {forward} by the cells that drive them, "
     f"{len(unassigned)} left ({milliwatts(sum(power[name][3] for name in unassigned))} mW)")


# tables
def render(title, header, rows, notes=()):
    """An RST simple table."""
    cells_text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells_text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cells_text[0][column].ljust(widths[column]) for column in range(len(header))),
             rule]
    for row in cells_text[1:]:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines += [rule, ""]
    for line in notes:
        lines += [line, ""]
    return "\n".join(lines)


def parts(names):
    names = list(names)
    return [sum(power[name][index] for name in names) for index in range(4)]


tables = {}
breakdown = {"label": arguments.label, "run": os.path.relpath(run, ROOT), "workload": workload,
             "figures": figures}

# sign-off groups
group_rows = []
members = collections.defaultdict(list)
for name in power:
    group = "macro" if MACRO_MASTER.match(masters[name]) else group_of.get(name, "combinational")
    members[group].append(name)
for group in GROUPS:
    internal, switching, leakage, group_total = parts(members[group])
    stated = figures.get(f"{group}_power_mw", 0.0)
    if abs(group_total * 1e3 - stated) > TOLERANCE * max(stated, 1.0):
        fail(f"the group {group} adds up to {group_total * 1e3:.4f} mW, the report states {stated:.4f} mW")
    if members[group]:
        group_rows.append([group, len(members[group]), milliwatts(internal), milliwatts(switching),
                           milliwatts(leakage), milliwatts(group_total), f"{100 * group_total / total:.1f}"])
group_rows.append(["total", len(power), *[milliwatts(value) for value in parts(power)[:4]], "100.0"])
traced_only = [name for name in clock_cells if group_of.get(name) != "clock"]
group_only = [name for name in members["clock"] if name not in clock_cells]
tables["groups"] = render(
    f"Power by the sign-off's groups ({arguments.label})",
    ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], group_rows,
    [f"The clock group holds the {len(members['clock'])} cells whose output carries a clock in mode func. The "
     f"traced clock network below holds {len(clock_cells)} cells. "
     + (f"{len(traced_only)} of them lie outside the clock group, on "
        f"{', '.join(sorted({clock_cells[name][0] for name in traced_only}))} "
        f"({milliwatts(parts(traced_only)[3])} mW). " if traced_only else "")
     + (f"{len(group_only)} cells of the group lie outside the traced network "
        f"({milliwatts(parts(group_only)[3])} mW)." if group_only else "Every cell of the group is in it.")])
breakdown["groups"] = {group: parts(members[group])[3] for group in GROUPS}

# clock network by domain and level
level_order = ["trunk and root delay", "scan branch", "mux", "branch", "leaf", "gate", "gated branch", "gated leaf"]
network = collections.defaultdict(list)
for name in clock_cells:
    network[(clock_cells[name][0], levels[name])].append(name)
pins_by_domain = collections.defaultdict(list)
for name in flops:
    pins_by_domain[sinks.get((name, "CLK"), ("none",))[0]].append(name)
domain_rows = []
level_rows = []
breakdown["clock"] = {}
for domain in CLOCK_PORTS:
    domain_total = 0.0
    for level in level_order:
        names = network.get((domain, level), [])
        if not names:
            continue
        internal, switching, _, level_total = parts(names)
        domain_total += level_total
        kinds = collections.Counter(masters[name].replace("sg13g2_", "") for name in names)
        level_rows.append([domain, level, len(names), ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                           milliwatts(internal), milliwatts(switching), milliwatts(level_total)])
        breakdown["clock"][f"{domain}/{level}"] = {"cells": len(names), "w": level_total}
    pin_w = sum(clock_pin_w[name] for name in pins_by_domain.get(domain, []))
    sink_count = sum(1 for value in sinks.values() if value[0] == domain)
    domain_rows.append([domain, sum(len(network.get((domain, level), [])) for level in level_order), sink_count,
                        milliwatts(domain_total), len(pins_by_domain.get(domain, [])), milliwatts(pin_w),
                        milliwatts(domain_total + pin_w)])
    breakdown["clock"][domain] = {"network_w": domain_total, "flop_pins_w": pin_w, "sinks": sink_count,
                                  "flops": len(pins_by_domain.get(domain, []))}
network_total = sum(parts(clock_cells)[3:4])
domain_rows.append(["total", len(clock_cells), len(sinks), milliwatts(network_total), len(flops),
                    milliwatts(sum(clock_pin_w.values())), milliwatts(network_total + sum(clock_pin_w.values()))])
tables["clock_domains"] = render(
    f"Clock network by domain ({arguments.label})",
    ["Domain", "Cells", "Sinks", "Network (mW)", "Flops", "Flop clock pins (mW)", "With pins (mW)"], domain_rows,
    ["Each tree is traced in the database from its port through buffers, inverters, its mux and the clock gates "
     "to the flop and SRAM clock pins. Cells before the mux are the trunk and root delay. The network's power "
     "counts in the sign-off's clock group, the flop clock pins in its sequential group."])
tables["clock_levels"] = render(
    f"Clock network by tree level ({arguments.label})",
    ["Domain", "Level", "Cells", "Kinds", "Internal (mW)", "Switching (mW)", "Total (mW)"], level_rows,
    ["A leaf drives only clock pins and gates, a branch drives other tree cells. Gated levels lie below a "
     "clock gate. A cell's switching power is that of the net it drives."])

# clock cells by level and kind over the functional trees
kind_rows = []
by_kind = collections.defaultdict(list)
for name, level in levels.items():
    domain = clock_cells[name][0]
    if domain == "clk_scan":
        continue
    place = level.replace("gated ", "")
    if place == "trunk and root delay":
        place = f"{domain} root"
    by_kind[(place, masters[name].replace("sg13g2_", ""))].append(name)
place_order = ["clk_core root", "hclk root", "clk_adc root", "mux", "branch", "leaf", "gate"]
for (place, kind), names in sorted(by_kind.items(), key=lambda item: (place_order.index(item[0][0]), item[0][1])):
    kind_rows.append([place, kind, len(names), milliwatts(parts(names)[3])])
tables["clock_kinds"] = render(
    f"Clock cells by level and kind, every functional tree ({arguments.label})",
    ["Level", "Cell", "Cells", "Total (mW)"], kind_rows,
    ["Gated branches and leaves count with the others here. A root is a trunk or delay chain before the mux."])

# flop clock pins
pin_rows = []
for master in flop_masters:
    alone, summed = liberty_energy(master)
    for domain in CLOCK_PORTS[:3]:
        names = [name for name in pins_by_domain.get(domain, []) if masters[name] == master]
        if not names:
            continue
        nominal = 2e9 / periods[domain]
        ungated = [name for name in names if not sinks[(name, "CLK")][1]]
        internal = sum(power[name][0] for name in names)
        pin_w = sum(clock_pin_w[name] for name in names)
        ungated_mean = statistics.mean(power[name][0] for name in ungated) if ungated else 0.0
        pin_rows.append([domain, master.replace("sg13g2_", ""), len(names), len(ungated), f"{ungated_mean * 1e6:.3f}",
                         f"{energy[master] * nominal * 1e6:.3f}", f"{summed * nominal * 1e6:.3f}",
                         f"{alone * nominal * 1e6:.3f}", milliwatts(internal), milliwatts(pin_w),
                         f"{100 * pin_w / internal:.0f}"])
        breakdown["clock"][domain]["held_flop_w"] = energy[master] * nominal
    breakdown.setdefault("held_flop_j", {})[master] = energy[master]
    breakdown.setdefault("liberty_held_j", {})[master] = {"state": alone, "with_default": summed}
tables["flop_pins"] = render(
    f"Flop clock pins ({arguments.label})",
    ["Domain", "Cell", "Flops", "Ungated", "Ungated mean (uW)", "Held, run (uW)", "Held, Liberty (uW)", "State group alone (uW)",
     "Flop internal (mW)", "Clock pins (mW)", "Share (%)"], pin_rows,
    ["The ungated mean is the internal power of an ungated flop of the domain on the run, toggling or not. "
     f"A held flop on the run is the median internal power per clock transition of the flops whose D and Q never "
     f"toggle ({', '.join(f'{len(held[master])} of {master}' for master in flop_masters)}), at the domain's "
     f"ungated rate. The Liberty gives the CLK pin an internal power group for each state and one group without a "
     f"condition, and the timer adds the two on every edge. The held Liberty figure is that sum for D equal to Q at "
     f"a {CLOCK_SLEW_NS} ns slew, and the next column the state's group alone. Each flop's clock-pin power is its "
     f"CLK rate from the activity times the Liberty groups weighed by the duty of their conditions, so a gated flop "
     f"counts at its gated rate and a toggling flop at the lower energy of its changing states."])

# units
unit_members = collections.defaultdict(list)
for name, name_scope in scope.items():
    unit_members[name_scope.split(".")[0]].append(name)
unit_rows = []
breakdown["units"] = {}
for unit in sorted(unit_members, key=lambda unit: -parts(unit_members[unit])[3]):
    names = unit_members[unit]
    unit_flops = [name for name in names if name in clock_pin_w]
    unit_macros = [name for name in names if MACRO_MASTER.match(masters[name])]
    logic = [name for name in names if name not in clock_pin_w and name not in unit_macros]
    unit_total = parts(names)[3]
    unit_rows.append([unit, len(unit_flops), milliwatts(parts(unit_flops)[3]),
                      milliwatts(sum(clock_pin_w[name] for name in unit_flops)), len(logic), milliwatts(parts(logic)[3]),
                      milliwatts(parts(logic)[1]), milliwatts(parts(unit_macros)[3]), milliwatts(unit_total),
                      f"{100 * unit_total / total:.1f}"])
    breakdown["units"][unit] = {"flops": len(unit_flops), "total_w": unit_total}
unit_rows.append(["clock network", 0, "0.000", "0.000", len(clock_cells), milliwatts(network_total),
                  milliwatts(parts(clock_cells)[1]), "0.000", milliwatts(network_total),
                  f"{100 * network_total / total:.1f}"])
unit_rows.append(["unassigned", 0, "0.000", "0.000", len(unassigned),
                  milliwatts(parts(unassigned)[3]), milliwatts(parts(unassigned)[1]), "0.000",
                  milliwatts(parts(unassigned)[3]), f"{100 * parts(unassigned)[3] / total:.1f}"])
listed = sum(parts(names)[3] for names in unit_members.values()) + network_total + parts(unassigned)[3]
if abs(listed - total) > TOLERANCE * total:
    fail(f"the unit table adds up to {listed * 1e3:.4f} mW of {total * 1e3:.4f} mW")
tables["units"] = render(
    f"Power by unit ({arguments.label})",
    ["Unit", "Flops", "Flops (mW)", "Of it clock pins (mW)", "Logic cells", "Logic (mW)",
     "Logic switching (mW)", "SRAM (mW)", "Total (mW)", "Share (%)"], unit_rows,
    [f"Flops, SRAMs and other cells with a hierarchical name count in their unit by name. The {backward} flat "
     "cells (such as _47294_ and the placement, fanout and hold buffers) that drive a unit's cells are assigned "
     "to the unit that most of their loads belong to, repeated back through the logic cones, and "
     f"{forward} more that only the cones' outputs reach are assigned forward by their drivers. The "
     f"{len(unassigned)} unassigned cells touch no unit (spare cells, fillers, ties and antenna diodes)."])
breakdown["unassigned_w"] = parts(unassigned)[3]

# multipliers
scope_rows = []
breakdown["scopes"] = {}
for prefix in SCOPES:
    names = [name for name, name_scope in scope.items() if name_scope == prefix or name_scope.startswith(prefix + ".")]
    scope_flops = [name for name in names if name in clock_pin_w]
    logic = [name for name in names if name not in clock_pin_w]
    if not names:
        fail(f"no cell belongs to {prefix}")
    internal, switching, _, logic_total = parts(logic)
    scope_rows.append([prefix, len(logic), milliwatts(internal), milliwatts(switching), milliwatts(logic_total),
                       len(scope_flops), milliwatts(parts(scope_flops)[3]), milliwatts(logic_total + parts(scope_flops)[3])])
    breakdown["scopes"][prefix] = {"logic_w": logic_total, "logic_switching_w": switching,
                                   "flops_w": parts(scope_flops)[3], "flops": len(scope_flops)}
tables["multipliers"] = render(
    f"Multipliers ({arguments.label})",
    ["Instance", "Logic cells", "Internal (mW)", "Switching (mW)", "Logic (mW)", "Flops", "Flops (mW)", "Total (mW)"],
    scope_rows, ["Logic cells are the flat cells that the assignment above gives to the multiplier's own flops, so "
                 "the operand selection in front of it is included."])

# leaf buffer sizes
spef_folder = os.path.join(run, "parasitics")
spef_names = sorted(name for name in os.listdir(spef_folder) if name.endswith(".spef")) if os.path.isdir(spef_folder) else []
if len(spef_names) != 1:
    fail(f"{spef_folder} must hold exactly one SPEF, the power corner's; it holds {spef_names}")
spef_path = os.path.join(spef_folder, spef_names[0])
leaf_nets = {}
for name, level in levels.items():
    if level.endswith("leaf") and masters[name] in LEAF_SIZES:
        for _, net in outputs[name]:
            leaf_nets[net] = name
wire = {}
name_map = {}
note(f"reading the leaf nets' wire capacitance from {spef_path}")
with open(spef_path) as stream:
    for line in stream:
        if line.startswith("*D_NET"):
            fields = line.split()
            net = plain(name_map.get(fields[1], fields[1]))
            if net in leaf_nets:
                wire[net] = float(fields[2])
        elif line.startswith("*") and line[1:2].isdigit():
            fields = line.split()
            if len(fields) == 2:
                name_map[fields[0]] = fields[1]
if len(wire) != len(leaf_nets):
    fail(f"{spef_path} gives the capacitance of {len(wire)} of {len(leaf_nets)} leaf nets")
load_masters = sorted({masters[load] for net in leaf_nets for load, _ in loads[net]})
load_cells = read_cells(arguments.liberty, [master for master in load_masters if not MACRO_MASTER.match(master)])
leaves = []
sram_leaves = 0
for net, name in leaf_nets.items():
    if any(MACRO_MASTER.match(masters[load]) for load, _ in loads[net]):
        sram_leaves += 1
        continue
    pins = sum(load_cells[masters[load]][pin]["capacitance"] for load, pin in loads[net])
    leaves.append((name, masters[name], clock_cells[name][0], len(loads[net]), wire[net] + pins, rate(f"{name}.A")))


def leaf_cost(master, load, leaf_rate):
    """Liberty internal power at a load and the input pin's switching, at a rate, with the output slew."""
    pin_x = cells[master]["X"]
    if len(pin_x["power"]) != 1 or not pin_x["transition"]:
        fail(f"{master}/X has {len(pin_x['power'])} internal_power groups and {len(pin_x['transition'])} timing groups")
    _, _, rise, fall = pin_x["power"][0]
    rise_slew, fall_slew = pin_x["transition"][0]
    internal = (lookup(rise, 0.1, load) + lookup(fall, 0.1, load)) / 2 * 1e-12 * leaf_rate
    pin = cells[master]["A"]["capacitance"] * 1e-12 * SUPPLY_V ** 2 * leaf_rate / 2
    return internal, pin, max(lookup(rise_slew, 0.1, load), lookup(fall_slew, 0.1, load))


core_rate = 2e9 / periods["clk_core"]
buf8 = [leaf for leaf in leaves if leaf[1] == "sg13g2_buf_8" and leaf[2] == "clk_core" and leaf[5] > 0.99 * core_rate]
if not buf8:
    fail("no ungated clk_core leaf is an sg13g2_buf_8")
median_load = statistics.median(leaf[4] for leaf in buf8)
eight = [leaf[4] for leaf in buf8 if leaf[3] == 8]
measured = statistics.median(power[leaf[0]][0] for leaf in buf8)
largest = max(leaf[4] for leaf in buf8)
leaf_rows = []
for master in LEAF_SIZES:
    internal, pin, slew = leaf_cost(master, median_load, core_rate)
    worst_internal, worst_pin, worst = leaf_cost(master, largest, core_rate)
    leaf_rows.append([master.replace("sg13g2_", ""), f"{cells[master]['A']['capacitance'] * 1e3:.2f}",
                      f"{slew * 1e3:.0f}", f"{internal * 1e6:.2f}", f"{pin * 1e6:.2f}",
                      f"{(internal + pin) * 1e6:.2f}", f"{worst * 1e3:.0f}", f"{(worst_internal + worst_pin) * 1e6:.2f}"])

# size every buffer leaf by its own load
resized = collections.Counter()
saving = collections.defaultdict(float)
for name, master, domain, count, load, leaf_rate in leaves:
    now = sum(leaf_cost(master, load, leaf_rate)[:2])
    for smaller in LEAF_SIZES:
        internal, pin, slew = leaf_cost(smaller, load, leaf_rate)
        if slew <= LEAF_SLEW_NS:
            break
    if internal + pin < now:
        resized[(domain, master, smaller)] += 1
        saving[(domain, master, smaller)] += now - internal - pin
size_rows = [[domain, f"{count} {master.replace('sg13g2_', '')} to {smaller.replace('sg13g2_', '')}",
              milliwatts(saving[(domain, master, smaller)])]
             for (domain, master, smaller), count in sorted(resized.items())]
breakdown["leaf_sizes"] = {"load_pf": median_load, "buf8_core_leaves": len(buf8), "buf8_internal_w": measured,
                           "saving_w": sum(saving.values()), "resized": {"/".join(key): count for key, count in resized.items()}}
tables["leaf_sizes"] = render(
    f"Leaf buffer sizes on a clk_core leaf of {median_load:.3f} pF ({arguments.label})",
    ["Cell", "Input (fF)", "Output slew (ps)", "Internal (uW)", "Input pin (uW)", "Both (uW)",
     f"Slew at {largest:.3f} pF (ps)", f"Both at {largest:.3f} pF (uW)"], leaf_rows,
    [f"The load is the median of the {len(buf8)} ungated clk_core leaves on sg13g2_buf_8: the extracted wire of "
     f"the leaf net plus the Liberty capacitance of its clock pins (leaves of 8 pins: "
     f"{min(eight) if eight else 0:.3f} to {max(eight) if eight else 0:.3f} pF). Internal power and the output "
     "slew are the Liberty's at that load with a 0.1 ns input slew, at the clk_core rate. The input pin column "
     "is the switching power that the cell's input capacitance adds to the branch net that drives it. The "
     f"timer gives those leaves a median internal power of {measured * 1e6:.2f} uW. The largest load of these "
     f"leaves is {largest:.3f} pF, and the sign-off's limit on the clock slew at the typical corner is "
     f"{LEAF_SLEW_NS * 1e3:.0f} ps."])
tables["leaf_resizing"] = render(
    f"Every buffer leaf at its smallest size within {LEAF_SLEW_NS * 1e3:.0f} ps ({arguments.label})",
    ["Domain", "Leaves", "Saving (mW)"], size_rows + [["total", sum(resized.values()), milliwatts(sum(saving.values()))]],
    [f"Each of the {len(leaves)} buffer leaves is costed at its own load and its own clock rate from the activity "
     f"as above, and takes the smallest of {', '.join(size.replace('sg13g2_', '') for size in LEAF_SIZES)} whose "
     f"Liberty slew is within the limit. {sram_leaves} leaves that drive an SRAM clock pin are left out."])

# per-sink buffer power for gates at subtree roots
breakdown["leaf_w_per_sink"] = {}
for domain in ("clk_core", "hclk"):
    buffers = [name for name in clock_cells if clock_cells[name][0] == domain and levels[name] == "leaf"]
    count = sum(1 for value in sinks.values() if value[0] == domain and not value[1])
    breakdown["leaf_w_per_sink"][domain] = parts(buffers)[3] / max(count, 1)
    note(f"{domain} leaf buffers: {breakdown['leaf_w_per_sink'][domain] * 1e6:.2f} uW per ungated sink "
         f"over {count} sinks")
gates = [name for name in clock_cells if levels[name] == "gate"]
breakdown["gate_w"] = statistics.median(power[name][3] for name in gates) if gates else 0.0
note(f"a clock gate: {breakdown['gate_w'] * 1e6:.2f} uW (median)")

# write the tables
text = "\n".join(tables[name] for name in ("groups", "units", "clock_domains", "clock_levels", "clock_kinds", "flop_pins",
                                           "multipliers", "leaf_sizes", "leaf_resizing"))
open(os.path.join(out, "tables.rst"), "w").write(text)
json.dump(breakdown, open(os.path.join(out, "breakdown.json"), "w"), indent=1)
for name, rendered in tables.items():
    print(rendered, flush=True)

# replace the marked tables in the run record
if arguments.record:
    record = open(need(arguments.record)).read()
    begin = f".. tables {arguments.label} begin, written by scripts/power_breakdown.py\n"
    end = f".. tables {arguments.label} end\n"
    if record.count(begin) != 1 or record.count(end) != 1:
        fail(f"{arguments.record} must hold exactly one '{begin.strip()}' and one '{end.strip()}' line")
    head, rest = record.split(begin)
    _, tail = rest.split(end)
    open(arguments.record, "w").write(head + begin + "\n" + text + "\n" + end + tail)
    note(f"tables written into {arguments.record}")
note(f"PASS  tables in {out}")
