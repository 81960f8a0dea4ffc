#!/usr/bin/env python3
# Reset structure at the SRAM inputs and the host-to-core request

import argparse
import json
import os
import re
import shutil
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import (CELL_LIBERTY, ROOT, SRAM_LIBERTY, SRAM_MACROS, Tally, design_files, missing_files,
                          need_tools, run)
from liberty_cells import compile_function, read_liberty, sensitivity

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="synthesized netlist (default: build/mdm_top/1_synth.v, else own synthesis)")
parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/structure"))
parser.add_argument("--broken", action="store_true",
                    help="synthesize a copy of the RTL whose single-port wrapper resets its address flops")
parser.add_argument("--add", action="append", default=[],
                    help="extra source file, for a unit that is not in the tree yet")
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

tally = Tally("structure")
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
if not need_tools(tally, "yosys"):
    sys.exit(tally.finish())

sram_libs = [os.path.join(SRAM_LIBERTY, f"{macro}_typ_1p20V_25C.lib") for macro in SRAM_MACROS]
if missing_files(tally, [CELL_LIBERTY] + sram_libs + arguments.add):
    sys.exit(tally.finish())
read_libs = "".join(f"read_liberty -lib {path}\n" for path in [CELL_LIBERTY] + sram_libs)

# The broken copy gives the address flops of the single-port wrapper an
# asynchronous reset from rst_clk_n, which the check must report at every
# single-port macro.
files, top = design_files()
if arguments.broken:
    rtl_dir = os.path.join(out, "broken", "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
    wrapper = os.path.join(rtl_dir, "mdm_sram_1p.sv")
    text = open(wrapper).read()
    old = "  always_ff @(posedge clk) begin\n    addr_q  <= addr;\n"
    new = ("  always_ff @(posedge clk or negedge rst_clk_n) begin\n    if (!rst_clk_n) addr_q <= '0;\n"
           "    else addr_q <= addr;\n  end\n\n  always_ff @(posedge clk) begin\n")
    if old not in text:
        sys.exit(tally.abort("could not plant the address reset in mdm_sram_1p.sv"))
    open(wrapper, "w").write(text.replace(old, new, 1))
    files = [os.path.join(rtl_dir, os.path.basename(path)) for path in files]
    arguments.netlist = None
    print(f"structure: broken copy in {rtl_dir} (mdm_sram_1p address flops reset by rst_clk_n)", flush=True)
else:
    rtl_dir = os.path.join(ROOT, "rtl")

# find or make the netlist
netlist = arguments.netlist
flow_netlist = os.path.join(ROOT, "build/mdm_top/1_synth.v")
if netlist is None and not arguments.broken and os.path.exists(flow_netlist):
    netlist = flow_netlist
if netlist is None:
    netlist = os.path.join(out, "mdm_top_synth.v")
    print("structure: no flow netlist, synthesizing with yosys read_slang", flush=True)
    sources = files + [os.path.abspath(path) for path in arguments.add]
    listed = {os.path.basename(path) for path in sources}
    sources += [os.path.join(rtl_dir, name) for name in sorted(os.listdir(rtl_dir))
                if name.endswith(".sv") and name not in listed]
    script = os.path.join(out, "synth.ys")
    with open(script, "w") as handle:
        handle.write(read_libs)
        handle.write(f"read_slang --top {top} {' '.join(sources)}\n")
        handle.write("chformal -remove\n")
        handle.write(f"synth -flatten -top {top}\n")
        handle.write(f"dfflibmap -liberty {CELL_LIBERTY}\n")
        handle.write(f"abc -liberty {CELL_LIBERTY}\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    status, lines = run(["yosys", "-q", "-l", os.path.join(out, "synth.log"), script],
                        os.path.join(out, "synth.out"), arguments.timeout, echo=r"ERROR")
    if status != 0:
        sys.exit(tally.abort(f"synthesis failed (exit {status}), see {out}/synth.log"))
if not os.path.exists(netlist):
    sys.exit(tally.abort(f"netlist {netlist} not found"))
print(f"structure: netlist {netlist}", flush=True)

# read the netlist into JSON
netlist_json = os.path.join(out, "netlist.json")
script = os.path.join(out, "read.ys")
with open(script, "w") as handle:
    handle.write(read_libs)
    handle.write(f"read_verilog {netlist}\nhierarchy -top {top}\nflatten\nwrite_json {netlist_json}\n")
status, lines = run(["yosys", "-q", "-l", os.path.join(out, "read.log"), script],
                    os.path.join(out, "read.out"), arguments.timeout, echo=r"ERROR")
if status != 0:
    sys.exit(tally.abort(f"yosys could not read the netlist (exit {status}), see {out}/read.log"))

cells_of_kit = read_liberty(CELL_LIBERTY)
module = json.load(open(netlist_json))["modules"][top]
print(f"structure: {len(module['cells'])} cells", flush=True)

# index drivers and net names
driver = {}
net_names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0][0] in "$_", len(item[0]))):
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            net_names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
port_of_bit = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if port["direction"] == "input" and isinstance(bit, int):
            port_of_bit[bit] = name
