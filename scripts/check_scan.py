#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (CELL_LIBERTY, ROOT, SRAM_LIBERTY, SRAM_MACROS, Tally, icarus_cell_models,
                          missing_files, need_tools, run, sram_models)
from liberty_cells import read_liberty

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="stitched netlist written by write_verilog")
parser.add_argument("--chains", required=True,
                    help="chain list: chain position instance tree, then sync1 or sync2 on synchronizer stages")
parser.add_argument("--max-flops", type=int, required=True, help="longest chain allowed")
parser.add_argument("--top", default="mdm_top")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan"))
parser.add_argument("--broken", action="store_true",
                    help="cut the link into one first synchronizer stage in a copy of the netlist")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

tally = Tally("scan")
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
if not need_tools(tally, "yosys", "iverilog", "vvp"):
    sys.exit(tally.finish())
sram_libs = [os.path.join(SRAM_LIBERTY, f"{macro}_typ_1p20V_25C.lib") for macro in SRAM_MACROS]
if missing_files(tally, [arguments.netlist, arguments.chains, CELL_LIBERTY] + sram_libs):
    sys.exit(tally.finish())


def bare(name):
    """Drop the escapes of Verilog and database names, so both spellings match."""
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\\(.)", r"\1", name)


# read the chain list
chains = {}
tree_of = {}
position_of = {}
stage_of = {}
for number, line in enumerate(open(arguments.chains), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if (len(fields) not in (4, 5) or not fields[0].isdigit() or not fields[1].isdigit()
            or fields[4:] not in ([], ["sync1"], ["sync2"])):
        sys.exit(tally.abort(f"{arguments.chains}:{number}: cannot read '{line}'"))
    chain, position, instance, tree = int(fields[0]), int(fields[1]), fields[2], fields[3]
    chains.setdefault(chain, {})[position] = instance
    tree_of[instance] = tree
    position_of[instance] = (chain, int(fields[1]))
    if len(fields) == 5:
        stage_of[instance] = fields[4]
order = {}
for chain, positions in sorted(chains.items()):
    if sorted(positions) != list(range(len(positions))):
        tally.item(False, f"chain {chain}: positions are not 0 to {len(positions) - 1}")
    order[chain] = [positions[index] for index in sorted(positions)]
print(f"scan: {len(order)} chains, {sum(len(flops) for flops in order.values())} flops listed", flush=True)
if not order:
    sys.exit(tally.abort(f"{arguments.chains} lists no chains"))

# check the tree, length and tail of each chain
trees = {}
mixed = []
tails = []
for chain, flops_of_chain in order.items():
    counts = {}
    for name in flops_of_chain:
        counts[tree_of[name]] = counts.get(tree_of[name], 0) + 1
    trees[chain] = "+".join(sorted(counts))
    if len(counts) != 1:
        mixed.append(f"chain {chain} on " + ", ".join(f"{tree} {count}" for tree, count in sorted(counts.items())))
    if stage_of.get(flops_of_chain[-1]) == "sync1":
        tails.append(f"chain {chain} on {bare(flops_of_chain[-1])}")
tally.item(not mixed, "every chain stays on one tree" + (f" ({'; '.join(mixed)})" if mixed else ""))
longest = max(order, key=lambda key: len(order[key]))
tally.item(len(order[longest]) <= arguments.max_flops,
           f"the longest chain ({longest}) holds {len(order[longest])} flops, at most {arguments.max_flops}")
tally.item(not tails, "no chain ends on a first synchronizer stage" + (f" ({'; '.join(tails)})" if tails else ""))
stages = {kind: sorted(name for name, stage in stage_of.items() if stage == kind) for kind in ("sync1", "sync2")}
tally.item(bool(stages["sync1"]) and len(stages["sync1"]) == len(stages["sync2"]),
           f"{len(stages['sync1'])} first and {len(stages['sync2'])} second synchronizer stages listed")

# The broken copy feeds the scan input of one flop from its own output, so
# its chain must fail from there on. The flop is a first synchronizer stage
# where the list has one, so that the stage count must fail as well.
netlist = arguments.netlist
if arguments.broken:
    candidates = [(chain, position) for chain, flops_of_chain in order.items()
                  for position, name in enumerate(flops_of_chain) if stage_of.get(name) == "sync1"]
    chain, position = candidates[len(candidates) // 2] if candidates else (longest, len(order[longest]) // 2)
    victim = bare(order[chain][position])
    text = open(netlist).read()
    escaped = re.escape(victim)
    pattern = re.compile(r"(\s(?:\\%s |%s)\s*\((?:[^;]*?))\.SCD\(([^()]*)\)" % (escaped, escaped), re.S)
    match = pattern.search(text)
    output = re.search(r"\.Q\(([^()]*)\)", text[match.start():match.start() + 2000]) if match else None
    if not match or not output:
        sys.exit(tally.abort(f"could not find the scan input of {victim} to break"))
    text = text[:match.start(2)] + output.group(1) + text[match.end(2):]
    netlist = os.path.join(out, "broken_netlist.v")
    open(netlist, "w").write(text)
    print(f"scan: broken copy {netlist} (SCD of {victim}, chain {chain}, tied to its own Q)", flush=True)

# read the netlist
netlist_json = os.path.join(out, "netlist.json")
script = os.path.join(out, "read.ys")
with open(script, "w") as handle:
    for path in [CELL_LIBERTY] + sram_libs:
        handle.write(f"read_liberty -lib {path}\n")
    handle.write(f"read_verilog {netlist}\nhierarchy -top {arguments.top}\nwrite_json {netlist_json}\n")
status, lines = run(["yosys", "-q", "-l", os.path.join(out, "read.log"), script], os.path.join(out, "read.out"),
                    arguments.timeout, echo=r"ERROR")
if status != 0:
    sys.exit(tally.abort(f"yosys could not read {netlist} (exit {status})"))
module = json.load(open(netlist_json))["modules"][arguments.top]
kit = read_liberty(CELL_LIBERTY)
flops = {name for name, cell in module["cells"].items()
         if kit.get(cell["type"]) and kit[cell["type"]].flop and kit[cell["type"]].flop["kind"] == "ff"}

# leave out spare flops, whose clock pin is on a tie cell
tie_low_bits = {bit for cell in module["cells"].values() if cell["type"] == "sg13g2_tielo"
                for bit in cell["connections"].get("L_LO", [])}
spares = {name for name in flops if re.fullmatch(r"spare_\d+_flop_\d+", bare(name))
          and set(module["cells"][name]["connections"].get("CLK", [])) <= tie_low_bits
          and module["cells"][name]["connections"].get("CLK")}
flops -= spares
print(f"scan: {len(spares)} spare flops with a tied clock left out of the chains", flush=True)
latches = sorted(name for name, cell in module["cells"].items()
                 if kit.get(cell["type"]) and kit[cell["type"]].flop and kit[cell["type"]].flop["kind"] == "latch")
plain = sorted(name for name in flops if "SCD" not in module["cells"][name]["connections"])


# compare the list with the netlist
listed = [bare(name) for flops_of_chain in order.values() for name in flops_of_chain]
listed_set = set(listed)
netlist_flops = {bare(name) for name in flops}
missing = sorted(netlist_flops - listed_set)
unknown = sorted(listed_set - netlist_flops)
twice = sorted({name for name in listed if listed.count(name) > 1}) if len(listed) != len(listed_set) else []
tally.item(not missing, f"every flop of the netlist is on a chain ({len(netlist_flops)} flops"
           + (f", {len(missing)} not listed: {' '.join(missing[:5])})" if missing else ")"))
tally.item(not unknown, "every listed flop is in the netlist"
           + (f" ({len(unknown)} not: {' '.join(unknown[:5])})" if unknown else ""))
tally.item(not twice, "no flop is on two chains" + (f" ({' '.join(twice[:5])})" if twice else ""))
tally.item(not plain, "every flop has a scan input" + (f" ({len(plain)} without: {' '.join(plain[:5])})"
                                                      if plain else ""))
ports = module["ports"]
width_in = len(ports.get("scan_in", {"bits": []})["bits"])
width_out = len(ports.get("scan_out", {"bits": []})["bits"])
tally.item(width_in == len(order) and width_out == len(order) and sorted(order) == list(range(len(order))),
           f"{len(order)} chains for scan_in[{width_in - 1}:0] and scan_out[{width_out - 1}:0]")
if latches:
    print(f"scan: note: {len(latches)} latches are not on chains ({' '.join(latches[:3])})", flush=True)

# Build the patterns. Each chain of length L takes L random bits, then their
# complement, then L more random bits, so that every flop holds a 0 and a 1
# at the two snapshots and scan_out shows the whole chain twice.
generator = random.Random(1)
patterns = {}
for chain, flops_of_chain in order.items():
    length = len(flops_of_chain)
    first = [generator.randint(0, 1) for _ in range(length)]
    patterns[chain] = first + [1 - bit for bit in first] + [generator.randint(0, 1) for _ in range(length)]
cycles = max(len(pattern) for pattern in patterns.values()) + 2


def reference(name):
    name = bare(name)
    return f"dut.\\{name} .Q"


bench = os.path.join(out, "scan_tb.v")
with open(bench, "w") as handle:
    handle.write("// Generated by scripts/check_scan.py\n`timescale 1ns/10ps\nmodule scan_tb;\n")
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            handle.write(f"  reg {declaration}{name} = 0;\n")
        else:
            handle.write(f"  wire {declaration}{name};\n")
        connections.append(f".{name}({name})")
    for name in ("clk_scan", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            handle.write("  initial begin $display(\"SCAN FAIL no port %s\"); $finish; end\n" % name)
    handle.write(f"  {arguments.top} dut ({', '.join(connections)});\n")
    handle.write("  always #25 clk_scan = ~clk_scan;\n")
    handle.write("  integer cycle;\n  integer errors [0:%d];\n  integer flop_errors [0:%d];\n"
                 % (len(order) - 1, len(order) - 1))
    for kind, names in stages.items():
        top = max(len(names), 1) - 1
        handle.write(f"  reg [{top}:0] {kind}_zero = 0;\n  reg [{top}:0] {kind}_one = 0;\n")
    for chain, pattern in patterns.items():
        bits = "".join(str(bit) for bit in reversed(pattern))
        handle.write(f"  reg [{len(pattern)}:1] pattern_{chain} = {len(pattern)}'b{bits};\n")
    handle.write("  initial begin\n")
    handle.write("    test_mode = 1; scan_en = 1;\n")
    for name in ("rst_core_n", "hresetn", "rst_adc_n"):
        if name in ports:
            handle.write(f"    {name} = 1;\n")
    for chain in order:
        handle.write(f"    errors[{chain}] = 0; flop_errors[{chain}] = 0;\n")
    handle.write(f"    $display(\"scan: shifting {cycles} cycles of clk_scan\");\n")
    handle.write(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin\n")
    handle.write("      @(negedge clk_scan);\n")
    for chain, pattern in patterns.items():
        handle.write(f"      scan_in[{chain}] = (cycle <= {len(pattern)}) ? pattern_{chain}[cycle] : 1'b0;\n")
    handle.write("      @(posedge clk_scan); #5;\n")
    handle.write("      if (cycle % 500 == 0) $display(\"scan: cycle %0d\", cycle);\n")
    # Note each 0 and 1 that a synchronizer stage takes from the shift. A
    # value left by the reset at time 0 is not counted.
    for kind, names in stages.items():
        for index, name in enumerate(names):
            chain, position = position_of[name]
            shifted = f"pattern_{chain}[cycle - {position}]"
            handle.write(f"      if (cycle > {position} && cycle - {position} <= {len(patterns[chain])} && "
                         f"{reference(name)} === {shifted}) begin if ({shifted}) {kind}_one[{index}] = 1; "
                         f"else {kind}_zero[{index}] = 1; end\n")
    for chain, pattern in patterns.items():
        length = len(order[chain])
        # scan_out after edge k holds the bit shifted in at edge k - L + 1
        handle.write(f"      if (cycle >= {length} && cycle - {length} + 1 <= {len(pattern)} && "
                     f"scan_out[{chain}] !== pattern_{chain}[cycle - {length} + 1]) begin\n")
        handle.write(f"        if (errors[{chain}] < 3) $display(\"scan: chain {chain} scan_out %b at cycle %0d, "
                     f"expected %b\", scan_out[{chain}], cycle, pattern_{chain}[cycle - {length} + 1]);\n")
        handle.write(f"        errors[{chain}] = errors[{chain}] + 1;\n      end\n")
        # flop at position p holds the bit shifted in at edge k - p
        for snapshot in (length, 2 * length):
            handle.write(f"      if (cycle == {snapshot}) begin\n")
            for position, name in enumerate(order[chain]):
                expected = pattern[snapshot - position - 1]
                handle.write(f"        if ({reference(name)} !== 1'b{expected}) begin flop_errors[{chain}] = "
                             f"flop_errors[{chain}] + 1; if (flop_errors[{chain}] < 4) $display(\"scan: chain "
                             f"{chain} position {position} {bare(name)} holds %b at cycle {snapshot}, expected "
                             f"{expected}\", {reference(name)}); end\n")
            handle.write("      end\n")
    handle.write("    end\n")
    for chain in order:
        handle.write(f"    if (errors[{chain}] == 0 && flop_errors[{chain}] == 0) $display(\"SCAN PASS chain {chain} "
                     f"{trees[chain]} {len(order[chain])} flops\");\n")
        handle.write(f"    else $display(\"SCAN FAIL chain {chain} {trees[chain]} {len(order[chain])} flops: "
                     f"%0d scan_out mismatches, %0d flops wrong\", errors[{chain}], flop_errors[{chain}]);\n")
    for kind, names in stages.items():
        for index, name in enumerate(names):
            seen = f"{kind}_zero[{index}], {kind}_one[{index}]"
            handle.write(f"    if (!{kind}_zero[{index}] || !{kind}_one[{index}]) "
                         f"$display(\"SCAN MISS {kind} {bare(name)} %b %b\", {seen});\n")
        handle.write(f"    $display(\"SCAN SYNC {kind} {len(names)} zero %0d one %0d\", $countones({kind}_zero), "
                     f"$countones({kind}_one));\n")
    handle.write("    $display(\"SCAN DONE\");\n    $finish;\n  end\nendmodule\n")

# compile and shift
models = icarus_cell_models(out, flop_delay=True) + sram_models()
image = os.path.join(out, "scan.vvp")
print("scan: compiling the netlist with the kit's cell and SRAM models", flush=True)
status, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_tb", "-o", image, bench, netlist] + models,
                    os.path.join(out, "compile.log"), arguments.timeout, echo=r"error|Error|Unknown")
if status != 0:
    sys.exit(tally.abort(f"iverilog exit {status}, see {out}/compile.log"))
status, lines = run(["vvp", "-n", image], os.path.join(out, "sim.log"), arguments.timeout, echo=r"^scan:")
if status != 0:
    sys.exit(tally.abort(f"vvp exit {status}, see {out}/sim.log"))
done = False
for line in lines:
    match = re.match(r"SCAN (PASS|FAIL) (.*)", line)
    if match:
        tally.item(match.group(1) == "PASS", match.group(2))
    elif line.startswith("SCAN MISS "):
        kind, name, zero, one = line.split()[2:6]
        missing = " and ".join(value for value, seen in (("0", zero), ("1", one)) if seen != "1")
        print(f"scan: {'first' if kind == 'sync1' else 'second'} stage {name} never took a {missing} from the shift",
              flush=True)
    elif line.startswith("SCAN SYNC "):
        kind, total, zeros, ones = re.match(r"SCAN SYNC (\w+) (\d+) zero (\d+) one (\d+)", line).groups()
        label = "first" if kind == "sync1" else "second"
        tally.item(int(total) > 0 and zeros == total and ones == total,
                   f"{zeros} of {total} {label} synchronizer stages took a 0 from the shift and {ones} took a 1")
    elif line.strip() == "SCAN DONE":
        done = True
if not done:
    tally.item(False, f"the simulation did not finish, see {out}/sim.log")
sys.exit(tally.finish())
