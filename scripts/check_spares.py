#!/usr/bin/env python3
# Spare-cell clusters check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Tally

FAULTS = ("cluster-missing", "input-open", "output-loaded", "clock-open")
CHANGE_FAULTS = ("taken-input-tied", "taken-output-unloaded", "unlisted-input-moved", "taken-flop-clock")
USES = ("logic", "hold")
HOLD_MASTER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE_MASTERS = {"tielo": ("sg13g2_tielo", 0), "tiehi": ("sg13g2_tiehi", 1)}
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
LISTED = 20
CLOCKS = ("clk_core", "hclk", "clk_adc")
SCAN_CLOCK = "clk_scan"
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
STAGE_MASTER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
CLOCK_MUX = re.compile(r"^u_clkmux_\w+[./]")
LEAF_LOADS = 7
LEAF_REACH = 250.0
FANOUT_LIMIT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed database with the spare clusters")
parser.add_argument("--config", required=True, help="cluster definition, flow/spare_cells.json")
parser.add_argument("--clusters", type=int, required=True, help="fewest clusters allowed")
parser.add_argument("--distance", type=float, required=True,
                    help="largest distance in um from a logic cell to the nearest spare of each kind")
parser.add_argument("--change", help="metal-only change that takes spares, such as eco/drift/change.json")
parser.add_argument("--broken", choices=FAULTS + CHANGE_FAULTS, help="plant this fault in memory, which must fail")
arguments = parser.parse_args()
if arguments.broken in CHANGE_FAULTS and not arguments.change:
    parser.error(f"--broken {arguments.broken} needs --change")


class SpareTally(Tally):
    """Tally that closes on PASS or FAIL."""

    def finish(self):
        status = super().finish()
        print(f"{self.name}: {'FAIL' if status else 'PASS'}", flush=True)
        return status


tally = SpareTally("spares")


def report(problems, passed):
    """One pass line, or one FAIL line for each problem."""
    if not problems:
        tally.item(True, passed)
        return
    for problem in problems[:LISTED]:
        tally.item(False, problem)
    if len(problems) > LISTED:
        tally.item(False, f"and {len(problems) - LISTED} more")


# read the cluster definition
try:
    plan = json.load(open(arguments.config))
    tie_fanout = int(plan["tie_fanout"])
    kinds = [(entry["kind"], entry["master"], int(entry["count"]), dict(entry["ties"])) for entry in plan["kinds"]]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(tally.abort(f"cannot read the cluster definition {arguments.config}: {error}"))
kind_names = [kind for kind, _, _, _ in kinds]
bad_levels = [f"{kind}/{pin}" for kind, _, _, ties in kinds for pin, level in ties.items() if level not in (0, 1)]
if (not kinds or tie_fanout < 1 or len(set(kind_names)) != len(kind_names) or set(kind_names) & set(TIE_MASTERS)
        or not all(SPARE_NAME.match(f"spare_0_{kind}_0") for kind in kind_names) or bad_levels):
    sys.exit(tally.abort(f"the cluster definition {arguments.config} is not usable (kinds {', '.join(kind_names)}, "
                         f"tie_fanout {tie_fanout}, levels other than 0 and 1 on {', '.join(bad_levels) or 'none'})"))
print(f"spares: {len(kinds)} kinds, {sum(count for _, _, count, _ in kinds)} spare cells per cluster, "
      f"tie fanout {tie_fanout}", flush=True)

# read the change
taken = {}
moves = []
if arguments.change:
    try:
        change = json.load(open(arguments.change))
        for entry in change["spares"]:
            taken[entry["cell"]] = {"kind": entry["kind"], "use": entry["use"],
                                    "inputs": {str(pin): str(net) for pin, net in dict(entry["inputs"]).items()},
                                    "output": entry.get("output")}
        moves = [{key: str(move[key]) for key in ("cell", "pin", "from", "to")} for move in change["moves"]]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(tally.abort(f"cannot read the change {arguments.change}: {error}"))
    if len(taken) != len(change["spares"]):
        sys.exit(tally.abort(f"the change {arguments.change} lists a spare twice"))
    uses = ", ".join(f"{cell} for {entry['use']}" for cell, entry in taken.items()) or "none"
    print(f"spares: change {arguments.change}, release {change.get('release', '-')}, {len(taken)} spares taken "
          f"({uses}), {len(moves)} loads moved", flush=True)

# read the database
if not os.path.exists(arguments.db):
    sys.exit(tally.abort(f"no database {arguments.db}"))
try:
    import numpy
    import odb
except ImportError as error:
    sys.exit(tally.abort(f"run this script under openroad -python ({error})"))