for name, cell in module["cells"].items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                if isinstance(bit, int):
                    driver[bit] = (name, pin)

# Propagate the functional mode: test_mode and scan_en are 0.
constant = {}
for name in ("test_mode", "scan_en"):
    if name not in module["ports"]:
        sys.exit(tally.abort(f"no port {name} in the netlist"))
    for bit in module["ports"][name]["bits"]:
        constant[bit] = 0


def value_of(bit):
    if bit in ("0", "1"):
        return int(bit)
    return constant.get(bit)


readers = {}
for name, cell in module["cells"].items():
    for pin, direction in cell["port_directions"].items():
        if direction == "input":
            for bit in cell["connections"][pin]:
                readers.setdefault(bit, set()).add(name)

sensitivity_cache = {}


def cell_view(name):
    """Return (constant output value or None, pins that matter) for a combinational cell."""
    cell = module["cells"][name]
    kit_cell = cells_of_kit.get(cell["type"])
    output_pins = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
    if kit_cell is None or kit_cell.flop or len(output_pins) != 1 or not kit_cell.outputs.get(output_pins[0]):
        return None, set(pin for pin, direction in cell["port_directions"].items() if direction == "input")
    known = {}
    for pin in kit_cell.inputs:
        value = value_of(cell["connections"][pin][0])
        if value is not None:
            known[pin] = value
    key = (cell["type"], tuple(sorted(known.items())))
    if key not in sensitivity_cache:
        sensitivity_cache[key] = sensitivity(kit_cell, output_pins[0], known)
    return sensitivity_cache[key]


work = deque(bit for bit in constant)
for name, cell in module["cells"].items():
    kit_cell = cells_of_kit.get(cell["type"])
    if kit_cell and not kit_cell.inputs and not kit_cell.flop:
        for pin, function in kit_cell.outputs.items():
            for bit in cell["connections"][pin]:
                constant[bit] = int(compile_function(function)({}))
                work.append(bit)
while work:
    bit = work.popleft()
    for name in readers.get(bit, ()):
        cell = module["cells"][name]
        kit_cell = cells_of_kit.get(cell["type"])
        if kit_cell is None or kit_cell.flop:
            continue
        value, _ = cell_view(name)
        if value is None:
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                out_bit = cell["connections"][pin][0]
                if isinstance(out_bit, int) and out_bit not in constant:
                    constant[out_bit] = value
                    work.append(out_bit)
print(f"structure: {len(constant)} nets constant in functional mode", flush=True)


def is_flop(name):
    kit_cell = cells_of_kit.get(module["cells"][name]["type"])
    return bool(kit_cell and kit_cell.flop)


def sources(bits):
    """Trace bits back through combinational cells to flops, ports and constants."""
    found_flops = set()
    found_ports = set()
    seen = set()
    work = deque(bit for bit in bits if isinstance(bit, int))
    while work:
        bit = work.popleft()
        if bit in seen or bit in constant:
            continue
        seen.add(bit)
        if bit in port_of_bit:
            found_ports.add(port_of_bit[bit])
            continue
        if bit not in driver:
            continue
        name, pin = driver[bit]
        if is_flop(name):
            found_flops.add(name)
            continue
        cell = module["cells"][name]
        if cell["type"] in SRAM_MACROS:
            found_flops.add(name)
            continue
        _, matters = cell_view(name)
        for input_pin in matters:
            work.extend(bit for bit in cell["connections"][input_pin] if isinstance(bit, int))
    return found_flops, found_ports


def async_pins(name):
    cell = module["cells"][name]
    flop = cells_of_kit[cell["type"]].flop
    pins = []
    for role in ("clear", "preset"):
        if flop[role]:
            pins += re.findall(r"[A-Za-z_]\w*", flop[role])
    return [bit for pin in pins for bit in cell["connections"][pin]]


def data_pins(name):
    """Bits that set the next state in functional mode (the scan input drops out)."""
    cell = module["cells"][name]
    kit_cell = cells_of_kit[cell["type"]]
    function = kit_cell.flop["next_state"] or kit_cell.flop["data_in"]
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    known = {pin: value_of(cell["connections"][pin][0]) for pin in pins}
    known = {pin: value for pin, value in known.items() if value is not None}
    probe = type("Probe", (), {"inputs": pins, "outputs": {"Q": function}})
    _, matters = sensitivity(probe, "Q", known)
    return [bit for pin in sorted(matters) for bit in cell["connections"][pin]]


def flop_label(name):
    """Name a flop by the net on its output, which keeps the RTL name."""
    connections = module["cells"][name]["connections"]
    for pin in ("Q", "Q_N"):
        if pin in connections and connections[pin] and connections[pin][0] in net_names:
            return net_names[connections[pin][0]]
    return name


