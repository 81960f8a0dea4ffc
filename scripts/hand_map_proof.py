#!/usr/bin/env python3
# Hand-map proofs of releases 1.1 and 1.2

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LIBERTY, ROOT, Tally, need_tools

# Each net of the netlist before a change is given with the cell that drives
# it, and each move takes one input pin from its old net to a new gate.
DECODER_DROP = (["u_decoder.ev_log_drop$_DFF_PN0_"]
                + [f"u_decoder.stat_rx_drop[{bit}]$_DFFE_PN0P_" for bit in range(16)])
DETECTOR_SYNC = ([f"u_detector.step{loop}[{bit}]$_DFFE_PN0P_" for loop in (0, 1) for bit in (0, 1)]
                 + [f"u_detector.sync_count[{bit}]$_DFFE_PN0P_" for bit in range(5)]
                 + ["u_detector.state[0]$_DFF_PN1_", "u_detector.state[1]$_DFF_PN0_", "u_detector.state[2]$_DFF_PN0_",
                    "u_detector.seen_sync_a$_DFFE_PN0P_"]
                 + [f"u_detector.sync_offset[{bit}]$_DFFE_PN0P_" for bit in range(8)])

HAND_MAPS = {
    "1.1": {
        "before": "1.0",
        "registers": DECODER_DROP,
        "kept": [],
        "nets": {
            "drop_old": ("_19186_", "_62078_", "nor2"),
            "abort_take": ("_10042_", "_52322_", "inv"),
            "length_known": ("u_decoder.length_known", "u_decoder.length_known$_DFFE_PN0P_", "sdfrbpq"),
        },
        "gates": [
            ("drop_n", "a21oi", {"A1": "abort_take", "A2": "length_known", "B1": "drop_old"}),
            ("drop", "inv", {"A": "drop_n"}),
        ],
        "moves": [
            ("u_decoder.ev_log_drop$_DFF_PN0_", "D", "_19186_", "drop"),
            ("_73505_", "A2", "_19186_", "drop"),
            ("_73507_", "A", "_19186_", "drop"),
            ("_73513_", "B1", "_19186_", "drop"),
        ],
        "all_loads": ["_19186_"],
        "broken": ("drop_n", "A1", "_10040_", "!abort_take"),
    },
    "1.2": {
        "before": "1.1",
        "registers": DETECTOR_SYNC,
        "kept": ["u_detector.sync_count[1]$_DFFE_PN0P_", "u_detector.sync_count[2]$_DFFE_PN0P_",
                 "u_detector.sync_count[3]$_DFFE_PN0P_", "u_detector.sync_count[4]$_DFFE_PN0P_",
                 "u_detector.state[1]$_DFF_PN0_"],
        "nets": {
            "count16_n": ("_05987_", "_47772_", "nand4"),
            "sync": ("net16501", "place16502", "buf"),
            "search": ("_06072_", "_47857_", "inv"),
            "sync_n": ("_05989_", "_47774_", "nand2"),
        },
        "gates": [
            ("high", "tiehi", {}),
            ("expired", "inv", {"A": "count16_n"}),
            ("keep_step", "a21oi", {"A1": "sync", "A2": "expired", "B1": "search"}),
            ("run_count", "nor2", {"A": "sync_n", "B": "expired"}),
        ],
        "moves": [
            ("_47774_", "A", "_05987_", "high"),
            ("_47864_", "B", "_05987_", "high"),
            ("_68574_", "C", "net16502", "keep_step"),
            ("_68577_", "C", "net16502", "keep_step"),
            ("_85707_", "C", "net16502", "keep_step"),
            ("_85710_", "C", "net16502", "keep_step"),
            ("_68468_", "B", "net16501", "run_count"),
        ],
        "all_loads": ["_05987_"],
        "broken": ("keep_step", "A2", "_05987_", "count16_n"),
    },
    # The receive path goes inactive in the first cycle of every slot. The
    # register bits are every flop whose next state reads the old inactive
    # net or release 1.2's copy of it, found in the netlist before the change.
    "1.4": {
        "before": "1.3",
        "registers": {"reach": ["_05961_", "sync_net_4"]},
        "kept": {"prefix": "u_detector.", "except": ["u_detector.decision_ok$_DFFE_PN0P_", "u_detector.seen0$_DFF_PN0_",
                                                     "u_detector.seen1$_DFF_PN0_"]},
        "nets": {
            "inactive_old": ("_05961_", "_47746_", "nand3"),
            "slot_start": ("slot_start", "u_scheduler.slot_start$_DFF_PN0_", "sdfrbpq"),
        },
        "gates": [
            ("high", "tiehi", {}),
            ("inactive", "mux2", {"A0": "inactive_old", "A1": "high", "S": "slot_start"}),
        ],
        "moves": [
            ("place15666", "A", "_05961_", "inactive"),
        ],
        "all_loads": ["_05961_"],
        "broken": ("inactive", "S", "_05958_", "!slot_kind[1]"),
    },
}
NETLISTS = {"1.0": "build/mdm_top/12_final.v", "1.1": "build/eco/12_final.v", "1.2": "build/sync/12_final.v",
            "1.3": "build/spare/12_final.v", "1.4": "build/drift/1_synth.v"}
