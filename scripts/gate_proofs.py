#!/usr/bin/env python3
# Clock gate hold proofs

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LIBERTY, ROOT, SRAM_LIBERTY

PASS_MODEL = os.path.join(ROOT, "formal", "gates", "mdm_clock_gate_pass.sv")
WRAPPER = "mdm_clock_gate"
DEPTH = 4
BROKEN_DEPTH = 10
TIMEOUT = 300

FORMAT = """
Gate list (formal/gates/UNIT.json):

  {"unit": "mdm_arq", "parameters": {"ENTRIES": 16},
   "clock": "clk", "reset": "rst_n", "reset_active": "low", "broken_depth": 20,
   "gates": [{"instance": "g_descriptor[{e}].u_gate", "loop": {"e": [0, 15]},
              "enable": "post_take[{e}]", "bank": "descriptor {e}", "flops": 39,
              "reason": "A descriptor is written only by the post that takes its entry."}]}

  unit          module that holds the gates, proved as the top of its own hierarchy
  parameters    optional parameter values of the unit, as the design instantiates it
  clock         clock input of the unit, the clock of every gate and of every
                other flop of the unit
  other_clocks  optional inputs that clock other domains of the unit, such as
                a timer on clk_adc; their flops are cut from the proof, so
                their outputs may take any value in every cycle
  reset         reset input, or a list of them, all of the same polarity
  reset_active  "low" or "high"
  depth         optional k-induction length of the proofs (default %d)
  broken_depth  optional base case length in --broken mode (default %d); it must
                reach the first write of every bank after reset
  instance      hierarchical name of the mdm_clock_gate instance inside the unit,
                generate blocks with their index (g_descriptor[3].u_gate)
  loop          optional, one variable and its first and last value; the entry
                stands for one gate per value, with {e} replaced in instance,
                enable and bank, and flops counts each of them
  enable        signal inside the unit that drives the enable pin, with a bit
                select where it is a vector bit (post_take[3])
  bank          name of the register bank behind the gate
  flops         flop bits clocked by the gate's output, found in the RTL
  reason        one sentence on why the bank is gated
  unproved      optional, for a gate of an earlier release whose registers
                change while its enable is low, so that the gate is part of
                the function: why. Its flops and enable are checked, and it
                is listed as not proved; --include-unproved proves it too.

Every mdm_clock_gate instance of a unit must have an entry. The gates of one
unit may be spread over several lists, which must then agree on its
parameters, clocks and resets. depth and broken_depth hold for the gates of
their own list.

The design file is the sign-off's design.json. Its file names are taken
relative to the project root, or relative to the design file's folder where
only that one holds them. A name found in both places stops the run unless
--root names the folder.

The flops behind a gate are found on the unit's RTL with the real wrapper
(read_slang, proc, flatten): every flop whose clock pin is on the gate's
gclk net. The proofs then read the RTL with the wrapper replaced by a
pass-through model, and without the unit's own formal statements, which
other proofs cover. The harness asserts the unit's resets in the first cycle
and leaves every other input free. For each gate it asserts that, whenever
the enable was low in the previous cycle and no reset was asserted in that
cycle or this one, every flop behind the gate keeps its value. In --broken
mode the harness takes the enable as constant 0, and every proof must then
fail with a counterexample from reset.

The property compares one cycle with the one before, so an induction of two
steps already sees consistent copies in the harness. The default of %d leaves
the induction a few more cycles for invariants that tie the enable to the
bank's own load condition, and costs well under a second on each gate of
release 1.4. An unreachable state that leads only to itself is not ruled out
at any depth, so such a gate stays undecided and fails; its load condition
should then include the enable itself.

The output folder holds summary.txt and, for each unit, flops.txt (gate,
register, bits), the harness UNIT_gates.sv, and each proof's sby file, log
and work folder with its counterexample trace.
""" % (DEPTH, BROKEN_DEPTH, DEPTH)

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
MEMORY_PORT_TYPES = {"$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
UNIT_KEYS = {"unit", "parameters", "clock", "other_clocks", "reset", "reset_active", "depth", "broken_depth", "gates"}
GATE_KEYS = {"instance", "loop", "enable", "bank", "flops", "reason", "unproved"}

print_lock = threading.Lock()


class GateError(Exception):
    pass


def say(text):
    with print_lock:
        print(f"gates: {text}", flush=True)


def stop(text):
    say(f"ERROR {text}")
    sys.exit(1)


# design file
def resolve(name, design_dir, root):
    """Path of a design file name, or None, and a second path when it is ambiguous."""
    if os.path.isabs(name):
        return (name if os.path.exists(name) else None), None
    bases = [root] if root else [ROOT, design_dir]
    found = [os.path.normpath(os.path.join(base, name)) for base in bases
             if os.path.exists(os.path.join(base, name))]
    if len(found) == 2 and os.path.realpath(found[0]) != os.path.realpath(found[1]):
        return found[0], found[1]
    return (found[0] if found else None), None


def load_design(path, root):
    if not os.path.isfile(path):
        stop(f"design file {path} not found")
    try:
        design = json.load(open(path))
    except json.JSONDecodeError as error:
        stop(f"{path}: {error}")
    design_dir = os.path.dirname(os.path.abspath(path))
    if not design.get("files"):
        stop(f"{path} lists no files")

    # resolve every RTL file
    files = []
    missing = []
    for name in design["files"]:
        found, other = resolve(name, design_dir, root)
        if other:
            stop(f"{name} of {path} is both {found} and {other}; give --root")
        if found is None:
            missing.append(name)
        else:
            files.append(found)
    if missing:
        places = root if root else f"{ROOT} or {design_dir}"
        stop(f"{len(missing)} files of {path} not found under {places}: " + ", ".join(missing[:5]))
    include_dirs = []
    for name in design.get("inc", []):
        found, other = resolve(name, design_dir, root)
        if other:
            stop(f"include folder {name} of {path} is both {found} and {other}; give --root")
        if found is None:
            stop(f"include folder {name} of {path} not found")
        include_dirs.append(found)

    # find the gate wrapper
    wrappers = [name for name in files
                if re.search(r"^\s*module\s+%s\b" % WRAPPER, open(name, errors="replace").read(), re.M)]
    if len(wrappers) != 1:
        stop(f"expected one file that defines {WRAPPER} in {path}, found {len(wrappers)}")
    if not os.path.isfile(PASS_MODEL):
        stop(f"pass-through model {PASS_MODEL} not found")

    # read kit cells and macros as black boxes
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set, so the kit's cells cannot be read")
    liberties = [CELL_LIBERTY]
    for macro in design.get("macros", []):
        liberties.append(os.path.join(SRAM_LIBERTY, f"{macro}_typ_1p20V_25C.lib"))
    for liberty in liberties:
        if not os.path.isfile(liberty):
            stop(f"liberty file {liberty} not found")

    say(f"design {path}: {len(files)} RTL files from {os.path.dirname(files[0])}, gate wrapper {wrappers[0]}")
    return {
        "path": path,
        "files": files,
        "wrapper": wrappers[0],
        "proof_files": [PASS_MODEL if name == wrappers[0] else name for name in files],
        "include_dirs": include_dirs,
        "liberties": liberties,
    }


# gate lists
def expand(text, variable, value):
    return text.replace("{%s}" % variable, str(value))


def load_gates(path):
    if not os.path.isfile(path):
        stop(f"gate list {path} not found")
    try:
        unit = json.load(open(path))
    except json.JSONDecodeError as error:
        stop(f"{path}: {error}")

    # check the unit entry
    problems = []
    for key in sorted(set(unit) - UNIT_KEYS):
        problems.append(f"unknown key {key}")
    for key in ("unit", "clock", "reset", "reset_active", "gates"):
        if key not in unit:
            problems.append(f"missing key {key}")
    if problems:
        stop(f"{path}: " + ", ".join(problems))
    if unit["reset_active"] not in ("low", "high"):
        stop(f"{path}: reset_active must be low or high")
    resets = unit["reset"] if isinstance(unit["reset"], list) else [unit["reset"]]
    other_clocks = unit.get("other_clocks", [])
    if not isinstance(other_clocks, list) or unit["clock"] in other_clocks:
        stop(f"{path}: other_clocks must be a list of inputs other than the clock")
    parameters = unit.get("parameters", {})
    for name, value in parameters.items():
        if isinstance(value, bool) or not isinstance(value, int):
            stop(f"{path}: parameter {name} must be an integer")
    depth = unit.get("depth", DEPTH)
    broken_depth = unit.get("broken_depth", BROKEN_DEPTH)
    for value in (depth, broken_depth):
        if isinstance(value, bool) or not isinstance(value, int) or value < 2:
            stop(f"{path}: depth and broken_depth must be integers of at least 2")
    if not unit["gates"]:
        stop(f"{path}: no gates listed")

    # expand every gate entry
    gates = []
    for number, entry in enumerate(unit["gates"]):
        where = f"{path}: gate entry {number}"
        unknown = sorted(set(entry) - GATE_KEYS)
        absent = sorted(key for key in GATE_KEYS - {"loop", "unproved"} if key not in entry)
        if unknown or absent:
            stop(f"{where}: " + ", ".join([f"unknown key {key}" for key in unknown]
                                          + [f"missing key {key}" for key in absent]))
        if isinstance(entry["flops"], bool) or not isinstance(entry["flops"], int) or entry["flops"] < 1:
            stop(f"{where}: flops must be a positive integer")
        if not str(entry["reason"]).strip():
            stop(f"{where}: reason is empty")
        if "unproved" in entry and not str(entry["unproved"]).strip():
            stop(f"{where}: unproved needs its reason")
        values = [None]
        variable = None
        if "loop" in entry:
            loop = entry["loop"]
            if not isinstance(loop, dict) or len(loop) != 1:
                stop(f"{where}: loop must name one variable")
            variable, bounds = next(iter(loop.items()))
            if (not isinstance(bounds, list) or len(bounds) != 2
                    or not all(isinstance(value, int) for value in bounds) or bounds[0] > bounds[1]):
                stop(f"{where}: loop {variable} must be [first, last]")
            for key in ("instance", "enable"):
                if "{%s}" % variable not in entry[key]:
                    stop(f"{where}: {key} does not use {{{variable}}}")
            values = list(range(bounds[0], bounds[1] + 1))
        for value in values:
            gate = dict(entry)
            gate.pop("loop", None)
            gate.update({"file": path, "depth": depth, "broken_depth": broken_depth})
            if variable is not None:
                for key in ("instance", "enable", "bank"):
                    gate[key] = expand(entry[key], variable, value)
            gates.append(gate)

    return {
        "file": path,
        "unit": unit["unit"],
        "parameters": parameters,
        "clock": unit["clock"],
        "other_clocks": other_clocks,
        "resets": resets,
        "reset_active": unit["reset_active"],
        "gates": gates,
    }


def merge(lists):
    """One entry per unit from gate lists that may share a unit."""
    units = {}
    for unit in lists:
        first = units.setdefault(unit["unit"], unit)
        if first is unit:
            continue
        for key in ("clock", "other_clocks", "resets", "reset_active", "parameters"):
            if first[key] != unit[key]:
                stop(f"{unit['file']} and {first['file']} give {unit['unit']} different {key.rstrip('s')} settings")
        first["gates"] = first["gates"] + unit["gates"]
        first["file"] = f"{first['file']} or {unit['file']}"
    for unit in units.values():
        instances = [gate["instance"] for gate in unit["gates"]]
        duplicates = sorted({name for name in instances if instances.count(name) > 1})
        if duplicates:
            stop(f"{unit['file']}: gates listed twice: {', '.join(duplicates)}")
    return list(units.values())


# netlist of the unit with its real gates
def run_yosys(script, log_path, cwd, timeout=600):
    script_path = log_path[:-4] + ".ys"
    with open(script_path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], cwd=cwd,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise GateError(f"yosys timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        lines = [line for line in open(log_path, errors="replace").read().splitlines()
                 if "error" in line.lower()]
        raise GateError(f"yosys failed (exit {result.returncode}): {' | '.join(lines[:4])}, see {log_path}")


def read_options(design):
    options = " ".join(f"-I {path}" for path in design["include_dirs"])
    return options + " " if options else ""


def discover(unit, design, unit_dir):
    netlist = os.path.join(unit_dir, "discover.json")
    parameters = "".join(f"-G {name}={value} " for name, value in unit["parameters"].items())
    script = "".join(f"read_liberty -lib {path}\n" for path in design["liberties"])
    script += f"read_slang --top {unit['unit']} {parameters}{read_options(design)}" + " ".join(design["files"]) + "\n"
    script += f"hierarchy -top {unit['unit']}\nproc\nflatten\nwrite_json {netlist}\n"
    run_yosys(script, os.path.join(unit_dir, "discover.log"), unit_dir)
    modules = json.load(open(netlist))["modules"]
    if unit["unit"] not in modules:
        raise GateError(f"module {unit['unit']} not in the netlist")
    return modules[unit["unit"]]


class Nets:
    """Bits of the flat unit, joined through buffer cells, and their names."""

    def __init__(self, module, cwd):
        self.parent = {}
        for cell in module["cells"].values():
            if cell["type"] in ("$buf", "$pos"):
                source = cell["connections"]["A"]
                target = cell["connections"]["Y"]
                if len(source) == len(target):
                    for a, y in zip(source, target):
                        if isinstance(a, int) and isinstance(y, int):
                            self.join(a, y)

        # name every public net by its hierarchical path
        self.names = {}
        self.bit_names = {}
        for key, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            hdlname = info.get("attributes", {}).get("hdlname")
            path = ".".join(hdlname.split(" ")) if hdlname else key
            self.names[path] = info
            for position, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.bit_names.setdefault(bit, []).append((path, position))
        self.cwd = cwd

    def find(self, bit):
        if not isinstance(bit, int):
            return bit
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def bit(self, path, index=None):
        """One bit of a named net, with a Verilog bit index or none for a 1-bit net."""
        info = self.names.get(path)
        if info is None:
            raise GateError(f"no net {path} in the unit")
        width = len(info["bits"])
        if index is None:
            if width != 1:
                raise GateError(f"net {path} is {width} bits wide, give a bit select")
            return info["bits"][0]
        offset = info.get("offset", 0)
        position = (width - 1 - (index - offset)) if info.get("upto") else index - offset
        if not 0 <= position < width:
            raise GateError(f"bit {index} is outside net {path}")
        return info["bits"][position]

    def names_of(self, bit, limit=3):
        root = self.find(bit)
        found = sorted({path for member, entries in self.bit_names.items() if self.find(member) == root
                        for path, _ in entries})
        return ", ".join(found[:limit]) if found else "an unnamed net"

    def source_file(self, cell):
        text = cell.get("attributes", {}).get("src", "")
        files = set()
        for part in text.split("|"):
            name = part.split(":")[0]
            if name:
                files.add(os.path.realpath(os.path.join(self.cwd, name)))
        return files


def name_registers(nets, bits):
    """Named nets that cover the flop bits exactly, the deepest name first."""
    candidates = set()
    for bit in bits:
        for path, _ in nets.bit_names.get(bit, []):
            if all(member in bits for member in nets.names[path]["bits"]):
                candidates.add(path)
    registers = []
    covered = set()
    for path in sorted(candidates, key=lambda path: (-path.count("."), -len(nets.names[path]["bits"]), path)):
        members = set(nets.names[path]["bits"])
        if len(members) != len(nets.names[path]["bits"]) or members & covered:
            continue
        if not all(IDENTIFIER.match(part) for part in path.split(".")):
            continue
        registers.append({"path": path, "width": len(members)})
        covered |= members
    return sorted(registers, key=lambda register: register["path"]), bits - covered


def split_signal(text):
    """Path and bit index of a name such as g_x[2].valid or post_take[3]."""
    parts = text.split(".")
    if not all(IDENTIFIER.match(part) for part in parts):
        raise GateError(f"cannot read signal name {text}")
    match = re.match(r"^(.*)\[(\d+)\]$", text)
    if match:
        return match.group(1), int(match.group(2))
    return text, None


def signal_bit(nets, text):
    if text in nets.names and len(nets.names[text]["bits"]) == 1:
        return nets.names[text]["bits"][0]
    path, index = split_signal(text)
    return nets.bit(path, index)


def parameter_true(value):
    if isinstance(value, int):
        return value != 0
    return "1" in str(value)


def analyse(unit, design, module, unit_dir):
    nets = Nets(module, unit_dir)
    ports = module["ports"]
    name = unit["unit"]

    # check the clock and reset ports
    for port in [unit["clock"]] + unit["other_clocks"] + unit["resets"]:
        if port not in ports or ports[port]["direction"] != "input" or len(ports[port]["bits"]) != 1:
            raise GateError(f"{port} is not a 1-bit input of {name}")
    clock = nets.find(ports[unit["clock"]]["bits"][0])
    other_clocks = {nets.find(ports[port]["bits"][0]): port for port in unit["other_clocks"]}

    # find the gate instances by the cells of the wrapper
    wrapper = os.path.realpath(design["wrapper"])
    found = set()
    for cell in module["cells"].values():
        if wrapper in nets.source_file(cell):
            hdlname = cell.get("attributes", {}).get("hdlname", "")
            if " " not in hdlname:
                raise GateError(f"cell of {WRAPPER} without a hierarchical name")
            found.add(".".join(hdlname.split(" ")[:-1]))
    listed = [gate["instance"] for gate in unit["gates"]]
    problems = [f"{instance} has no entry in {unit['file']}" for instance in sorted(found - set(listed))]
    problems += [f"{instance} is not a {WRAPPER} instance of {name}" for instance in listed if instance not in found]

    # check each gate's clock and enable
    gated = {}
    for gate in unit["gates"]:
        gate["bits"] = set()
        instance = gate["instance"]
        if instance not in found:
            continue
        pins = [pin for pin in ("clk", "enable", "gclk") if f"{instance}.{pin}" not in nets.names]
        if pins:
            problems.append(f"no {' or '.join(pins)} pin on {instance}")
            continue
        pin_clock = nets.find(nets.bit(f"{instance}.clk"))
        if pin_clock != clock:
            problems.append(f"{instance} is clocked by {nets.names_of(pin_clock)}, not by {unit['clock']}")
        pin_enable = nets.find(nets.bit(f"{instance}.enable"))
        try:
            listed_enable = nets.find(signal_bit(nets, gate["enable"]))
        except GateError as error:
            problems.append(f"enable of {instance}: {error}")
            listed_enable = None
        if listed_enable is not None and pin_enable != listed_enable:
            problems.append(f"the enable pin of {instance} is driven by {nets.names_of(pin_enable)}, "
                            f"not by {gate['enable']}")
        output = nets.find(nets.bit(f"{instance}.gclk"))
        if output in gated:
            problems.append(f"{instance} and {gated[output]['instance']} share one gated clock")
        gated[output] = gate

    # keep the gates that have no entry apart from the unit clock
    for instance in sorted(found - set(listed)):
        if f"{instance}.gclk" in nets.names:
            gated.setdefault(nets.find(nets.bit(f"{instance}.gclk")), {"instance": instance, "bits": set(),
                                                                          "unlisted": True})
    for gate in gated.values():
        if f"{gate['instance']}.clk" in nets.names and nets.find(nets.bit(f"{gate['instance']}.clk")) in gated:
            problems.append(f"{gate['instance']} is clocked from another gate's output")

    # sort every flop by its clock
    other = 0
    cut_bits = set()
    cell_of_bit = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOP_TYPES:
            clock_bit = nets.find(connections["CLK"][0])
            rising = parameter_true(cell["parameters"].get("CLK_POLARITY", 1))
            if clock_bit in gated:
                if not rising:
                    raise GateError(f"flop {nets.names_of(connections['Q'][0])} is on the falling edge of {gated[clock_bit]['instance']}")
                for bit in connections["Q"]:
                    gated[clock_bit]["bits"].add(bit)
                    cell_of_bit[bit] = cell_name
            elif clock_bit == clock:
                if not rising:
                    raise GateError(f"flop {nets.names_of(connections['Q'][0])} is on the falling edge of {unit['clock']}, "
                                    "and the proof models rising edges only")
                other += len(connections["Q"])
            elif clock_bit in other_clocks:
                cut_bits.update(connections["Q"])
                for bit in connections["Q"]:
                    cell_of_bit[bit] = cell_name
            else:
                raise GateError(f"flop {nets.names_of(connections['Q'][0])} is clocked by {nets.names_of(clock_bit)}, not by {unit['clock']} "
                                "or a gate; name its clock in other_clocks to cut it from the proof")
        elif kind in MEMORY_PORT_TYPES:
            if parameter_true(cell["parameters"].get("CLK_ENABLE", 0)):
                clock_bit = nets.find(connections["CLK"][0])
                memory = cell["parameters"].get("MEMID", cell_name)
                if clock_bit in gated:
                    raise GateError(f"memory {memory} is clocked by {gated[clock_bit]['instance']}, "
                                    "and memories behind a gate are not supported")
                if clock_bit != clock:
                    raise GateError(f"memory {memory} is clocked by {nets.names_of(clock_bit)}, "
                                    "and only flops of other clocks can be cut")
        elif kind in LATCH_TYPES:
            if nets.find(connections["EN"][0]) in gated:
                raise GateError(f"latch {nets.names_of(connections['Q'][0])} is enabled by a gated clock")
        elif kind in ("$check", "$assert", "$assume", "$cover", "$live", "$fair"):
            unit["own_checks"] = unit.get("own_checks", 0) + 1
        elif kind in ("$ff", "$mem", "$mem_v2"):
            raise GateError(f"cell {cell_name} of type {kind} is not supported")
        elif not kind.startswith("$") and wrapper not in nets.source_file(cell):
            for pin, bits in connections.items():
                if any(nets.find(bit) in gated for bit in bits):
                    raise GateError(f"kit cell {cell_name} ({kind}) has pin {pin} on a gated clock")

    # name the registers of every bank
    for gate in gated.values():
        if gate.get("unlisted"):
            continue
        if not gate["bits"]:
            problems.append(f"no flop is clocked by {gate['instance']}")
            continue
        gate["registers"], uncovered = name_registers(nets, gate["bits"])
        gate["found"] = len(gate["bits"])
        if uncovered:
            cells = sorted({cell_of_bit[bit] for bit in uncovered})
            problems.append(f"{len(uncovered)} flop bits behind {gate['instance']} have no name that a harness "
                            f"can refer to (cells {', '.join(cells[:3])})")
        if gate["found"] != gate["flops"]:
            problems.append(f"{gate['instance']} drives {gate['found']} flops, the gate list says {gate['flops']}")

    # name the flops of other clocks for their cut points
    unit["cut"], uncovered = name_registers(nets, cut_bits)
    if uncovered:
        cells = sorted({cell_of_bit[bit] for bit in uncovered})
        problems.append(f"{len(uncovered)} flop bits on other clocks have no name to cut (cells {', '.join(cells[:3])})")

    inputs = [(port, len(info["bits"])) for port, info in ports.items() if info["direction"] == "input"]
    outputs = [port for port, info in ports.items() if info["direction"] == "output"]
    if any(info["direction"] not in ("input", "output") for info in ports.values()):
        problems.append(f"{name} has an inout port")
    return inputs, outputs, other, problems


# harness
def width_text(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_harness(unit, inputs, outputs, path):
    name = unit["unit"]
    low = unit["reset_active"] == "low"
    lines = [f"// Gate proof harness of {name}", "", f"module {name}_gates #(",
             "  parameter int GATE   = 0,", "  parameter bit BROKEN = 1'b0", ") ("]
    declarations = [f"  input logic {width_text(width)}{port}" for port, width in inputs]
    lines += [line + ("," if index < len(declarations) - 1 else "") for index, line in enumerate(declarations)]
    lines += [");", "", "  // unit under proof"]
    if unit["parameters"]:
        lines.append(f"  {name} #(")
        values = [f"    .{key} ({value})" for key, value in unit["parameters"].items()]
        lines += [line + ("," if index < len(values) - 1 else "") for index, line in enumerate(values)]
        lines.append("  ) dut (")
    else:
        lines.append(f"  {name} dut (")
    connections = [f"    .{port} ({port})" for port, _ in inputs] + [f"    .{port} ()" for port in outputs]
    lines += [line + ("," if index < len(connections) - 1 else "") for index, line in enumerate(connections)]
    lines += ["  );", ""]

    # reset in the first cycle only
    clock = unit["clock"]
    idle = " && ".join(f"{reset}" if low else f"!{reset}" for reset in unit["resets"])
    lines += ["  // assert the resets in the first cycle", "  logic started = 1'b0;", "  logic reset_idle;",
              "  logic reset_idle_q;", "", f"  assign reset_idle = {idle};", "",
              f"  always_ff @(posedge {clock}) begin", "    started <= 1'b1;", "    reset_idle_q <= reset_idle;",
              "  end", "", "  always_comb begin", "    if (!started) begin"]
    lines += [f"      assume ({'!' if low else ''}{reset});" for reset in unit["resets"]]
    lines += ["    end", "  end"]

    # one hold assertion per register behind each gate
    for number, gate in enumerate(unit["gates"]):
        registers = gate["registers"]
        lines += ["", f"  // {gate['instance']}, {gate['bank']}", f"  if (GATE == {number}) begin : g_gate_{number}",
                  "    logic enable;", "    logic enable_q;"]
        for index, register in enumerate(registers):
            lines.append(f"    logic {width_text(register['width'])}value_{index};")
            lines.append(f"    logic {width_text(register['width'])}previous_{index};")
        lines += ["", f"    assign enable = BROKEN ? 1'b0 : dut.{gate['enable']};"]
        lines += [f"    assign value_{index} = dut.{register['path']};" for index, register in enumerate(registers)]
        lines += ["", f"    always_ff @(posedge {clock}) begin", "      enable_q <= enable;"]
        lines += [f"      previous_{index} <= value_{index};" for index in range(len(registers))]
        lines += ["    end", "", "    always_comb begin",
                  "      if (started && reset_idle_q && reset_idle && !enable_q) begin"]
        lines += [f"        hold_{index}: assert (value_{index} == previous_{index});" for index in range(len(registers))]
        lines += ["      end", "    end", "  end"]
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# proofs
def slug(instance):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", instance)).strip("_")


def write_sby(unit, design, harness, number, gate, broken, path):
    depth = gate["broken_depth"] if broken else gate["depth"]
    top = f"{unit['unit']}_gates"
    sources = " ".join(design["proof_files"] + [harness])
    lines = ["[options]", "mode prove", f"depth {depth}", f"timeout {unit['timeout']}", "",
             "[engines]", "smtbmc yices", "", "[script]"]
    lines += [f"read_liberty -lib {liberty}" for liberty in design["liberties"]]
    lines.append(f"read_slang --top {top} -G GATE={number} -G BROKEN={int(broken)} {read_options(design)}{sources}")

    # Cut the flops of other clocks before prep, which drops or renames some
    # of their names, and require each name to be found exactly once.
    for register in unit["cut"]:
        pattern = "w:" + re.sub(r"([\[\]*?])", r"\\\1", f"dut.{register['path']}")
        lines += [f"select -assert-count 1 {pattern}", f"cutpoint {pattern}"]

    # Drop the unit's own formal statements, which other proofs cover, and
    # require exactly the harness's assumptions and this gate's assertions.
    checks = len(gate["registers"]) + len(unit["resets"])
    lines += [f"chformal -remove */* a:src=*{os.path.basename(harness)}* %d",
              f"select -assert-count {checks} t:$check t:$assert %u t:$assume %u",
              f"prep -top {top}", "cutpoint -blackbox", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_vcd(path):
    """Values of every variable at each solver step, by hierarchical name."""
    names = {}
    scope = []
    steps = {}
    values = {}
    step = None
    step_code = None
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            if words[4] == "smt_step":
                step_code = words[3]
        elif words[0].startswith("#"):
            if step is not None:
                steps[step] = dict(values)
        elif words[0][0] in "bB" and len(words) == 2:
            if words[1] == step_code:
                step = int(words[0][1:], 2)
            else:
                values[words[1]] = words[0][1:]
        elif words[0][0] in "01xz":
            values[words[0][1:]] = words[0][0]
    if step is not None:
        steps[step] = dict(values)
    by_name = {}
    for code, paths in names.items():
        for name in paths:
            by_name[name] = code
    return by_name, steps


def value_text(bits):
    if bits is None:
        return "?"
    if any(bit not in "01" for bit in bits):
        return bits
    return "0x%x" % int(bits, 2)


def explain(trace, step, number, gate, asserted=None):
    """Registers that changed in the failing step of a counterexample."""
    by_name, steps = read_vcd(trace)
    if step not in steps:
        return f"trace {trace} has no step {step}"

    def value(name):
        matches = [code for path, code in by_name.items() if path.endswith(f"g_gate_{number}.{name}")]
        return steps[step].get(matches[0]) if matches else None

    changed = []
    for index, register in enumerate(gate["registers"]):
        now = value(f"value_{index}")
        before = value(f"previous_{index}")
        if now is not None and now != before:
            changed.append(f"{register['path']} {value_text(before)} -> {value_text(now)}")
    text = f"step {step}, enable {value('enable_q')} in step {step - 1}"
    if asserted is not None:
        text += f", assertion on {asserted}"
    if changed:
        text += ": " + ", ".join(changed[:3])
        if len(changed) > 3:
            text += f" and {len(changed) - 3} more registers"
    return text


def prove(unit, design, harness, number, gate, broken, unit_dir, processes):
    name = slug(gate["instance"]) + ("_broken" if broken else "")
    sby_file = os.path.join(unit_dir, f"{name}.sby")
    work_dir = os.path.join(unit_dir, name)
    log_path = os.path.join(unit_dir, f"{name}.log")
    write_sby(unit, design, harness, number, gate, broken, sby_file)
    start = time.time()
    limit = unit["timeout"] + 120

    # run sby in its own process group so that a time-out stops its solvers too
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-j", str(processes), "-d", work_dir, sby_file],
                                   stdout=log, stderr=subprocess.STDOUT, cwd=unit_dir, start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    seconds = time.time() - start
    text = open(log_path, errors="replace").read()

    # read the verdict
    status = None
    match = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if match:
        status = match.group(1)
    elif seconds >= limit:
        status = "TIMEOUT"
    failing = re.search(r"failed assertion (\S+) at \S+ step (\d+)", text)
    trace = os.path.join(work_dir, "engine_0", "trace.vcd")
    detail = ""
    if status == "FAIL" and failing and os.path.isfile(trace):
        try:
            label = re.search(r"hold_(\d+)$", failing.group(1))
            register = gate["registers"][int(label.group(1))]["path"] if label else None
            detail = explain(trace, int(failing.group(2)), number, gate, register)
        except (OSError, ValueError, IndexError) as error:
            detail = f"trace not read ({error})"
    depth = gate["broken_depth"] if broken else gate["depth"]
    if broken:
        ok = (status == "FAIL" and bool(failing) and f"g_gate_{number}." in failing.group(1)
              and os.path.isfile(trace))
        if ok:
            note = f"broken enable fails as required, {detail}"
        elif status == "PASS":
            note = "broken enable passes, so the proof cannot see a change of the bank"
        elif status == "UNKNOWN":
            note = f"broken enable undecided, no counterexample within {depth} steps of reset (raise broken_depth)"
        else:
            note = f"broken enable gave {status or 'no verdict'}, see {log_path}"
    else:
        ok = status == "PASS"
        if ok:
            note = f"proved by {depth}-step induction"
        elif status == "FAIL":
            note = f"counterexample at {detail}, trace {trace}"
        elif status == "UNKNOWN":
            note = f"undecided, induction at depth {depth} failed, trace {os.path.join(work_dir, 'engine_0', 'trace_induct.vcd')}"
        else:
            note = f"{status or 'no verdict'}, see {log_path}"
    return {"unit": unit["unit"], "instance": gate["instance"], "enable": gate["enable"], "flops": gate["found"],
            "status": status or "NONE", "ok": ok, "seconds": seconds, "note": note}


# summary
def write_summary(rows, errors, broken, path):
    headers = ["Unit", "Gate", "Enable", "Flops", "sby", "Verdict", "Seconds"]
    table = [[row["unit"], row["instance"], row["enable"], str(row["flops"]), row["status"],
              "PASS" if row["ok"] else "FAIL", f"{row['seconds']:.1f}"] for row in rows]
    widths = [max(len(header), *(len(line[index]) for line in table)) if table else len(header)
              for index, header in enumerate(headers)]
    rule = "  ".join("-" * width for width in widths)
    text = [f"Clock gate hold proofs{' with the enable broken to 0' if broken else ''}", "",
            rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in table]
    text += [rule, ""]
    text += [f"{row['unit']} {row['instance']}: {row['note']}" for row in rows]
    text += [f"{unit}: ERROR {message}" for unit, message in errors]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove that every register behind a clock gate keeps its "
                                     "value while the gate's enable is low, on the unit's RTL without the gate.",
                                     epilog=FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design file (design.json) with the RTL file list")
    parser.add_argument("--gates", required=True, nargs="+", action="extend", help="gate lists")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--broken", action="store_true",
                        help="take every enable as constant 0; every proof must then fail")
    parser.add_argument("--jobs", type=int, default=2,
                        help="solver processes at once; each proof runs its base case and induction side by side")
    parser.add_argument("--root", help="folder that the design file's names are relative to "
                        "(default: the project root, else the design file's folder)")
    parser.add_argument("--include-unproved", action="store_true",
                        help="also prove the gates that their list marks as unproved")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for each sby run")
    arguments = parser.parse_args()
    if arguments.timeout < 1 or arguments.jobs < 1:
        stop("--timeout and --jobs must be at least 1")

    # check tools and inputs
    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            stop(f"tool {tool} not found")
    design = load_design(arguments.design, os.path.abspath(arguments.root) if arguments.root else None)
    units = merge([load_gates(path) for path in arguments.gates])
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    mode = "broken enable" if arguments.broken else "hold"
    start = time.time()

    # find the flops behind each gate
    errors = []
    ready = []
    for unit in units:
        unit["timeout"] = arguments.timeout
        unit_dir = os.path.join(out, unit["unit"])
        shutil.rmtree(unit_dir, ignore_errors=True)
        os.makedirs(unit_dir)
        other = 0
        try:
            module = discover(unit, design, unit_dir)
            inputs, outputs, other, problems = analyse(unit, design, module, unit_dir)
        except GateError as error:
            problems = [str(error)]
        gates = [gate for gate in unit["gates"] if "registers" in gate]
        if gates:
            with open(os.path.join(unit_dir, "flops.txt"), "w") as handle:
                for gate in gates:
                    for register in gate["registers"]:
                        handle.write(f"{gate['instance']} {register['path']} {register['width']}\n")
                for register in unit.get("cut", []):
                    handle.write(f"cut {register['path']} {register['width']}\n")
            cut = sum(register["width"] for register in unit.get("cut", []))
            say(f"{unit['unit']}: {len(gates)} gates with {sum(gate['found'] for gate in gates)} flops behind them, "
                f"{other} other flops" + (f", {cut} flops of other clocks cut" if cut else "")
                + (f", {unit['own_checks']} of its own formal statements left out" if unit.get("own_checks") else "")
                + f", list in {os.path.join(unit_dir, 'flops.txt')}")
        if problems:
            for message in problems:
                say(f"ERROR {unit['unit']}: {message}")
                errors.append((unit["unit"], message))
            continue
        harness = os.path.join(unit_dir, f"{unit['unit']}_gates.sv")
        write_harness(unit, inputs, outputs, harness)
        ready.append((unit, unit_dir, harness))

    # leave out the gates of earlier releases that are part of the function
    for unit, _, _ in ready:
        for gate in unit["gates"]:
            if "unproved" in gate and not arguments.include_unproved:
                say(f"NOT PROVED  {unit['unit']} {gate['instance']} {gate['found']} flops  {gate['unproved']}")

    def proved(gate):
        return arguments.include_unproved or "unproved" not in gate

    # run the proofs
    processes = 2 if arguments.jobs >= 2 else 1
    workers = max(1, arguments.jobs // processes)
    count = sum(1 for unit, _, _ in ready for gate in unit["gates"] if proved(gate))
    say(f"{mode} proofs of {count} gates, {workers} at once")
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(prove, unit, design, harness, number, gate, arguments.broken, unit_dir, processes)
                   for unit, unit_dir, harness in ready for number, gate in enumerate(unit["gates"]) if proved(gate)]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            rows.append(row)
            say(f"{'PASS' if row['ok'] else 'FAIL'}  {row['unit']} {row['instance']} {row['flops']} flops "
                f"{row['seconds']:.1f} s  {row['note']}")
    order = {(unit["unit"], gate["instance"]): index for index, (unit, gate) in
             enumerate((unit, gate) for unit, _, _ in ready for gate in unit["gates"])}
    rows.sort(key=lambda row: order[(row["unit"], row["instance"])])

    # summary
    summary = os.path.join(out, "summary.txt")
    text = write_summary(rows, errors, arguments.broken, summary)
    unproved = [f"not proved  {unit['unit']} {gate['instance']} {gate['found']} flops  {gate['unproved']}"
                for unit, _, _ in ready for gate in unit["gates"] if not proved(gate)]
    if unproved:
        with open(summary, "a") as handle:
            handle.write("\n".join(unproved) + "\n")
    print("\n".join(text[:len(rows) + 6]), flush=True)
    failed = sum(1 for row in rows if not row["ok"]) + len(errors)
    if not rows and not errors:
        failed = 1
    say(f"{len(rows) - sum(1 for row in rows if not row['ok'])} of {len(rows)} gates pass, {len(errors)} unit errors, "
        f"{time.time() - start:.0f} s, summary in {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