# classify every flop's asynchronous clear and set
reset_ports = {"rst_core_n", "hresetn", "rst_adc_n"}
flops = [name for name in module["cells"] if is_flop(name)]
async_sources = {name: sources(async_pins(name)) for name in flops}
no_async = {name for name in flops if not async_sources[name][0] and not async_sources[name][1]}

# A clocked reset is a chain of flops without asynchronous reset that samples
# a reset pin and nothing else.
clocked_reset = set()
changed = True
while changed:
    changed = False
    for name in no_async - clocked_reset:
        flop_sources, port_sources = sources(data_pins(name))
        if (port_sources or flop_sources) and port_sources <= reset_ports and flop_sources <= clocked_reset:
            clocked_reset.add(name)
            changed = True
print(f"structure: {len(flops)} flops, {len(no_async)} without asynchronous reset, "
      f"{len(clocked_reset)} in clocked resets", flush=True)
print(f"structure: clocked resets {' '.join(sorted(flop_label(name) for name in clocked_reset))}", flush=True)


def describe(name):
    flop_sources, port_sources = async_sources[name]
    parts = sorted(port_sources) + sorted(flop_label(flop) for flop in flop_sources)
    return f"{flop_label(name)} has an asynchronous reset from {', '.join(parts[:3])}"


# Check the macros. Address, data and mask flops carry no asynchronous reset.
# Enable flops are cleared by a clocked reset, either through D or through
# their clear pin from a clocked reset flop, so that the clear can only change
# a macro input at a clock edge.
macros = sorted(name for name, cell in module["cells"].items() if cell["type"] in SRAM_MACROS)
if len(macros) != 8:
    tally.item(False, f"{len(macros)} SRAM macros found, 8 expected")
for macro in macros:
    cell = module["cells"][macro]
    ports = sorted({pin[0] for pin in cell["connections"] if re.match(r"[AB]_", pin)})
    for port in ports:
        groups = {
            "address, data and mask": [f"{port}_ADDR", f"{port}_DIN", f"{port}_BM"],
            "enables": [f"{port}_MEN", f"{port}_WEN", f"{port}_REN"],
        }
        for group, pins in groups.items():
            bits = [bit for pin in pins for bit in cell["connections"].get(pin, [])]
            flop_sources, port_sources = sources(bits)
            flop_sources = {name for name in flop_sources if name not in macros}
            bad = []
            for name in sorted(flop_sources):
                flop_async, port_async = async_sources[name]
                clocked_clear = not port_async and flop_async and flop_async <= clocked_reset
                if group == "enables" and clocked_clear:
                    continue
                if name not in no_async:
                    bad.append(describe(name))
                elif group == "enables":
                    upstream, _ = sources(data_pins(name))
                    if not upstream & clocked_reset:
                        bad.append(f"{flop_label(name)} is not cleared by a clocked reset")
            if group == "enables" and not flop_sources:
                bad.append("no flop drives the enables")
            text = f"{macro} port {port} {group}: {len(flop_sources)} flops"
            if port_sources:
                text += f", ports {' '.join(sorted(port_sources))}"
            if bad:
                text += "; " + "; ".join(bad[:4]) + (f"; and {len(bad) - 4} more" if len(bad) > 4 else "")
            tally.item(not bad, text)

# Check the request crossing. Its flops are either not reset or cleared from a
# clocked reset, never directly from hresetn or a reset synchronizer.
request_bits = {}
for name, net in module["netnames"].items():
    match = re.match(r"(?:.*\.)?((?:hreq|hack)_\w+)(?:\[\d+\])?$", name)
    if match and not name.startswith("$"):
        request_bits.setdefault(match.group(1), set()).update(bit for bit in net["bits"] if isinstance(bit, int))
expected = ["hreq_toggle", "hreq_write", "hreq_addr", "hreq_wdata", "hreq_be", "hack_toggle", "hack_rdata",
            "hack_error"]
for signal in expected:
    if signal not in request_bits:
        tally.item(False, f"{signal}: no net of that name in the netlist")
        continue
    flop_sources, port_sources = sources(request_bits[signal])
    flop_sources = {name for name in flop_sources if name not in macros}
    bad = []
    for name in sorted(flop_sources):
        flop_async, port_async = async_sources[name]
        if port_async or not flop_async <= clocked_reset:
            bad.append(describe(name))
    if not flop_sources:
        bad.append("no flop holds it")
    clocked = sorted({flop_label(source) for name in flop_sources for source in async_sources[name][0]})
    plain = sum(1 for name in flop_sources if name in no_async)
    summary = f"{signal}: {len(flop_sources)} flops, {plain} without reset"
    if clocked:
        summary += f", others cleared from {' '.join(clocked[:3])}"
    if bad:
        summary += "; " + "; ".join(bad[:3]) + (f"; and {len(bad) - 3} more" if len(bad) > 3 else "")
    tally.item(not bad, summary)
sys.exit(tally.finish())