TIE_MASTERS = {"tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo"}
CONSTANTS = {"1'b0": "1'b0", "1'b1": "1'b1", "1'h0": "1'b0", "1'h1": "1'b1"}
VERDICTS = {"equal": "equals", "differ": "differs from", "undecided": "is undecided against"}

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, choices=sorted(HAND_MAPS))
parser.add_argument("--old", required=True, help=f"final netlist before the change, e.g. {NETLISTS['1.0']}")
parser.add_argument("--new", required=True, help=f"final netlist of the release, e.g. {NETLISTS['1.1']}")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one proof")
parser.add_argument("--broken", action="store_true", help="wire one a21oi input to a wrong net, which must fail")
arguments = parser.parse_args()


class ProofTally(Tally):
    """Tally that closes on PASS or FAIL."""

    def crash(self, kind, value, trace):
        traceback.print_exception(kind, value, trace)
        self.item(False, f"the script crashed: {kind.__name__}: {value}")
        sys.exit(self.finish())

    def finish(self):
        status = super().finish()
        print(f"hand_map: {'FAIL' if status else 'PASS'}  release {arguments.release}, "
              f"{time.time() - start:.0f} s", flush=True)
        return status


start = time.time()
tally = ProofTally("hand_map")
hand_map = HAND_MAPS[arguments.release]
before = hand_map["before"]
os.makedirs(arguments.out, exist_ok=True)
print(f"hand_map: release {arguments.release} mapped by hand on release {before}", flush=True)
print(f"hand_map: before {arguments.old}", flush=True)
print(f"hand_map: after  {arguments.new}", flush=True)

# check tools and inputs
if not need_tools(tally, "yosys"):
    sys.exit(tally.finish())
for path in (arguments.old, arguments.new, CELL_LIBERTY):
    if not os.path.isfile(path):
        tally.item(False, f"file {path} not found")
if tally.failed:
    sys.exit(tally.finish())


def group_end(text, position):
    """Index just past the brace that closes the group opened before position."""
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, position):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise ValueError("unbalanced Liberty group")


def read_liberty(path):
    """Input pins, output functions and sequential flag of every cell."""
    text = open(path).read()
    cells = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[cell.end():group_end(text, cell.end())]

        # drop the scan model, which repeats the pins of a scan flop
        test_cell = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test_cell:
            body = body[:test_cell.start()] + body[group_end(body, test_cell.end()):]
        inputs = []
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\b", body))
        cells[cell.group(1)] = {"inputs": inputs, "functions": functions, "sequential": sequential}
    return cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s,]+)?\s*\)")