print(f"spares: reading {arguments.db}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(tally.abort(f"{arguments.db} holds no design"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def cluster_of(inst):
    match = SPARE_NAME.match(inst.getName())
    return int(match.group(1)) if match else None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def is_physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or re.match(r"sg13g2_(fill|decap)", master.getName())


def is_logic(inst):
    master = inst.getMaster()
    if master.isBlock() or is_physical(master) or master.getType() == "CORE_ANTENNACELL":
        return False
    if master.getName() in ("sg13g2_tielo", "sg13g2_tiehi") or inst.getName().startswith("spare_"):
        return False
    return not drives_clock(inst)


def spares_by_cluster():
    found = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            found.setdefault(cluster_of(inst), []).append(inst)
    return found


def plain(name):
    return name.replace("\\", "")


def source_of(net):
    """Name and centre of the cell or port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return plain(iterm.getInst().getName()), centre(iterm.getInst())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            box = bterm.getBBox()
            return f"port {bterm.getName()}", ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return None, None


def is_clock_sink(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return re.fullmatch(r"[AB]_CLK", iterm.getMTerm().getName()) is not None
    return (master.isSequential() and not GATE_MASTER.match(master.getName())
            and iterm.getMTerm().getSigType() == "CLOCK")


def clock_leaves():
    """Nets with a register or SRAM clock pin among their loads, tie nets left out."""
    leaves = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or not is_clock_sink(iterm):
                continue
            sources = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
            if not any(source in ("sg13g2_tielo", "sg13g2_tiehi") for source in sources):
                leaves[net.getName()] = net
    return [leaves[name] for name in sorted(leaves)]


def trace(net):
    """Port, clock gates and stage pins above a clock net, or the reason the trace stopped."""
    gates = []
    pins = []
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            if ports[0] not in CLOCKS + (SCAN_CLOCK,):
                return None, gates, pins, f"net {net.getName()} comes from port {ports[0]}, not a clock port"
            return ports[0], gates, pins, None
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None, gates, pins, f"net {net.getName()} has no driver"
        inst = source.getInst()
        master = inst.getMaster().getName()

        # step over one stage
        # A clock mux passes A0 in functional mode, where test_mode is low.
        if GATE_MASTER.match(master):
            gates.append(plain(inst.getName()).rsplit(".", 1)[0])
            pin = "CLK"
        elif CLOCK_MUX.match(inst.getName()):
            pin = "A0"
        elif STAGE_MASTER.match(master):
            pin = "A"
        else:
            return None, gates, pins, (f"{plain(inst.getName())} ({master}) is not a buffer, inverter, clock gate "
                                       "or clock mux")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None, gates, pins, f"input {plain(inst.getName())}/{pin} is open"
        pins.append(iterm)
        net = iterm.getNet()
    return None, gates, pins, f"more than 64 stages above net {net.getName()}"


def clock_source(net):
    """Clock port and clock gates above a clock net, or None and the reason."""
    port, gates, _, problem = trace(net)
    return (port, tuple(gates)) if problem is None else (None, problem)


def describe(source):
    port, gates = source
    if port is None:
        return gates
    return f"{port} through {'+'.join(gates)}" if gates else f"{port}, ungated"


def clock_pin(inst, pin=None):
    """Clock pin of a register, or the SRAM port's clock pin beside a data pin."""
    if inst.getMaster().isBlock():
        return inst.findITerm(f"{pin.split('_')[0]}_CLK") if pin else None
    return next((iterm for iterm in inst.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK"), None)


def registers_around(net, forward):
    """Registers, clock gates and SRAM ports that a net feeds through logic, or that feed it.

    Each comes as its name and clock pin. The scan, reset and clock pins of a
    register are not data, so the search stops there.
    """
    found = {}
    seen = set()
    pending = [net]
    while pending and len(seen) < 20000:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if forward != iterm.isInputSignal() or master.getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            if master.isBlock():
                if not pin.endswith("CLK"):
                    found[f"{inst.getName()}/{pin}"] = clock_pin(inst, pin)
            elif GATE_MASTER.match(master.getName()):
                if pin == "GATE":
                    found[inst.getName()] = inst.findITerm("CLK")
            elif master.isSequential():
                if not forward or pin == "D":
                    found[inst.getName()] = clock_pin(inst)
            else:
                for other in inst.getITerms():
                    onward = other.isOutputSignal() if forward else other.isInputSignal()
                    if onward and other.getNet() is not None:
                        pending.append(other.getNet())
    return found


# plant the fault
# The database is not written, so only this run sees the fault.
if arguments.broken:
    # lift dont_touch in memory, because a database whose placement kept the
    # spares from repair refuses to edit them
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
    clusters = spares_by_cluster()
    numbers = sorted(key for key in clusters if key is not None)
    if not numbers:
        sys.exit(tally.abort(f"no cluster to plant {arguments.broken} in"))
    target = numbers[(len(numbers) - 1) // 2]
    if arguments.broken == "cluster-missing":
        for inst in clusters[target]:
            odb.dbInst.destroy(inst)
        victim, action = f"cluster {target}", f"{len(clusters[target])} cells deleted"
    elif arguments.broken == "clock-open":
        flop = next((inst for inst in clusters[target] if inst.getMaster().isSequential()), None)
        leaves = [net for net in clock_leaves() if source_of(net)[1] is not None]
        if flop is None or not leaves:
            sys.exit(tally.abort(f"no spare flop in cluster {target} or no clock leaf to plant {arguments.broken}"))
        x, y = centre(flop)
        leaf = min(leaves, key=lambda net: abs(source_of(net)[1][0] - x) + abs(source_of(net)[1][1] - y))
        port, _, pins, _ = trace(leaf)
        if port is None or not pins:
            sys.exit(tally.abort(f"no stage above leaf {leaf.getName()} to plant {arguments.broken} on"))
        pins[-1].disconnect()
        victim = f"input {plain(pins[-1].getInst().getName())}/{pins[-1].getMTerm().getName()}"
        action = f"disconnected, next to port {port} above leaf {leaf.getName()}, the nearest to cluster {target}"
    elif arguments.broken in ("input-open", "output-loaded"):
        name = next(name for name in (f"spare_{target}_{kind}_{index}" for kind, _, count, ties in kinds if ties
                                      for index in range(count)) if name not in taken)
        inst = block.findInst(name)
        wanted = (lambda iterm: iterm.isInputSignal()) if arguments.broken == "input-open" else (
            lambda iterm: iterm.isOutputSignal())
        iterm = next((iterm for iterm in inst.getITerms() if wanted(iterm)), None) if inst else None
        if iterm is None:
            sys.exit(tally.abort(f"no pin of {name} to plant {arguments.broken} on"))
        if arguments.broken == "input-open":
            iterm.disconnect()
            victim, action = f"input {pin_name(iterm)}", "disconnected"
        else:
            x, y = centre(inst)
            loads = [load for other in block.getInsts() if is_logic(other)
                     for load in other.getITerms() if load.isInputSignal() and load.getNet() is not None
                     and load.getNet().getSigType() == "SIGNAL"]
            load = min(loads, key=lambda load: abs(centre(load.getInst())[0] - x) + abs(centre(load.getInst())[1] - y))
            net = odb.dbNet.create(block, "spare_broken_x")
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(net)
            load.disconnect()
            load.connect(net)
            victim, action = f"output {pin_name(iterm)}", f"drives {pin_name(load)} on a new net spare_broken_x"

    # faults of the change
    # These start from the first taken spare, so the change must take one.
    else:
        first = next((name for name in sorted(taken) if block.findInst(name) is not None), None)
        if first is None:
            sys.exit(tally.abort(f"the change takes no spare that is in the database, so {arguments.broken} "
                                 "has nowhere to go"))
        inst = block.findInst(first)
        entry = taken[first]
        number = cluster_of(inst)
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        if arguments.broken == "taken-input-tied":
            if not entry["inputs"]:
                sys.exit(tally.abort(f"{first} has no listed input to plant {arguments.broken} on"))
            pin = next(iter(entry["inputs"]))
            level = next(ties for kind, _, _, ties in kinds if kind == entry["kind"])[pin]
            suffix = "hi" if level else "lo"
            tie_nets = [net for net in block.getNets() if re.fullmatch(rf"spare_{number}_{suffix}_\d+", net.getName())]
            if not tie_nets:
                sys.exit(tally.abort(f"cluster {number} has no {suffix} tie net to plant {arguments.broken} on"))
            net = min(tie_nets, key=lambda net: (len(net.getITerms()), net.getName()))
            iterm = inst.findITerm(pin)
            iterm.disconnect()
            iterm.connect(net)
            victim, action = f"input {pin_name(iterm)}", f"put back on tie net {net.getName()}"
        elif arguments.broken == "taken-output-unloaded":
            if output is None or output.getNet() is None:
                sys.exit(tally.abort(f"{first} drives no net to plant {arguments.broken} on"))
            returned = []
            for load in [load for load in output.getNet().getITerms() if load.isInputSignal()]:
                move = next((move for move in moves if move["cell"] == load.getInst().getName()
                             and move["pin"] == load.getMTerm().getName()), None)
                load.disconnect()
                if move and block.findNet(move["from"]) is not None:
                    load.connect(block.findNet(move["from"]))
                returned.append(pin_name(load))
            victim = f"output {pin_name(output)}"
            action = f"{len(returned)} loads taken off {output.getNet().getName()} ({', '.join(returned[:5])})"
        elif arguments.broken == "unlisted-input-moved":
            if output is None or output.getNet() is None:
                sys.exit(tally.abort(f"{first} drives no net to plant {arguments.broken} on"))
            name = next((name for name in (f"spare_{number}_{kind}_{index}" for kind, _, count, ties in kinds if ties
                                           for index in range(count)) if name not in taken), None)
            other = block.findInst(name) if name else None
            iterm = next((iterm for iterm in other.getITerms() if iterm.isInputSignal()), None) if other else None
            if iterm is None:
                sys.exit(tally.abort(f"cluster {number} has no untaken spare input to plant {arguments.broken} on"))
            iterm.disconnect()
            iterm.connect(output.getNet())
            victim, action = f"input {pin_name(iterm)}", f"moved onto {output.getNet().getName()}, not in the change"
        else:
            # Take the cluster's flop onto the nearest leaf of another clock
            # source than the register beside it, which both feeds the flop
            # and reads it.
            kind = next(kind for kind, master, _, _ in kinds
                        if database.findMaster(master) is not None and database.findMaster(master).isSequential())
            name = f"spare_{number}_{kind}_0"
            flop = block.findInst(name)
            if flop is None or name in taken:
                sys.exit(tally.abort(f"no untaken {name} to plant {arguments.broken} on"))
            x, y = centre(flop)
            registers = []
            for other in block.getInsts():
                master = other.getMaster()
                if (not master.isSequential() or GATE_MASTER.match(master.getName())
                        or other.getName().startswith("spare_")):
                    continue
                clock = clock_pin(other)
                data, result = other.findITerm("D"), other.findITerm("Q")
                if clock is None or clock.getNet() is None or data is None or data.getNet() is None or result is None \
                        or result.getNet() is None:
                    continue
                registers.append((abs(centre(other)[0] - x) + abs(centre(other)[1] - y), other.getName(), other))
            register = None
            for _, _, other in sorted(registers, key=lambda item: item[:2]):
                source = clock_source(clock_pin(other).getNet())
                if source[0] in CLOCKS:
                    register = other
                    break
            leaves = [(net, source_of(net)[1]) for net in clock_leaves()]
            leaves = [(abs(position[0] - x) + abs(position[1] - y), net.getName(), net) for net, position in leaves
                      if position is not None]
            leaf = next((net for _, _, net in sorted(leaves, key=lambda item: item[:2])
                         if clock_source(net)[0] in CLOCKS and clock_source(net) != source), None)
            if register is None or leaf is None:
                sys.exit(tally.abort(f"no register or no leaf of another clock source near {name}"))
            data = register.findITerm("D")
            old = data.getNet()
            feed = register.findITerm("Q").getNet()
            new = odb.dbNet.create(block, "spare_broken_q")
            for pin, net in (("CLK", leaf), ("D", feed)):
                flop.findITerm(pin).disconnect()
                flop.findITerm(pin).connect(net)
            result = next(iterm for iterm in flop.getITerms() if iterm.isOutputSignal())
            if result.getNet() is not None:
                result.disconnect()
            result.connect(new)
            data.disconnect()
            data.connect(new)
            taken[name] = {"kind": kind, "use": "logic", "inputs": {"CLK": leaf.getName(), "D": feed.getName()},
                           "output": new.getName()}
            moves.append({"cell": register.getName(), "pin": "D", "from": old.getName(), "to": new.getName()})
            victim = f"flop {name}"
            action = (f"CLK on leaf {leaf.getName()} ({describe(clock_source(leaf))}), D from and Q to "
                      f"{register.getName()} ({describe(source)})")
    print(f"spares: broken copy, {arguments.broken}, {victim}: {action}", flush=True)

# sort the cells named spare_*
clusters = spares_by_cluster()
strays = [inst.getName() for inst in clusters.pop(None, [])]
numbers = sorted(clusters)
print(f"spares: {len(numbers)} clusters, {sum(len(cells) for cells in clusters.values())} cells named spare_*",
      flush=True)
if not numbers:
    sys.exit(tally.abort(f"no cluster in {arguments.db} (no cell named spare_<cluster>_<kind>_<number>)"))
tally.item(len(numbers) >= arguments.clusters, f"{len(numbers)} clusters, at least {arguments.clusters}")
expected = {kind: (master, count) for kind, master, count, _ in kinds}
ties_of = {kind: ties for kind, _, _, ties in kinds}
problems = [f"cluster {number} is missing: no cell named spare_{number}_*"
            for number in range(max(numbers[-1] + 1, arguments.clusters)) if number not in clusters]
problems += [f"{name} does not follow spare_<cluster>_<kind>_<number>" for name in sorted(strays)]
spares = {}
ties = {}
for number in numbers:
    found = {}
    for inst in clusters[number]:
        _, kind, index = SPARE_NAME.match(inst.getName()).groups()
        found.setdefault(kind, {})[int(index)] = inst
    for kind, (master, count) in expected.items():
        present = found.pop(kind, {})
        missing = [index for index in range(count) if index not in present]
        extra = [index for index in present if index >= count]
        wrong = [inst.getName() for inst in present.values() if inst.getMaster().getName() != master]
        if missing:
            problems.append(f"cluster {number} is incomplete: {kind} {missing} missing of {count}")
        if extra:
            problems.append(f"cluster {number} has {kind} {sorted(extra)} beyond its count of {count}")
        if wrong:
            problems.append(f"{', '.join(wrong)} not {master}")
        spares.update({inst.getName(): (number, kind, inst) for inst in present.values()})
    for kind, (master, _) in TIE_MASTERS.items():
        for inst in found.pop(kind, {}).values():
            if inst.getMaster().getName() != master:
                problems.append(f"{inst.getName()} is {inst.getMaster().getName()}, not {master}")
            ties[inst.getName()] = (number, kind, inst)
    for kind, others in sorted(found.items()):
        names = ", ".join(sorted(inst.getName() for inst in others.values()))
        problems.append(f"cluster {number} holds cells of no kind: {names}")
report(problems, "every cluster holds each kind at its count and master, and no other cell is named spare_*")

# check the json against the masters
# A kind whose master is an antenna cell is a diode, and its pin stays open.
problems = []
diodes = set()
for kind, master, _, levels in kinds:
    cell = database.findMaster(master)
    if cell is None:
        problems.append(f"no master {master} for kind {kind}")
        continue
    if cell.getType() == "CORE_ANTENNACELL":
        diodes.add(kind)
        continue
    inputs = sorted(term.getName() for term in cell.getMTerms()
                    if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND"))
    if sorted(levels) != inputs:
        problems.append(f"kind {kind} ties {sorted(levels)}, {master} has inputs {inputs}")
report(problems, "the definition gives a tie level for every input of every kind but the diode")

# check each tie's net
# A tie drives its own cluster's spare inputs and nothing else, but a change
# can take its constant for the pins that it lists, up to the fanout limit.
listed = {f"{cell}/{pin}": net for cell, entry in taken.items() for pin, net in entry["inputs"].items()}
listed.update({f"{move['cell']}/{move['pin']}": move["to"] for move in moves})
tied = {}
tie_loads = {}
problems = []
notes = []
for name, (number, kind, inst) in sorted(ties.items()):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    if net is None:
        notes.append(name)
        continue
    others = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != name]
    constants = [iterm for iterm in others if listed.get(pin_name(iterm)) == net.getName()]
    strangers = [pin_name(iterm) for iterm in others if iterm not in constants and (
                 not iterm.isInputSignal() or iterm.getInst().getName() not in spares
                 or spares[iterm.getInst().getName()][0] != number or spares[iterm.getInst().getName()][1] in diodes)]
    strangers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
    if strangers:
        problems.append(f"tie {name} net {net.getName()} also holds {', '.join(strangers[:5])}")
    if len(others) - len(constants) > tie_fanout:
        problems.append(f"tie {name} drives {len(others) - len(constants)} inputs, more than {tie_fanout}")
    if constants and len(others) > FANOUT_LIMIT:
        problems.append(f"tie {name} drives {len(others)} inputs with the change's constants, more than the fanout "
                        f"limit of {FANOUT_LIMIT}")
    for iterm in others:
        tied[pin_name(iterm)] = (name, TIE_MASTERS[kind][1], net, number)
    tie_loads[net.getName()] = (number, kind, name, len(others) - len(constants),
                                [pin_name(iterm) for iterm in constants])
text_ties = f"{len(ties)} tie cells, each driving only spare inputs of its own cluster, at most {tie_fanout}"
if arguments.change:
    text_ties += f", and {sum(len(entry[4]) for entry in tie_loads.values())} constants that the change takes"
report(problems, text_ties)
if notes:
    print(f"spares: note: {len(notes)} tie cells drive nothing ({', '.join(notes[:5])})", flush=True)

# count the tie loads that the change frees
# The clusters were tied in the order of the definition, so a cluster's
# first ties of each level are full and the last takes the rest.
if arguments.change:
    per_level = {level: sum(count * list(levels.values()).count(level) for kind, _, count, levels in kinds
                            if kind not in diodes) for level in (0, 1)}
    rows = []
    for net_name, (number, kind, name, loads, constants) in sorted(
            tie_loads.items(), key=lambda item: (item[1][0], item[0])):
        level = TIE_MASTERS[kind][1]
        index = int(name.rsplit("_", 1)[1])
        planned = max(0, min(tie_fanout, per_level[level] - index * tie_fanout))
        if loads != planned or constants:
            rows.append((net_name, str(level), str(planned), str(loads), str(planned - loads), str(len(constants)),
                         str(loads + len(constants))))
    freed = sum(int(row[4]) for row in rows)
    print(f"spares: {freed} tie loads freed by the change on {len(rows)} tie nets", flush=True)
    header = ("tie net", "level", "planned", "spare inputs", "freed", "constants", "loads")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    empty = sorted(net_name for net_name, entry in tie_loads.items() if entry[3] + len(entry[4]) == 0)
    if empty:
        print(f"spares: note: {len(empty)} tie nets left with no load ({', '.join(empty[:5])})", flush=True)

# check every spare input
problems = []
input_count = 0
for name, (number, kind, inst) in sorted(spares.items()):
    if kind in diodes:
        continue
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or (name in taken and iterm.getMTerm().getName() in taken[name]["inputs"]):
            continue
        input_count += 1
        pin = pin_name(iterm)
        level = ties_of[kind].get(iterm.getMTerm().getName())
        net = iterm.getNet()
        if net is None:
            problems.append(f"input {pin} is open")
        elif pin not in tied or tied[pin][3] != number:
            drivers = [pin_name(other) for other in net.getITerms() if other.isOutputSignal()]
            drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() != "OUTPUT"]
            problems.append(f"input {pin} is on net {net.getName()}, driven by {', '.join(drivers) or 'nothing'}, "
                            f"not by a tie of cluster {number}")
        elif tied[pin][1] != level:
            problems.append(f"input {pin} is tied to {tied[pin][1]} by {tied[pin][0]}, the definition asks for {level}")
text_inputs = f"{input_count} spare inputs, each on a tie of its own cluster at the level of the definition"
if arguments.change:
    text_inputs += ", inputs that the change lists left out"
report(problems, text_inputs)

# check every spare output
problems = []
output_count = 0
for name, (number, kind, inst) in sorted(spares.items()):
    if name in taken:
        continue
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        output_count += 1
        net = iterm.getNet()
        if net is None:
            continue
        others = [pin_name(other) for other in net.getITerms() if other.getInst().getName() != name]
        others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
        if others:
            problems.append(f"output {pin_name(iterm)} is loaded: net {net.getName()} also holds "
                            f"{', '.join(others[:5])}")
report(problems, f"{output_count} spare outputs, none with a load or a second driver"
                 + (", taken spares left out" if arguments.change else ""))

# check the spare flops and diodes
problems = []
flops = [(name, inst) for name, (_, kind, inst) in sorted(spares.items())
         if inst.getMaster().isSequential() and name not in taken]
flop_pins = sorted({iterm.getMTerm().getName() for _, inst in flops for iterm in inst.getITerms()
                    if iterm.isInputSignal()})
for name, inst in flops:
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and (pin_name(iterm) not in tied or tied[pin_name(iterm)][1] != 0
                                      or tied[pin_name(iterm)][2].getSigType() == "CLOCK"):
            problems.append(f"flop {pin_name(iterm)} is not on a tielo net")
report(problems, f"{len(flops)} spare flops have {', '.join(flop_pins)} on tielo nets, "
                 "so none is on a clock tree or in a scan chain")
problems = [f"diode {pin_name(iterm)} is on net {iterm.getNet().getName()}"
            for name, (_, kind, inst) in sorted(spares.items()) if kind in diodes and name not in taken
            for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
report(problems, f"{sum(1 for name, entry in spares.items() if entry[1] in diodes and name not in taken)} "
                 "spare diodes with their pin open")

# check the taken spares
if arguments.change:
    problems = []
    for cell, entry in sorted(taken.items()):
        if cell not in spares:
            problems.append(f"taken spare {cell} is not in the database as a spare of the definition")
            continue
        number, kind, inst = spares[cell]
        master = inst.getMaster().getName()
        inputs = {iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal()}
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if entry["kind"] != kind:
            problems.append(f"taken spare {cell} is a {kind}, the change says {entry['kind']}")
        if entry["use"] not in USES:
            problems.append(f"taken spare {cell} is taken for {entry['use']}, neither {' nor '.join(USES)}")
        elif entry["use"] == "hold" and not HOLD_MASTER.match(master):
            problems.append(f"taken spare {cell} ({master}) is taken for hold but is no buffer or delay cell")
        unknown = sorted(set(entry["inputs"]) - inputs)
        if unknown:
            problems.append(f"taken spare {cell} ({master}) has no input {', '.join(unknown)}")
        if bool(outputs) != bool(entry["output"]):
            problems.append(f"taken spare {cell} ({master}) has {len(outputs)} outputs, the change gives "
                            f"{'net ' + str(entry['output']) if entry['output'] else 'no output net'}")
    for move in moves:
        inst = block.findInst(move["cell"])
        iterm = inst.findITerm(move["pin"]) if inst else None
        if iterm is None or not iterm.isInputSignal():
            problems.append(f"moved load {move['cell']}/{move['pin']} is no input pin in the database")
    report(problems, f"the change's {len(taken)} taken spares are spares of their kind, taken for logic or for hold "
                     f"(buffers and delay cells only), with the pins it lists, and its {len(moves)} moved loads are "
                     "input pins")

    # report each taken spare
    for cell, entry in sorted(taken.items()):
        inst = block.findInst(cell)
        if inst is None:
            continue
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal() and pin in entry["inputs"]:
                pins.append(f"{pin} on {net.getName() if net else 'nothing'}")
            elif iterm.isOutputSignal() and net is not None:
                loads = [pin_name(other) for other in net.getITerms() if other.isInputSignal()]
                pins.append(f"{pin} drives {net.getName()}, loads {', '.join(loads[:3]) or 'none'}"
                            + (f" and {len(loads) - 3} more" if len(loads) > 3 else ""))
        print(f"spares: taken {cell} ({entry['kind']}, {entry['use']}): {', '.join(pins)}", flush=True)

    # check the listed inputs
    problems = []
    count = 0
    for cell, entry in sorted(taken.items()):
        inst = block.findInst(cell)
        for pin, wanted in entry["inputs"].items():
            iterm = inst.findITerm(pin) if inst else None
            if iterm is None:
                continue
            count += 1
            net = iterm.getNet()
            if net is None:
                problems.append(f"input {cell}/{pin} is open, the change lists {wanted}")
            elif net.getName() != wanted:
                where = "tie net" if f"{cell}/{pin}" in tied else "net"
                problems.append(f"input {cell}/{pin} is on {where} {net.getName()}, the change lists {wanted}")
    report(problems, f"{count} inputs of taken spares on the nets that the change lists, off their ties")

    # check the outputs of the taken spares
    problems = []
    count = 0
    load_count = 0
    for cell, entry in sorted(taken.items()):
        inst = block.findInst(cell)
        iterm = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None) if inst else None
        if iterm is None or not entry["output"]:
            continue
        count += 1
        net = iterm.getNet()
        if net is None:
            problems.append(f"output {pin_name(iterm)} is open, the change lists {entry['output']}")
            continue
        if net.getName() != entry["output"]:
            problems.append(f"output {pin_name(iterm)} drives {net.getName()}, the change lists {entry['output']}")
            continue
        drivers = [pin_name(other) for other in net.getITerms() if other.isOutputSignal() and other.getInst() != inst]
        drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() != "OUTPUT"]
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        load_count += len(loads)
        if drivers:
            problems.append(f"output {pin_name(iterm)} shares {net.getName()} with {', '.join(drivers[:5])}")
        if not loads:
            problems.append(f"output {pin_name(iterm)} drives {net.getName()}, which has no load")
    report(problems, f"{count} outputs of taken spares drive the nets that the change lists, alone, "
                     f"with {load_count} loads")

    # check the moved loads
    problems = []
    for move in moves:
        inst = block.findInst(move["cell"])
        iterm = inst.findITerm(move["pin"]) if inst else None
        if iterm is None:
            continue
        net = iterm.getNet()
        if net is None or net.getName() != move["to"]:
            problems.append(f"moved load {move['cell']}/{move['pin']} is on {net.getName() if net else 'no net'}, "
                            f"the change moves it from {move['from']} to {move['to']}")
    report(problems, f"{len(moves)} moved loads on the nets that the change gives")

    # compare each taken flop's clock with its registers'
    # A flop must be clocked under the same clock gate, or on the same
    # ungated branch, as the registers that feed it and read it, because a
    # leaf of the right domain can still sit behind a gate that is mostly shut.
    sources = {}
    taken_flops = [cell for cell in sorted(taken) if block.findInst(cell) is not None
                   and block.findInst(cell).getMaster().isSequential()]
    if not taken_flops:
        print("spares: the change takes no spare flop, so no clock is compared", flush=True)
    for cell in taken_flops:
        inst = block.findInst(cell)
        clock = clock_pin(inst)
        if clock is None or clock.getNet() is None:
            tally.item(False, f"flop {cell} has its clock pin open")
            continue
        source = clock_source(clock.getNet())
        neighbours = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is None:
                continue
            if iterm.isOutputSignal():
                neighbours.update(registers_around(iterm.getNet(), True))
            elif iterm.getMTerm().getName() == "D":
                neighbours.update(registers_around(iterm.getNet(), False))
        neighbours.pop(cell, None)
        others = []
        for name, pin in sorted(neighbours.items()):
            net = pin.getNet() if pin is not None else None
            if net is None:
                others.append(f"{name} (clock pin open)")
                continue
            if net.getName() not in sources:
                sources[net.getName()] = clock_source(net)
            if sources[net.getName()] != source:
                others.append(f"{name} ({describe(sources[net.getName()])})")
        if source[0] is None:
            tally.item(False, f"flop {cell} has a clock that reaches no clock port: {source[1]}")
        elif others:
            tally.item(False, f"flop {cell} is clocked from {describe(source)}, but {len(others)} of the "
                              f"{len(neighbours)} registers that feed it or read it are not: {', '.join(others[:4])}")
        else:
            tally.item(True, f"flop {cell} is clocked from {describe(source)}, as are the {len(neighbours)} registers "
                             "that feed it or read it")

# check the placement
problems = []
for name, (_, _, inst) in sorted({**spares, **ties}.items()):
    status = inst.getPlacementStatus()
    box = inst.getBBox()
    if status != "PLACED":
        problems.append(f"{name} is {status}, not PLACED")
    elif (box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax()
          or box.yMax() > core.yMax()):
        problems.append(f"{name} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) um lies outside the core")
report(problems, f"{len(spares) + len(ties)} spare and tie cells PLACED inside the core")

# measure the distance from every logic cell to each kind
logic = [inst for inst in block.getInsts() if is_logic(inst)]
left = {name: entry for name, entry in spares.items() if name not in taken}
print(f"spares: measuring {len(logic)} logic cells against {len(left)} spares, limit {arguments.distance:g} um",
      flush=True)
if not logic:
    sys.exit(tally.abort("no logic cell in the database"))
cells = numpy.array([centre(inst) for inst in logic]) / dbu
for kind in kind_names:
    members = sorted(name for name, entry in left.items() if entry[1] == kind)
    if not members:
        tally.item(False, f"{kind}: no spare of this kind in the database")
        continue
    points = numpy.array([centre(spares[name][2]) for name in members]) / dbu
    nearest = numpy.full(len(logic), numpy.inf)
    which = numpy.zeros(len(logic), dtype=int)
    for index, (x, y) in enumerate(points):
        distance = numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)
        closer = distance < nearest
        nearest[closer] = distance[closer]
        which[closer] = index
    worst = int(numpy.argmax(nearest))
    over = int(numpy.count_nonzero(nearest > arguments.distance))
    text = (f"{kind}: worst {logic[worst].getName()}, {nearest[worst]:.1f} um from {members[which[worst]]} "
            f"(limit {arguments.distance:g} um)")
    tally.item(over == 0, text + (f", {over} cells over the limit" if over else ""))

# summarize
cell_area = sum(area_of(inst.getMaster()) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not is_physical(inst.getMaster()))
spare_area = sum(area_of(entry[2].getMaster()) for entry in spares.values())
tie_area = sum(area_of(entry[2].getMaster()) for entry in ties.values())
print("spares: summary", flush=True)
print(f"  {'item':30} {'count':>6} {'area_um2':>10}")
print(f"  {'clusters':30} {len(numbers):6d}")
rows = [(f"{kind} ({master})", [entry[2] for entry in spares.values() if entry[1] == kind])
        for kind, master, _, _ in kinds]
rows += [(kind, [entry[2] for entry in ties.values() if entry[1] == kind]) for kind in TIE_MASTERS]
for label, members in rows:
    print(f"  {label:30} {len(members):6d} {sum(area_of(inst.getMaster()) for inst in members):10.1f}")
print(f"  {'spare cells':30} {len(spares):6d} {spare_area:10.1f}")
print(f"  {'tie cells':30} {len(ties):6d} {tie_area:10.1f}")
print(f"  spares and ties take {spare_area + tie_area:.1f} um2, {100 * (spare_area + tie_area) / cell_area:.3f}% of "
      f"{cell_area:.1f} um2 standard-cell area (fill left out)", flush=True)

# print the spares left
if arguments.change:
    print("spares: spares left of each kind per cluster", flush=True)
    header = ["cluster"] + kind_names + ["all"]
    rows = []
    for number in numbers:
        counts = [sum(1 for entry in left.values() if entry[0] == number and entry[1] == kind) for kind in kind_names]
        rows.append([str(number)] + [str(count) for count in counts] + [str(sum(counts))])
    counts = [sum(1 for entry in left.values() if entry[1] == kind) for kind in kind_names]
    rows.append(["total"] + [str(count) for count in counts] + [str(sum(counts))])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(value.rjust(width) for value, width in zip(row, widths)), flush=True)
    print(f"spares: {len(left)} of {len(spares)} spares left, {len(spares) - len(left)} taken", flush=True)

