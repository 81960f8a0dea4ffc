#!/usr/bin/env python3
# Clock gate and clock edge check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Tally

FAULTS = ("inverted-clock", "nested-gate", "full-tree", "adc-gate")
CLOCKS = ("clk_core", "hclk", "clk_adc")
SCAN_CLOCK = "clk_scan"
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_MUX = re.compile(r"^u_clkmux_\w+\.u_cell$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
BROKEN_INVERTER = "sg13g2_inv_1"
LISTED = 10
DEPTH = 64

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database after the clock tree stage, 8_cts.odb or 12_final.odb")
parser.add_argument("--cluster-size", type=int, required=True, help="loads a clock leaf may drive, CTS_CLUSTER_SIZE")
parser.add_argument("--broken", choices=FAULTS, help="plant this fault in memory, which must fail its rule")
arguments = parser.parse_args()
if arguments.cluster_size < 2:
    parser.error("--cluster-size must be 2 or more")


class GateTally(Tally):
    """Tally that closes on PASS or FAIL."""

    def finish(self):
        status = super().finish()
        print(f"{self.name}: {'FAIL' if status else 'PASS'}", flush=True)
        return status


tally = GateTally("clock_gates")


def report(rule, problems, passed, failed):
    """One pass line for the rule, or a FAIL line for each problem and a closing one."""
    if not problems:
        tally.item(True, f"{rule}: {passed}")
        return
    for problem in problems[:LISTED]:
        tally.item(False, f"{rule}: {problem}")
    if len(problems) > LISTED:
        tally.item(False, f"{rule}: and {len(problems) - LISTED} more")
    tally.item(False, f"{rule}: {failed}")


# read the database
if not os.path.exists(arguments.db):
    sys.exit(tally.abort(f"no database {arguments.db}"))
try:
    import odb
except ImportError as error:
    sys.exit(tally.abort(f"run this script under openroad -python ({error})"))
print(f"clock_gates: reading {arguments.db}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(tally.abort(f"{arguments.db} holds no design"))
block = database.getChip().getBlock()


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def plain(name):
    return name.replace("\\", "")


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def is_gate(inst):
    return GATE_MASTER.match(inst.getMaster().getName()) is not None


def is_clock_sink(iterm):
    """Clock pin of a flop, latch or SRAM port."""
    master = iterm.getInst().getMaster()
    if not iterm.isInputSignal() or iterm.getMTerm().getSigType() != "CLOCK":
        return False
    return master.isBlock() or (master.isSequential() and not GATE_MASTER.match(master.getName()))


def is_tied(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName() in TIE_MASTERS
               for iterm in net.getITerms())


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def gates_in_block():
    return sorted((inst for inst in block.getInsts() if is_gate(inst)), key=lambda inst: plain(inst.getName()))


traced = {}


def trace(net, depth=0):
    """Path from a clock net up to its port.

    Returns the functional port, the inverters up to it, the clock gates on
    the way (nearest first), the clk_scan port and inverters behind a clock
    mux (or None when no mux is passed), and the reason the trace stopped.
    A clock mux passes A0 in functional mode and A1, clk_scan, in shift.
    """
    name = net.getName()
    if name in traced:
        return traced[name]
    if depth > DEPTH:
        return None, 0, (), None, 0, f"more than {DEPTH} stages above net {plain(name)}"
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if ports:
        found = (ports[0], 0, (), None, 0, None)
        if ports[0] not in CLOCKS + (SCAN_CLOCK,):
            found = (None, 0, (), None, 0, f"net {plain(name)} comes from port {ports[0]}, not a clock port")
        traced[name] = found
        return found
    source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if source is None:
        found = (None, 0, (), None, 0, f"net {plain(name)} has no driver")
        traced[name] = found
        return found
    inst = source.getInst()
    master = inst.getMaster().getName()

    # step over one stage
    if CLOCK_MUX.match(plain(inst.getName())):
        inputs = {pin: inst.findITerm(pin) for pin in ("A0", "A1")}
        if any(iterm is None or iterm.getNet() is None for iterm in inputs.values()):
            found = (None, 0, (), None, 0, f"an input of clock mux {plain(inst.getName())} is open")
        else:
            port, inverters, gates, _, _, problem = trace(inputs["A0"].getNet(), depth + 1)
            scan_port, scan_inverters, scan_gates, _, _, scan_problem = trace(inputs["A1"].getNet(), depth + 1)
            problem = problem or scan_problem
            if problem is None and (port not in CLOCKS or scan_port != SCAN_CLOCK or scan_gates):
                problem = (f"clock mux {plain(inst.getName())} takes {port} and {scan_port}, not a functional "
                           f"clock and {SCAN_CLOCK}")
            found = (port, inverters, gates, scan_port, scan_inverters, problem)
        traced[name] = found
        return found
    if GATE_MASTER.match(master):
        pin, step, gate = "CLK", 0, (plain(inst.getName()),)
    elif BUFFER_MASTER.match(master):
        pin, step, gate = "A", 0, ()
    elif INVERTER_MASTER.match(master):
        pin, step, gate = "A", 1, ()
    else:
        found = (None, 0, (), None, 0, f"net {plain(name)} is driven by {plain(inst.getName())} ({master}), "
                                       "not a buffer, inverter, clock gate or clock mux")
        traced[name] = found
        return found
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        found = (None, 0, (), None, 0, f"input {plain(inst.getName())}/{pin} is open")
    else:
        port, inverters, gates, scan_port, scan_inverters, problem = trace(iterm.getNet(), depth + 1)
        found = (port, inverters + step, gate + gates, scan_port, scan_inverters + step, problem)
    traced[name] = found
    return found


def tree_of(gate):
    """Nets of a gate's own tree, down through buffers and inverters to the next gate or register."""
    output = next((iterm for iterm in gate.getITerms() if iterm.isOutputSignal()), None)
    if output is None or output.getNet() is None:
        return []
    nets = []
    pending = [output.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        nets.append(net)
        for iterm in loads_of(net):
            master = iterm.getInst().getMaster().getName()
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                onward = next((other for other in iterm.getInst().getITerms() if other.isOutputSignal()), None)
                if onward is not None and onward.getNet() is not None:
                    pending.append(onward.getNet())
    return nets


def leaves_of(gate):
    """Nets of a gate's tree that drive a register or SRAM clock pin."""
    return [net for net in tree_of(gate) if any(is_clock_sink(iterm) for iterm in loads_of(net))]


def new_net(name):
    net = odb.dbNet.create(block, name)
    net.setSigType("CLOCK")
    return net


def move(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


# plant the fault
# The database is not written, so only this run sees the fault.
if arguments.broken:
    # lift dont_touch in memory, because a database whose placement kept the
    # spares from repair refuses to edit them
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
    gates = gates_in_block()
    if len(gates) < 2:
        sys.exit(tally.abort(f"{len(gates)} clock gates, too few to plant {arguments.broken}"))
    first = gates[0]
    first_leaves = sorted(leaves_of(first), key=lambda net: net.getName())
    if not first_leaves:
        sys.exit(tally.abort(f"clock gate {plain(first.getName())} drives no register to plant {arguments.broken}"))
    if arguments.broken == "inverted-clock":
        sink = min((iterm for iterm in loads_of(first_leaves[0]) if is_clock_sink(iterm)
                    and not iterm.getInst().getMaster().isBlock()), key=pin_name, default=None)
        inverter = database.findMaster(BROKEN_INVERTER)
        if sink is None or inverter is None:
            sys.exit(tally.abort(f"no flop on leaf {plain(first_leaves[0].getName())} or no master "
                                 f"{BROKEN_INVERTER} to plant {arguments.broken}"))
        old = sink.getNet()
        inst = odb.dbInst.create(block, inverter, "clock_gates_broken_inverter")
        net = new_net("clock_gates_broken_x")
        move(sink, net)
        move(inst.findITerm("A"), old)
        move(inst.findITerm("Y"), net)
        victim = f"flop {pin_name(sink)}"
        action = f"{BROKEN_INVERTER} clock_gates_broken_inverter put between it and leaf {plain(old.getName())}"
    elif arguments.broken == "nested-gate":
        # The receiving tree is the one with the most leaves, and its fullest
        # leaf takes the clock pin, so that tree keeps its free load.
        other = max(gates[1:], key=lambda gate: (len(leaves_of(gate)), plain(gate.getName())))
        leaf = max(leaves_of(other), key=lambda net: (len(loads_of(net)), net.getName()), default=None)
        if leaf is None:
            sys.exit(tally.abort(f"clock gate {plain(other.getName())} has no leaf to plant {arguments.broken}"))
        clock = first.findITerm("CLK")
        old = clock.getNet()
        move(clock, leaf)
        victim = f"clock gate {plain(first.getName())}"
        action = (f"CLK moved from {plain(old.getName()) if old else 'nothing'} to leaf {plain(leaf.getName())} "
                  f"of clock gate {plain(other.getName())}")
    elif arguments.broken == "full-tree":
        diode = next((master for library in database.getLibs() for master in library.getMasters()
                      if master.getType() == "CORE_ANTENNACELL"), None)
        if diode is None:
            sys.exit(tally.abort(f"no antenna cell master to plant {arguments.broken}"))
        added = 0
        for net in first_leaves:
            for _ in range(arguments.cluster_size - len(loads_of(net))):
                inst = odb.dbInst.create(block, diode, f"clock_gates_broken_diode_{added}")
                move(next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()), net)
                added += 1
        victim = f"clock gate {plain(first.getName())}"
        action = (f"{added} {diode.getName()} added so that each of its {len(first_leaves)} leaves has "
                  f"{arguments.cluster_size} loads")
    else:
        adc_leaves = []
        for net in block.getNets():
            if net.getSigType() != "CLOCK" or not any(is_clock_sink(iterm) for iterm in loads_of(net)):
                continue
            port, _, gates_above, _, _, problem = trace(net)
            if problem is None and port == "clk_adc" and not gates_above:
                adc_leaves.append(net)
        traced.clear()
        leaf = min(adc_leaves, key=lambda net: (len(loads_of(net)), net.getName()), default=None)
        if leaf is None:
            sys.exit(tally.abort(f"no clk_adc leaf to plant {arguments.broken}"))
        clock = first.findITerm("CLK")
        old = clock.getNet()
        move(clock, leaf)
        victim = f"clock gate {plain(first.getName())}"
        action = (f"CLK moved from {plain(old.getName()) if old else 'nothing'} to clk_adc leaf "
                  f"{plain(leaf.getName())}")
    print(f"clock_gates: broken copy, {arguments.broken}, {victim}: {action}", flush=True)

# find the clock pins and gates
sinks = []
tied = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if not is_clock_sink(iterm):
            continue
        if iterm.getNet() is not None and is_tied(iterm.getNet()):
            tied.append(iterm)
        else:
            sinks.append(iterm)
sinks.sort(key=pin_name)
gates = gates_in_block()
macro_pins = sum(1 for iterm in sinks if iterm.getInst().getMaster().isBlock())
print(f"clock_gates: {len(sinks)} register clock pins ({len(sinks) - macro_pins} flops and latches, "
      f"{macro_pins} SRAM ports), {len(tied)} on tie cells, {len(gates)} clock gates", flush=True)
if not sinks or not gates:
    sys.exit(tally.abort(f"nothing to check: {len(sinks)} register clock pins and {len(gates)} clock gates"))

# check the edge at every register clock pin
# Buffers, clock gates and the clock mux do not invert, so the inverters on
# the path back to the port must be even, in both modes.
problems = []
gated = 0
unmuxed = 0
by_clock = {clock: 0 for clock in CLOCKS + (SCAN_CLOCK,)}
for iterm in sinks:
    if iterm.getNet() is None:
        problems.append(f"{pin_name(iterm)} is open")
        continue
    port, inverters, gates_above, scan_port, scan_inverters, problem = trace(iterm.getNet())
    if problem:
        problems.append(f"{pin_name(iterm)}: {problem}")
        continue
    by_clock[port] += 1
    gated += bool(gates_above)
    unmuxed += scan_port is None
    through = f" through {'+'.join(gates_above)}" if gates_above else ""
    if inverters % 2:
        problems.append(f"{pin_name(iterm)} sees the falling edge of {port}, behind "
                        f"{counted(inverters, 'inverter')}{through}")
    elif scan_port is not None and scan_inverters % 2:
        problems.append(f"{pin_name(iterm)} sees the falling edge of {scan_port}, behind "
                        f"{counted(scan_inverters, 'inverter')}{through}")
counts = ", ".join(f"{by_clock[clock]} on {clock}" for clock in by_clock if by_clock[clock])
report("edge", problems,
       f"{len(sinks)} register clock pins ({counts}) on the rising edge of their clock and of {SCAN_CLOCK}, "
       f"{gated} of them behind a clock gate, {unmuxed} without a clock mux, {len(tied)} tied clock pins left out",
       f"{len(problems)} of {len(sinks)} register clock pins not on the rising edge of their clock")

# check that no gate is clocked from a gated tree
problems = []
roots = {}
for gate in gates:
    clock = gate.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        problems.append(f"clock gate {plain(gate.getName())} has its CLK open")
        continue
    port, _, gates_above, _, _, problem = trace(clock.getNet())
    if problem:
        problems.append(f"clock gate {plain(gate.getName())}: {problem}")
        continue
    roots[gate.getName()] = port
    if gates_above:
        problems.append(f"clock gate {plain(gate.getName())} is clocked from net {plain(clock.getNet().getName())} "
                        f"in the tree of {'+'.join(gates_above)}")
report("nesting", problems, f"{len(gates)} clock gates, none clocked from a gated tree",
       f"{len(problems)} of {len(gates)} clock gates clocked from a gated tree or not traced")

# check that clk_adc has no gate
problems = [f"clock gate {plain(gate.getName())} is on the clk_adc tree" for gate in gates
            if roots.get(gate.getName()) == "clk_adc"]
domains = ", ".join(f"{sum(1 for port in roots.values() if port == clock)} on {clock}" for clock in CLOCKS[:2])
report("clk_adc", problems, f"{len(roots)} traced clock gates, none on the clk_adc tree ({domains})",
       f"{counted(len(problems), 'clock gate')} on the clk_adc tree")

# check a free load under every gate
# A load is any input pin on the leaf net, so an antenna diode counts.
problems = []
leaf_count = 0
full_count = 0
tightest = None
for gate in gates:
    leaves = leaves_of(gate)
    if not leaves:
        problems.append(f"clock gate {plain(gate.getName())} drives no register")
        continue
    sizes = [len(loads_of(net)) for net in leaves]
    leaf_count += len(leaves)
    full_count += sum(1 for size in sizes if size >= arguments.cluster_size)
    free = sum(1 for size in sizes if size < arguments.cluster_size)
    if not free:
        spread = f"{min(sizes)}" if min(sizes) == max(sizes) else f"{min(sizes)} to {max(sizes)}"
        leaf_text = "its leaf has" if len(leaves) == 1 else f"each of its {len(leaves)} leaves has"
        problems.append(f"clock gate {plain(gate.getName())}: {leaf_text} {spread} loads, none fewer than "
                        f"{arguments.cluster_size}")
    elif tightest is None or free < tightest[0]:
        tightest = (free, len(leaves), plain(gate.getName()))
text = (f"{len(gates)} gated trees, each with a leaf of fewer than {arguments.cluster_size} loads "
        f"({leaf_count} leaves, {full_count} of them full")
if tightest:
    text += f", fewest with room {tightest[0]} of {tightest[1]} under {tightest[2]}"
report("room", problems, text + ")",
       f"{len(problems)} of {len(gates)} gated trees without a leaf of fewer than {arguments.cluster_size} loads")

sys.exit(tally.finish())