class Netlist:
    """Flat gate netlist with drivers and loads of every net."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        header = re.search(r"\bmodule\b[^;]*;", text)
        if not header or "endmodule" not in text:
            raise ValueError(f"{path} holds no complete module")
        for match in INSTANCE.finditer(text, header.end()):
            master, name = match.group(1), unescape(match.group(2))
            if master in ("module", "endmodule"):
                continue
            connections = {}
            for connection in CONNECTION.finditer(match.group(3)):
                pin, net = connection.group(1), connection.group(2)
                if net is None:
                    continue
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", net[1:-1])]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connections[pin] = unescape(net)
            self.cells[name] = [master, connections]
            outputs = library[master]["functions"] if master in library else {}
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError(f"{path} holds assign statements, which this proof does not follow")

    def connect(self, name, pin, net):
        old = self.cells[name][1][pin]
        self.loads[old].remove((name, pin))
        self.cells[name][1][pin] = net
        self.loads.setdefault(net, []).append((name, pin))

    def add(self, name, master, connections):
        self.cells[name] = [master, dict(connections)]
        outputs = self.library[master]["functions"]
        for pin, net in connections.items():
            if pin in outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def leaf(self, net):
        """Name of a cone input, a constant, or None where the cone goes on."""
        if net in CONSTANTS:
            return CONSTANTS[net]
        if net not in self.drivers:
            return "net:" + net
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        if master == TIE_MASTERS["tiehi"]:
            return "1'b1"
        if master == TIE_MASTERS["tielo"]:
            return "1'b0"
        if master not in self.library or self.library[master]["sequential"]:
            return f"state:{name}/{pin}"
        return None

    def cone(self, registers, module, inputs):
        """Verilog body of the next-state cones of the registers."""
        order = []
        seen = set()
        stack = [(self.cells[register][1]["D"], False) for register in reversed(registers)]

        # order the gates with their inputs first
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            stack.append((net, True))
            name = self.drivers[net][0]
            master, connections = self.cells[name]
            for pin in self.library[master]["inputs"]:
                stack.append((connections[pin], False))

        wires = {net: f"w{index}" for index, net in enumerate(order)}

        def operand(net):
            leaf = self.leaf(net)
            if leaf is None:
                return wires[net]
            if leaf in ("1'b0", "1'b1"):
                return leaf
            return inputs.setdefault(leaf, f"in{len(inputs)}")

        lines = [f"  wire {wire};" for wire in wires.values()]
        for net in order:
            name, pin = self.drivers[net]
            master, connections = self.cells[name]
            function = self.library[master]["functions"][pin]
            operands = {input_pin: operand(connections[input_pin]) for input_pin in self.library[master]["inputs"]}
            lines.append(f"  assign {wires[net]} = {to_verilog(function, operands)};")
        for index, register in enumerate(registers):
            lines.append(f"  assign out{index} = {operand(self.cells[register][1]['D'])};")
        return module, lines, len(order)


def to_verilog(function, operands):
    if function in ("0", "1"):
        return f"1'b{function}"
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    return re.sub(r"\b([A-Z]\w*)\b", lambda pin: operands[pin.group(1)], expression)


def prove(label, first, second, registers):
    """Miter of the register cones, 'equal', 'differ' or 'undecided'."""
    inputs = {}
    gold = first.cone(registers, "gold", inputs)
    gate = second.cone(registers, "gate", inputs)
    ports = [f"input {name}" for name in sorted(inputs.values(), key=lambda name: int(name[2:]))]
    ports += [f"output out{index}" for index in range(len(registers))]
    source = os.path.join(arguments.out, f"{label}.v")
    with open(source, "w") as stream:
        for module, lines, _ in (gold, gate):
            stream.write(f"module {module}(\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(arguments.out, f"{label}_inputs.txt"), "w") as stream:
        for leaf, name in sorted(inputs.items(), key=lambda item: int(item[1][2:])):
            stream.write(f"{name} {leaf}\n")

    # run the miter with a solver limit
    log = os.path.join(arguments.out, f"{label}.log")
    script = (f"read_verilog {source}; miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
              f"sat -prove trigger 0 -show-inputs -show-outputs -timeout {arguments.timeout} miter")
    try:
        status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                                timeout=arguments.timeout + 60).returncode
    except subprocess.TimeoutExpired:
        return "undecided", gold[2], gate[2], log
    text = open(log).read() if os.path.exists(log) else ""
    if status == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "equal", gold[2], gate[2], log
    if status == 0 and "SAT proof finished - model found: FAIL!" in text:
        return "differ", gold[2], gate[2], log
    return "undecided", gold[2], gate[2], log


# read the cell functions and both netlists
library = read_liberty(CELL_LIBERTY)
print(f"hand_map: {len(library)} cells in {os.path.basename(CELL_LIBERTY)}", flush=True)
netlists = {}
for role, path in (("old", arguments.old), ("new", arguments.new)):
    netlists[role] = Netlist(path, library)
    print(f"hand_map: {len(netlists[role].cells)} instances in {path}", flush=True)
old, new = netlists["old"], netlists["new"]

# find the register bits whose next state reads the given nets
def reaching(netlist, nets):
    found = []
    for name, (master, connections) in sorted(netlist.cells.items()):
        if master not in netlist.library or not netlist.library[master]["sequential"] or "D" not in connections:
            continue
        stack = [connections["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in nets:
                found.append(name)
                break
            if net in seen or netlist.leaf(net) is not None:
                continue
            seen.add(net)
            driver, _ = netlist.drivers[net]
            driver_master, driver_connections = netlist.cells[driver]
            stack.extend(driver_connections[pin] for pin in netlist.library[driver_master]["inputs"])
    return found


# check the rebuilt register bits
registers = hand_map["registers"]
if isinstance(registers, dict):
    registers = reaching(old, set(registers["reach"]))
    print(f"hand_map: {len(registers)} register bits read {', '.join(hand_map['registers']['reach'])}", flush=True)

# The detector's state registers are cleared at every slot start already,
# so reading the new inactive net leaves them as they were.
kept = hand_map["kept"]
if isinstance(kept, dict):
    kept = [name for name in registers if name.startswith(kept["prefix"]) and name not in kept["except"]]
    print(f"hand_map: {len(kept)} of them must keep their next state", flush=True)
for role, netlist in netlists.items():
    missing = [name for name in registers if name not in netlist.cells or "D" not in netlist.cells[name][1]]
    tally.item(not missing, f"{len(registers) - len(missing)} of {len(registers)} register bits in the {role} netlist"
               + (f", missing {', '.join(missing)}" if missing else ""))
if tally.failed:
    sys.exit(tally.finish())

# compare each bit unchanged, which must differ where the release changes it
changed = [name for name in registers if name not in kept]
for index, register in enumerate(registers):
    verdict, _, _, log = prove(f"unchanged_{index:02d}", old, new, [register])
    expected = "equal" if register in kept else "differ"
    must = "equal" if expected == "equal" else "differ from"
    tally.item(verdict == expected, f"unchanged release {before} {VERDICTS[verdict]} release {arguments.release} "
               f"at {register}" + ("" if verdict == expected else f", but must {must} it, see {log}"))
verdict, gates_before, gates_after, log = prove("unchanged", old, new, changed)
print(f"hand_map: cones of {len(changed)} changed bits hold {gates_before} gates before and {gates_after} after",
      flush=True)
tally.item(verdict == "differ", f"unchanged release {before} {VERDICTS[verdict]} release {arguments.release} "
           f"on the {len(changed)} changed bits"
           + ("" if verdict == "differ" else f", so the proof shows nothing, see {log}"))
if tally.failed:
    sys.exit(tally.finish())

# check the nets that the hand map uses
for role, (net, driver, kind) in hand_map["nets"].items():
    found = old.drivers.get(net)
    master = old.cells[found[0]][0] if found else None
    ok = bool(found) and found[0] == driver and re.match(rf"sg13g2_{kind}_\d+$", master) is not None
    tally.item(ok, f"{role} is {net}, driven by {master} {found[0] if found else 'nothing'}"
               + ("" if ok else f", must be {kind} {driver}"))
for net in hand_map["all_loads"]:
    moved = sorted((name, pin) for name, pin, old_net, _ in hand_map["moves"] if old_net == net)
    loads = sorted(old.loads.get(net, []))
    tally.item(loads == moved, f"{net} has {len(loads)} loads, all of them moved"
               + ("" if loads == moved else f", found {loads}"))

# check that the gates fit one spare cluster
cluster = json.load(open(os.path.join(ROOT, "flow", "spare_cells.json")))
masters = dict(TIE_MASTERS, **{kind["kind"]: kind["master"] for kind in cluster["kinds"]})
counts = {kind["kind"]: kind["count"] for kind in cluster["kinds"]}
for kind in sorted({kind for _, kind, _ in hand_map["gates"] if kind in counts}):
    used = sum(1 for _, gate_kind, _ in hand_map["gates"] if gate_kind == kind)
    tally.item(used <= counts[kind], f"{used} {kind} of the {counts[kind]} in a cluster")
if tally.failed:
    sys.exit(tally.finish())

# plant the wrong a21oi input
gates = [(name, kind, dict(pins)) for name, kind, pins in hand_map["gates"]]
if arguments.broken:
    gate_name, pin, net, meaning = hand_map["broken"]
    for name, kind, pins in gates:
        if name == gate_name:
            print(f"hand_map: broken copy, {kind} {name} {pin} on {net} ({meaning}) instead of {pins[pin]}",
                  flush=True)
            pins[pin] = net

# apply the hand map to the netlist before the change
names = {role: net for role, (net, _, _) in hand_map["nets"].items()}
names.update({name: f"hand_map_{name}" for name, _, _ in gates})
for name, kind, pins in gates:
    if f"hand_map_{name}" in old.cells:
        raise ValueError(f"instance hand_map_{name} exists already")
    master = masters[kind]
    output = next(iter(library[master]["functions"]))
    connections = {pin: names.get(net, net) for pin, net in pins.items()}
    unknown = [net for net in connections.values() if net not in old.drivers]
    if unknown:
        tally.item(False, f"{kind} {name} takes {', '.join(unknown)}, which nothing drives")
    connections[output] = names[name]
    old.add(f"hand_map_{name}", master, connections)
for name, pin, old_net, target in hand_map["moves"]:
    found = old.cells.get(name, [None, {}])[1].get(pin)
    tally.item(found == old_net, f"{name} {pin} moves from {old_net} to {target}"
               + ("" if found == old_net else f", but it is on {found}"))
    if found == old_net:
        old.connect(name, pin, names[target])
print(f"hand_map: added {', '.join(f'{kind} {name}' for name, kind, _ in gates)}", flush=True)
if tally.failed:
    sys.exit(tally.finish())

# prove the hand-mapped netlist equal on every rebuilt bit
verdict, gates_before, gates_after, log = prove("hand_mapped", old, new, registers)
print(f"hand_map: cones of {len(registers)} bits hold {gates_before} gates hand-mapped and {gates_after} "
      f"in release {arguments.release}, {time.time() - start:.0f} s", flush=True)
tally.item(verdict == "equal", f"hand-mapped release {before} {VERDICTS[verdict]} release {arguments.release} "
           f"on all {len(registers)} register bits"
           + ("" if verdict == "equal" else f", see {log}"))

# name the bits that differ
if verdict == "differ":
    for index, register in enumerate(registers):
        bit_verdict, _, _, log = prove(f"hand_mapped_{index:02d}", old, new, [register])
        if bit_verdict != "equal":
            print(f"hand_map: hand-mapped release {before} {VERDICTS[bit_verdict]} release {arguments.release} "
                  f"at {register}, see {log}", flush=True)
sys.exit(tally.finish())