# trace every clock leaf to its port
leaves = clock_leaves()
print(f"spares: tracing {len(leaves)} clock leaves to their ports", flush=True)
stopped = {}
leaves_of = {clock: [] for clock in CLOCKS}
scan_only = []
for net in leaves:
    port, gates, _, problem = trace(net)
    name, position = source_of(net)
    if problem:
        stopped.setdefault(problem, []).append(net.getName())
    elif port == SCAN_CLOCK:
        scan_only.append(net.getName())
    else:
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        leaves_of[port].append((name, numpy.array(position) / dbu, loads, "+".join(gates) or "ungated"))
problems = [f"{problem}, so {len(nets)} leaves reach no clock port ({', '.join(nets[:3])})"
            for problem, nets in sorted(stopped.items())]
report(problems, f"{len(leaves)} clock leaves traced to a clock port: "
                 + ", ".join(f"{clock} {len(leaves_of[clock])}" for clock in CLOCKS)
                 + (f", {SCAN_CLOCK} alone {len(scan_only)}" if scan_only else ""))

# find the nearest leaf of each clock to each spare flop
# A leaf with room takes one more flop under the leaf rule and still keeps a
# load free for a diode.
problems = []
rows = []
with_room = {clock: 0 for clock in CLOCKS}
for number in numbers:
    flop = next((inst for name, inst in flops if spares[name][0] == number), None)
    if flop is None and any(spares[name][0] == number and spares[name][2].getMaster().isSequential()
                            for name in taken if name in spares):
        rows.append([str(number), "taken", "-"] + ["-"] * 4 * len(CLOCKS))
        continue
    if flop is None:
        problems.append(f"cluster {number} has no spare flop to measure from")
        rows.append([str(number), "-", "-"] + ["-"] * 4 * len(CLOCKS))
        continue
    x, y = numpy.array(centre(flop)) / dbu
    row = [str(number), f"{x:.1f}", f"{y:.1f}"]
    for clock in CLOCKS:
        candidates = leaves_of[clock]
        if not candidates:
            problems.append(f"cluster {number} has no {clock} leaf")
            row += ["-"] * 4
            continue
        points = numpy.array([position for _, position, _, _ in candidates])
        distance = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
        loads = numpy.array([count for _, _, count, _ in candidates])
        name, _, count, gate = candidates[int(numpy.argmin(distance))]
        row += [name, f"{distance.min():.1f}", str(count), gate]
        if numpy.any((distance <= LEAF_REACH) & (loads < LEAF_LOADS)):
            with_room[clock] += 1
    rows.append(row)

# print the leaf table
print("spares: nearest leaf of each functional clock to the spare flop of each cluster (distances in um)")
header = ["cluster", "flop_x", "flop_y"]
for clock in CLOCKS:
    header += [f"{clock} leaf", "um", "loads", "gate"]
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
text_columns = {3 + 4 * index + offset for index in range(len(CLOCKS)) for offset in (0, 3)}
for row in [header] + rows:
    cells = [value.ljust(width) if column in text_columns else value.rjust(width)
             for column, (value, width) in enumerate(zip(row, widths))]
    print("  " + "  ".join(cells).rstrip())
for clock in CLOCKS:
    print(f"  {clock}: {with_room[clock]} of {len(rows)} clusters have a leaf with at most {LEAF_LOADS - 1} loads "
          f"within {LEAF_REACH:g} um")
report(problems, f"every cluster has a leaf of {', '.join(CLOCKS)}")
sys.exit(tally.finish())
