#!/usr/bin/env python3
# Held cycles of every register bank

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LIBERTY, SRAM_LIBERTY, SRAM_MACROS, sram_models

REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$aldffe", "$dffsre", "$sdff", "$sdffe",
                  "$sdffce"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
CLOCK_CELLS = {"sg13g2_mux2_2": ("A0", "X"), "sg13g2_slgcp_1": ("CLK", "GCLK"), "$buf": ("A", "Y"), "$pos": ("A", "Y")}
SYNCHRONIZERS = ("mdm_sync", "mdm_reset_sync")
GATED_DOMAINS = ("clk_core", "hclk")
FLOP_NAME = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"(\[\d+\])+$")
LISTED_W = 100e-6

# Operands of the multipliers and the cycles in which their product is used.
OPERANDS = [
    ("u_dechirp0.u_multiplier", "core_clk", ["u_dechirp0.u_multiplier.a", "u_dechirp0.u_multiplier.b"],
     "u_dechirp0.busy"),
    ("u_dechirp1.u_multiplier", "core_clk", ["u_dechirp1.u_multiplier.a", "u_dechirp1.u_multiplier.b"],
     "u_dechirp1.busy"),
    ("u_detector.u_magnitude", "core_clk", ["u_detector.u_magnitude.x", "u_detector.u_magnitude.y"],
     "u_detector.bin_valid0 | u_detector.valid1"),
]
# conditions counted on the edges of a clock
LEVELS = [
    ("receive slot", "core_clk", "u_scheduler.slot_kind == 2'd1"),
    ("transmit slot", "core_clk", "u_scheduler.slot_kind == 2'd2"),
    ("encoder busy", "core_clk", "u_encoder.phase != 3'd0"),
    ("chirp generator active", "adc_clk", "u_chirp_gen.active"),
    ("tx_en high", "adc_clk", "tx_en"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the release, with its RTL and bench")
parser.add_argument("--config", required=True, help="sign-off configuration whose power workload is simulated")
parser.add_argument("--breakdown", required=True, help="output folder of scripts/power_breakdown.py for the same run")
parser.add_argument("--signoff", default=os.path.join(ROOT, "signoff/mdm_top.common.toml"),
                    help="sign-off settings whose [[crossing]] lists name the registers of crossings")
parser.add_argument("--label", required=True, help="name of the run in the tables, e.g. workload")
parser.add_argument("--out", required=True)
parser.add_argument("--record", help="run record whose marked tables are replaced by this run's")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--broken", choices=["missing-monitor"],
                    help="leave the monitor of one register bank out of the build, which must fail")
arguments = parser.parse_args()


def fail(text):
    print(f"bank_activity: FAIL  {text}", flush=True)
    sys.exit(1)


def note(text):
    print(f"bank_activity: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    if status != 0:
        fail(f"{command[0]} exit {status}, see {log}")
    return time.time() - start


out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)

# read the design
design_path = need(arguments.design)
try:
    design = json.load(open(design_path))
    files = [os.path.join(ROOT, name) for name in design["files"]]
    bench = design["bench"]
    bench_files = [os.path.join(ROOT, name) for name in bench["files"]]
    includes = [os.path.join(ROOT, name) for name in bench.get("inc") or []]
    period_ns = design["clocks"][0]["period_ns"]
except (ValueError, KeyError, TypeError, IndexError) as error:
    fail(f"{design_path} lacks its files, bench or clocks: {error!r}")
for path in files + bench_files + sram_models():
    need(path)


# take the workload as the sign-off does
def power_workload(path):
    """power.workload of a configuration or of the files it includes."""
    try:
        config = tomllib.load(open(need(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    if "workload" in config.get("power", {}):
        return config["power"]["workload"]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = power_workload(os.path.join(ROOT, name))
        if found:
            return found
    return None


workload = power_workload(arguments.config)
if workload is None:
    runs = bench.get("plusargs") or []
    workload = next((entry for entry in runs if "workload" in entry), runs[0] if runs else None)
if not workload or not workload.startswith("+"):
    fail(f"the power workload of {arguments.config} is {workload!r}, not plusargs")
note(f"workload of {arguments.config}: {workload}")
libraries = [CELL_LIBERTY] + [os.path.join(SRAM_LIBERTY, f"{macro}_typ_1p20V_25C.lib") for macro in SRAM_MACROS]
for path in libraries:
    need(path)

# elaborate the RTL
note(f"elaborating {len(files)} RTL files of {design['top']} with yosys")
flat_json = os.path.join(out, "flat.json")
script = "; ".join([f"read_liberty -lib {path}" for path in libraries] + [
    f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design['top']} " + " ".join(files),
    f"hierarchy -top {design['top']}", "proc", "flatten", f"write_json {flat_json}"])
seconds = run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"), 600)
note(f"yosys took {seconds:.0f} s")
top = json.load(open(flat_json))["modules"][design["top"]]

# Name each scope's module by the source file of its registers, one module to a file.
module_of = {}
for cell_name, cell in top["cells"].items():
    source = cell.get("attributes", {}).get("src", "")
    if cell["type"] in REGISTER_TYPES and cell_name.startswith("$driver$") and source:
        scope = cell_name[len("$driver$"):]
        scope = scope[:scope.rfind(".")] if "." in scope else ""
        module = os.path.basename(source.split(":")[0]).removesuffix(".sv")
        if module_of.setdefault(scope, module) != module:
            fail(f"the scope {scope or design['top']} holds registers of {module_of[scope]} and {module}")

# index the flattened nets, with the names of bits joined by buffers
parent = {}


def root(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for cell in top["cells"].values():
    if cell["type"] in ("$buf", "$pos"):
        for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
            if not isinstance(source, str) and not isinstance(target, str):
                parent[root(target)] = root(source)
joined = collections.defaultdict(list)
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if not isinstance(bit, str):
            joined[root(bit)].append(name)
names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if not isinstance(bit, str):
            names[bit] = joined[root(bit)]
drivers = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name, None)
for cell_name, cell in top["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = ("cell", cell_name, port)


def clock_root(bit):
    """(domain, gate) of a register's clock bit, traced through the clock muxes and gates."""
    gate = None
    for _ in range(64):
        kind, name, port = drivers.get(bit, (None, None, None))
        if kind == "port":
            return name, gate
        cell = top["cells"].get(name) if kind == "cell" else None
        if cell is None or cell["type"] not in CLOCK_CELLS:
            break
        if cell["type"] == "sg13g2_slgcp_1" and gate is None:
            gate = re.sub(r"\.u_cell$", "", name)
        source, output = CLOCK_CELLS[cell["type"]]
        bit = cell["connections"][source][cell["connections"][output].index(bit)]
    fail(f"the clock bit {bit} ({names.get(bit, ['?'])[:2]}) reaches no port through muxes and gates")


def scope_of(name):
    return name[:name.rfind(".")] if "." in name else ""


def clock_name(bit):
    """A name of the clock bit that the monitor can reach from the top."""
    labels = [label for label in names.get(bit, []) if not label.startswith("$")]
    if not labels:
        fail(f"the clock bit {bit} has no name")
    return sorted(labels, key=lambda label: (label.count("."), len(label), label))[0]


# list every register bank
banks = collections.OrderedDict()
owner = {}


def add(bank, element, width, cell_name, clock_bit, polarity, q_bits):
    scope = scope_of(bank)
    if scope not in module_of:
        fail(f"the register {bank} lies in no known instance ({scope})")
    domain, gate = clock_root(clock_bit)
    entry = banks.setdefault(bank, {"module": module_of[scope], "elements": [], "width": 0, "domain": domain,
                                    "gate": gate, "clock": clock_name(clock_bit), "aliases": set()})
    if (entry["domain"], entry["gate"]) != (domain, gate):
        fail(f"the register {bank} has bits on {entry['domain']} and on {domain}")
    if polarity != 1:
        fail(f"the register {bank} ({cell_name}) is clocked on the falling edge, which the monitor does not count")
    if element not in entry["elements"]:
        entry["elements"].append(element)
    entry["width"] += width
    for bit in q_bits:
        entry["aliases"].update(INDEX.sub("", label) for label in names.get(bit, []) if not label.startswith("$"))
        owner[root(bit)] = bank


def number(value):
    """A Yosys JSON number, which is written as a binary string where it is a parameter."""
    return int(value, 2) if isinstance(value, str) else int(value)


memories = top.get("memories", {})
written = {cell["parameters"]["MEMID"].lstrip("\\") for cell in top["cells"].values() if cell["type"] == "$memwr_v2"}
for cell_name, cell in top["cells"].items():
    kind = cell["type"]
    if kind in LATCH_TYPES:
        fail(f"the RTL has a latch {cell_name}")
    if kind in REGISTER_TYPES:
        if cell_name.startswith("$driver$"):
            element = cell_name[len("$driver$"):]
        else:
            labels = [label for label in names.get(cell["connections"]["Q"][0], []) if not label.startswith("$")]
            if not labels:
                fail(f"the register cell {cell_name} drives no named signal")
            element = INDEX.sub("", sorted(labels, key=len)[0])
        add(INDEX.sub("", element), element, len(cell["connections"]["Q"]), cell_name, cell["connections"]["CLK"][0],
            number(cell["parameters"]["CLK_POLARITY"]), cell["connections"]["Q"])
    elif kind == "$memwr_v2":
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        shape = memories.get("\\" + memory) or memories.get(memory)
        if shape is None:
            fail(f"no shape of the memory {memory}")
        size, start, width = (number(shape.get(key, 0)) for key in ("size", "start_offset", "width"))
        if memory not in banks:
            for index in range(start, start + size):
                add(memory, f"{memory}[{index}]", width, cell_name, cell["connections"]["CLK"][0], 1, [])
            banks[memory]["aliases"].add(memory)
    elif kind == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"]):
        labels = [label for label in names.get(cell["connections"]["DATA"][0], []) if not label.startswith("$")]
        if not labels:
            fail(f"the synchronous read port {cell_name} drives no named signal")
        element = INDEX.sub("", sorted(labels, key=len)[0])
        add(element, element, len(cell["connections"]["DATA"]), cell_name, cell["connections"]["CLK"][0],
            number(cell["parameters"]["CLK_POLARITY"]), cell["connections"]["DATA"])

# Synthesis moves a register that addresses a ROM to the ROM's output and names its flops after the output, so
# the output's names join the address register's bank.
for cell_name, cell in top["cells"].items():
    if cell["type"] == "$memrd_v2" and not number(cell["parameters"]["CLK_ENABLE"]):
        address = [owner.get(root(bit)) for bit in cell["connections"]["ADDR"] if not isinstance(bit, str)]
        sources = set(address) - {None}
        if len(sources) == 1 and address.count(None) <= 1:
            bank = sources.pop()
            for bit in cell["connections"]["DATA"]:
                banks[bank]["aliases"].update(INDEX.sub("", label) for label in names.get(bit, [])
                                              if not label.startswith("$"))
note(f"{len(banks)} register banks, {sum(bank['width'] for bank in banks.values())} bits, "
     f"{len(written)} register arrays")

# mark the registers that must sample every edge
try:
    settings = tomllib.load(open(need(arguments.signoff), "rb"))
    crossing_names = [pattern for entry in settings.get("crossing", []) for pattern in entry.get("from", [])
                      if "." in pattern]
except (tomllib.TOMLDecodeError, AttributeError) as error:
    fail(f"cannot read the crossings of {arguments.signoff}: {error}")
for bank, entry in banks.items():
    if entry["module"] in SYNCHRONIZERS:
        entry["class"] = "synchronizer"
    elif any(fnmatch.fnmatchcase(bank, pattern) or bank.startswith(pattern + ".") for pattern in crossing_names):
        entry["class"] = "crossing"
    elif entry["gate"]:
        entry["class"] = "gated now"
    elif entry["domain"] not in GATED_DOMAINS:
        entry["class"] = f"no gate on {entry['domain']}"
    else:
        entry["class"] = "candidate"

# map the netlist's flops to the banks
flops_path = need(os.path.join(arguments.breakdown, "flops.tsv"))
breakdown_path = need(os.path.join(arguments.breakdown, "breakdown.json"))
breakdown = json.load(open(breakdown_path))
alias_of = {}
for bank, entry in banks.items():
    for alias in entry["aliases"] | {bank}:
        alias_of.setdefault(alias, set()).add(bank)
netlist = collections.defaultdict(list)
unmapped = []
with open(flops_path) as stream:
    if stream.readline().rstrip("\n") != "flop\tcell\tdomain\tgate\tclock_rate\tq_rate\tinternal_w\tclock_pin_w":
        fail(f"{flops_path} has an unexpected header")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 8:
                raise ValueError(f"{len(fields)} fields")
            clock_rate, q_rate = float(fields[4]), float(fields[5])
        except ValueError as error:
            fail(f"{flops_path}:{number}: unparsed line ({error}): {line.strip()[:80]!r}")
        flop, cell, domain = fields[0], fields[1], fields[2]
        if "." not in flop:
            continue
        base = INDEX.sub("", FLOP_NAME.sub("", flop))
        owners = alias_of.get(base, set())
        if len(owners) != 1:
            unmapped.append(f"{flop} ({len(owners)} banks)")
            continue
        netlist[next(iter(owners))].append((cell, domain, clock_rate, q_rate))
if unmapped:
    fail(f"{len(unmapped)} netlist flops match no single RTL bank, e.g. {unmapped[:4]}")
for bank, flops in netlist.items():
    domains = {domain for _, domain, _, _ in flops}
    if domains != {banks[bank]["domain"]}:
        fail(f"the RTL clocks {bank} from {banks[bank]['domain']}, the database from {sorted(domains)}")
note(f"{sum(len(flops) for flops in netlist.values())} netlist flops in {len(netlist)} banks, "
     f"{len(banks) - len(netlist)} banks have no flop in the netlist")

# write the monitors
monitors = os.path.join(out, "monitors.sv")
left_out = next(iter(banks)) if arguments.broken else None
with open(monitors, "w") as stream:
    stream.write("""// Register bank monitors

module mdm_hold_count #(parameter int WIDTH = 1, parameter string NAME = "") (
  input logic             clock,
  input logic [WIDTH-1:0] value
);
  longint edges = 0;
  longint held = 0;
  logic [WIDTH-1:0] last;
  bit started = 1'b0;

  // compare the values seen at consecutive edges, before each edge's update
  always @(posedge clock) begin
    if (started) begin
      edges++;
      if (value == last)
        held++;
    end
    last = value;
    started = 1'b1;
  end

  final $display("HOLD %s %0d %0d", NAME, edges, held);
endmodule

module mdm_change_count #(parameter int WIDTH = 1, parameter string NAME = "") (
  input logic             clock,
  input logic [WIDTH-1:0] value,
  input logic             used
);
  longint edges = 0;
  longint changed = 0;
  longint changed_unused = 0;
  logic [WIDTH-1:0] last;
  bit started = 1'b0;

  // count operand changes, and those in cycles whose product is not used
  always @(posedge clock) begin
    if (started) begin
      edges++;
      if (value != last) begin
        changed++;
        if (!used)
          changed_unused++;
      end
    end
    last = value;
    started = 1'b1;
  end

  final $display("CHANGE %s %0d %0d %0d", NAME, edges, changed, changed_unused);
endmodule

module mdm_level_count #(parameter string NAME = "") (
  input logic clock,
  input logic level
);
  longint edges = 0;
  longint high = 0;

  always @(posedge clock) begin
    edges++;
    if (level)
      high++;
  end

  final $display("LEVEL %s %0d %0d", NAME, edges, high);
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

// The latch opens while CLK is low, as in the kit's cell.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

""")
    for index, (bank, entry) in enumerate(banks.items()):
        if bank == left_out:
            continue
        value = entry["elements"][0] if len(entry["elements"]) == 1 else "{" + ", ".join(entry["elements"]) + "}"
        stream.write(f'bind {design["top"]} mdm_hold_count #(.WIDTH({entry["width"]}), .NAME("{bank}")) '
                     f'hold_{index} (.clock({entry["clock"]}), .value({value}));\n')
    for index, (name, clock, operands, used) in enumerate(OPERANDS):
        width = sum(len(top["netnames"][operand]["bits"]) for operand in operands)
        stream.write(f'bind {design["top"]} mdm_change_count #(.WIDTH({width}), .NAME("{name}")) '
                     f'operands_{index} (.clock({clock}), .value({{{", ".join(operands)}}}), .used({used}));\n')
    for index, (name, clock, level) in enumerate(LEVELS):
        stream.write(f'bind {design["top"]} mdm_level_count #(.NAME("{name}")) level_{index} '
                     f'(.clock({clock}), .level({level}));\n')
if left_out:
    note(f"broken build: the monitor of {left_out} is left out")

# build the bench
binary = os.path.join(out, "obj", "bench")
command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps", "-Wno-fatal",
           "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "-DFUNCTIONAL", "-j", str(arguments.jobs), "--Mdir", os.path.join(out, "obj"), "--top-module", bench["top"],
           "-o", "bench"] + [f"-I{path}" for path in includes] + [monitors] + sram_models() + files + bench_files
note(f"building the bench {bench['top']} with {len(banks)} bank monitors")
seconds = run(command, os.path.join(out, "build.log"), arguments.timeout)
note(f"verilator took {seconds:.0f} s")

# run the bench as the sign-off does, from the project root with the period last
plusargs = workload.split() + [f"+period_ns={period_ns}"]
log = os.path.join(out, "run.log")
note(f"running {' '.join(plusargs)}")
start = time.time()
with open(log, "w") as stream:
    try:
        status = subprocess.run([binary] + plusargs, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the bench timed out after {arguments.timeout} s, see {log}")
seconds = time.time() - start
lines = open(log).read().splitlines()
if status != 0:
    fail(f"the bench exit {status}, see {log}")
if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") or "%Error" in line or "$error" in line
                                    for line in lines):
    fail(f"the bench did not pass, see {log}")
note(f"BENCH PASS in {seconds:.1f} s")

# read the counts
held = {}
operands = {}
levels = {}
for number, line in enumerate(lines, 1):
    if line.startswith("HOLD "):
        fields = line.split()
        if len(fields) != 4 or fields[1] in held:
            fail(f"{log}:{number}: unparsed line {line!r}")
        held[fields[1]] = (int(fields[2]), int(fields[3]))
    elif line.startswith("CHANGE "):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{log}:{number}: unparsed line {line!r}")
        operands[fields[1]] = tuple(int(field) for field in fields[2:])
    elif line.startswith("LEVEL "):
        match = re.match(r"^LEVEL (.+) (\d+) (\d+)$", line)
        if not match:
            fail(f"{log}:{number}: unparsed line {line!r}")
        levels[match[1]] = (int(match[2]), int(match[3]))
missing = [bank for bank in banks if bank not in held]
if missing:
    fail(f"{len(missing)} banks printed no count, e.g. {missing[:3]}")
if set(operands) != {name for name, _, _, _ in OPERANDS} or set(levels) != {name for name, _, _ in LEVELS}:
    fail(f"the run printed operand counts for {sorted(operands)} and conditions for {sorted(levels)}")
stopped = [bank for bank, entry in banks.items() if held[bank][0] == 0 and not entry["gate"]]
if stopped:
    fail(f"{len(stopped)} ungated banks saw no clock edge, e.g. {stopped[:3]}")
workload_line = next((line for line in reversed(lines) if re.match(r"^\[\s*[\d.]+ us\] .*: done$", line)), None)
if workload_line is None:
    fail(f"{log} has no closing 'done' line")
length_us = float(re.match(r"^\[\s*([\d.]+) us\]", workload_line)[1])
note(f"run length {length_us:.1f} us")


# Hold the counts against the gate-level activity of the sign-off's run of the same workload: the edges at which
# a bank changes cannot be fewer than the toggles of any one of its flops, nor more than all of theirs.
same_run = breakdown["workload"].lstrip("+").replace(",", " +").split() == workload.lstrip("+").split()
if same_run:
    length_s = breakdown["figures"]["workload_ns"] * 1e-9
    disagree = []
    for bank, flops in netlist.items():
        edges, count = held[bank]
        toggles = [q_rate * length_s for _, _, _, q_rate in flops]
        if not max(toggles) * 0.99 - 3 <= edges - count <= sum(toggles) * 1.01 + 3:
            disagree.append(f"{bank} changes at {edges - count} edges, its flops toggle {max(toggles):.0f} to "
                            f"{sum(toggles):.0f} times")
    if disagree:
        fail(f"{len(disagree)} banks disagree with the activity of {breakdown['run']}, e.g. {disagree[:3]}")
    note(f"the changes of all {len(netlist)} banks with flops agree with the flop toggles of {breakdown['run']}")
else:
    note(f"not held against the activity: the breakdown's run is {breakdown['workload']}, this one {workload}")


# estimate the saving of gating each bank
def share(bank):
    edges, count = held[bank]
    return count / edges if edges else 1.0


held_energy = breakdown["held_flop_j"]
rows = []
for bank, entry in banks.items():
    flops = netlist.get(bank, [])
    saving = sum(held_energy[cell] * rate for cell, _, rate, _ in flops) * share(bank)
    unit = bank.split(".")[0] if "." in bank else design["top"]
    rows.append({"unit": unit, "bank": bank, "module": entry["module"], "domain": entry["domain"],
                 "gate": entry["gate"] or "", "class": entry["class"], "bits": entry["width"], "flops": len(flops),
                 "edges": held[bank][0], "held": share(bank), "saving_w": saving})
with open(os.path.join(out, "banks.tsv"), "w") as stream:
    stream.write("unit\tbank\tmodule\tdomain\tgate\tclass\tbits\tflops\tedges\theld\tsaving_w\n")
    for row in rows:
        stream.write("\t".join(str(row[key]) for key in ("unit", "bank", "module", "domain", "gate", "class", "bits",
                                                          "flops", "edges", "held", "saving_w")) + "\n")


# tables
def render(title, header, table_rows, notes=()):
    """An RST simple table."""
    text = [[str(value) for value in row] for row in [header] + table_rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text[0][column].ljust(widths[column]) for column in range(len(header))), rule]
    for row in text[1:]:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines += [rule, ""]
    for line in notes:
        lines += [line, ""]
    return "\n".join(lines)


def microwatts(watts):
    return f"{watts * 1e6:.0f}"


tables = {}
gate_w = breakdown["gate_w"]
leaf_w = breakdown["leaf_w_per_sink"]
core_rate = 2e9 / period_ns
candidates = [row for row in rows if row["class"] == "candidate" and row["flops"]]

# units
unit_rows = []
summary = {}
for unit in sorted({row["unit"] for row in rows}):
    mine = [row for row in rows if row["unit"] == unit]
    chosen = [row for row in mine if row["class"] == "candidate" and row["flops"]]
    flops = sum(row["flops"] for row in mine)
    weighted = sum(row["held"] * row["flops"] for row in mine) / flops if flops else 0.0
    saving = sum(row["saving_w"] for row in chosen)
    net = sum(max(0.0, row["saving_w"] - gate_w) for row in chosen)
    subtree = sum(row["flops"] * leaf_w[row["domain"]] * row["held"] for row in chosen)
    summary[unit] = (saving, net, subtree)
    unit_rows.append([unit, len(mine), flops, f"{100 * weighted:.1f}", len(chosen), sum(row["flops"] for row in chosen),
                      microwatts(saving), microwatts(net), microwatts(subtree)])
unit_rows.sort(key=lambda row: -float(row[6]))
totals = [sum(values[index] for values in summary.values()) for index in range(3)]
unit_rows.append(["total", len(rows), sum(row["flops"] for row in rows), "", len(candidates),
                  sum(row["flops"] for row in candidates), microwatts(totals[0]), microwatts(totals[1]),
                  microwatts(totals[2])])
tables["units"] = render(
    f"Held cycles and gating by unit ({arguments.label})",
    ["Unit", "Banks", "Flops", "Held (%)", "Candidates", "Their flops", "Gating (uW)", "Less gates (uW)",
     "Subtree buffers (uW)"], unit_rows,
    ["A bank is one RTL register variable (an unpacked array or a memory counts as one). Held is the share of the "
     "bank's own clock edges on the run at which its value does not change, weighed by flops. Candidates are the "
     "banks on clk_core and hclk outside the crossings and synchronizers that no gate covers now. Gating is flops "
     "times a held flop's clock-pin power (the run's figure at the flop's own clock rate) times the share held. "
     f"Less gates takes {gate_w * 1e6:.2f} uW for one gate cell per bank off each bank's figure, keeping banks that "
     "still gain. Subtree buffers is the further saving when a gate sits at the root of a subtree that holds "
     "exactly its bank, so that the leaf buffers below it stop too, at the tree's leaf power per ungated sink "
     f"({leaf_w['clk_core'] * 1e6:.2f} uW on clk_core and {leaf_w['hclk'] * 1e6:.2f} uW on hclk). Held is an upper "
     "bound on the cycles that a gate can stop, because an enable taken from the RTL can be high in a cycle that "
     "writes a register's own value."])

# banks that carry the saving
ordered = sorted(candidates, key=lambda row: -row["saving_w"])
listed = [row for row in ordered if row["saving_w"] >= LISTED_W]
bank_rows = [[row["unit"], row["bank"][len(row["unit"]) + 1:] or row["bank"], row["domain"], row["flops"],
              f"{100 * row['held']:.1f}", microwatts(row["saving_w"])] for row in listed]
rest = ordered[len(listed):]
bank_rows.append([f"{len(rest)} more", "", "", sum(row["flops"] for row in rest), "",
                  microwatts(sum(row["saving_w"] for row in rest))])
tables["banks"] = render(
    f"Banks with a gating saving of {LISTED_W * 1e6:.0f} uW or more ({arguments.label})",
    ["Unit", "Bank", "Clock", "Flops", "Held (%)", "Gating (uW)"], bank_rows,
    [f"These {len(listed)} banks carry {100 * sum(row['saving_w'] for row in listed) / max(totals[0], 1e-12):.0f}% "
     "of the candidates' saving. Every bank, with its module, clock, class, RTL bits and edges, is in banks.tsv "
     "of the run's build folder."])

# registers that stay as they are
kept_rows = []
for kind in sorted({row["class"] for row in rows} - {"candidate"}):
    mine = [row for row in rows if row["class"] == kind]
    flops = sum(row["flops"] for row in mine)
    weighted = sum(row["held"] * row["flops"] for row in mine) / flops if flops else 0.0
    kept_rows.append([kind, len(mine), flops, f"{100 * weighted:.1f}", microwatts(sum(row["saving_w"] for row in mine))])
tables["kept"] = render(
    f"Banks that get no new gate ({arguments.label})",
    ["Class", "Banks", "Flops", "Held (%)", "Held clock-pin power (uW)"], kept_rows,
    ["The last column is what their held edges cost, at the same estimate as a candidate's saving."])

# operand isolation
operand_rows = []
isolation = 0.0
for name, _, _, used in OPERANDS:
    edges, changed, unused = operands[name]
    logic_w = breakdown["scopes"][name]["logic_w"]
    estimate = logic_w * unused / changed if changed else 0.0
    isolation += estimate
    operand_rows.append([name, edges, f"{100 * changed / edges:.1f}", f"{100 * unused / edges:.1f}",
                         f"{logic_w * 1e3:.3f}", microwatts(estimate)])
tables["operands"] = render(
    f"Operand changes of the multipliers ({arguments.label})",
    ["Multiplier", "Edges", "Operands change (%)", "Outside use (%)", "Logic (mW)", "Isolation (uW)"], operand_rows,
    ["An edge counts when either operand differs from the previous edge's. Outside use means the dechirp is not "
     "busy with a chip, or the detector has no bin in its first magnitude cycle (bin_valid0) or its second "
     "(valid1). Isolation is the multiplier's logic power from the breakdown times the share of operand changes "
     "that fall outside use, taken as the power that holding the operands between uses removes."])

# slots and transmit activity
level_rows = [[name, edges, high, f"{100 * high / edges:.1f}"] for name, (edges, high) in levels.items()]
tables["levels"] = render(
    f"Slots and transmit activity ({arguments.label})",
    ["Condition", "Edges", "High", "Share (%)"], level_rows,
    [f"The run lasts {length_us:.1f} us. Slot kinds are counted on clk_core edges, the chirp generator and tx_en "
     "on clk_adc edges."])

summary_json = {"label": arguments.label, "run": workload, "length_us": length_us, "gating_w": totals[0],
                "gating_less_gates_w": totals[1], "subtree_w": totals[2], "isolation_w": isolation,
                "levels": {name: high / edges for name, (edges, high) in levels.items()},
                "bench_seconds": seconds}
json.dump(summary_json, open(os.path.join(out, "summary.json"), "w"), indent=1)
text = "\n".join(tables[name] for name in ("units", "banks", "kept", "operands", "levels"))
open(os.path.join(out, "tables.rst"), "w").write(text)
for rendered in tables.values():
    print(rendered, flush=True)

# replace the marked tables in the run record
if arguments.record:
    record = open(need(arguments.record)).read()
    begin = f".. tables banks {arguments.label} begin, written by scripts/bank_activity.py\n"
    end = f".. tables banks {arguments.label} end\n"
    if record.count(begin) != 1 or record.count(end) != 1:
        fail(f"{arguments.record} must hold exactly one '{begin.strip()}' and one '{end.strip()}' line")
    head, rest_text = record.split(begin)
    _, tail = rest_text.split(end)
    open(arguments.record, "w").write(head + begin + "\n" + text + "\n" + end + tail)
    note(f"tables written into {arguments.record}")
note(f"PASS  {len(banks)} banks, gating estimate {totals[0] * 1e3:.3f} mW, tables in {out}")
