#!/usr/bin/env python3
# mdm_top floorplan and scan check

import argparse
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--reference",
                    help="floorplan of an earlier release whose outline, macro places and pins must repeat exactly; "
                         "utilization at start is then reported beside the reference's, not held to 53%%")
parser.add_argument("--broken", action="store_true",
                    help="move hop_table 20 um east in memory before the checks, which must fail")
args = parser.parse_args()

results = []


def check(name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return chip.getBlock()


# check the flow settings
settings = {}
for line in open(args.config):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

expected_settings = {
    "CORE_UTILIZATION": "53", "CORE_ASPECT": "1.5", "DIE_MARGIN": "3.78", "MACRO_HALO": "20", "CHANNEL_HALO": "10",
    "FFT_STACK_X": "150", "FFT_CHANNEL": "150", "TABLE_GAP": "40",
    "MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5",
}
for key, value in expected_settings.items():
    check(f"setting {key}", settings.get(key) == value, f"{settings.get(key)} (target {value})")
max_flops = int(settings.get("SCAN_MAX_FLOPS", "0"))
check("setting SCAN_MAX_FLOPS", 0 < max_flops <= 800, str(max_flops))
chain_plan = []
for item in settings.get("SCAN_CHAINS", "").split():
    tree, count = item.split(":")
    chain_plan += [tree] * int(count)

print(f"reading {args.floorplan}", flush=True)
start = load(args.floorplan)
print(f"reading {args.placed}", flush=True)
block = load(args.placed)
dbu = block.getDbUnitsPerMicron()

# move one macro off its planned place
# The database is not written, so only this run sees the move.
if args.broken:
    moved = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName().startswith("hop_table")]
    if len(moved) != 1:
        sys.exit("check_floorplan: no hop_table macro to move")
    status = moved[0].getPlacementStatus()
    x, y = moved[0].getLocation()
    moved[0].setPlacementStatus("PLACED")
    moved[0].setLocation(x + 20 * dbu, y)
    moved[0].setPlacementStatus(status)
    print(f"broken: {moved[0].getName()} moved 20 um east", flush=True)


def um(value):
    return value / dbu


def width_of(rect):
    return rect.xMax() - rect.xMin()


def height_of(rect):
    return rect.yMax() - rect.yMin()


# measure utilization at start
core = start.getCoreArea()
core_area = um(width_of(core)) * um(height_of(core))
used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in start.getInsts())
utilization = 100.0 * used / core_area
if args.reference:
    print(f"reading {args.reference}", flush=True)
    reference = load(args.reference)
    ref_core = reference.getCoreArea()
    ref_used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in reference.getInsts())
    ref_utilization = 100.0 * ref_used / (um(width_of(ref_core)) * um(height_of(ref_core)))
    print(f"note: utilization at start {utilization:.2f}% on the fixed core, reference {ref_utilization:.2f}%",
          flush=True)
else:
    check("utilization at start", abs(utilization - 53.0) <= 0.5, f"{utilization:.2f}% (target 53%)")

# check the outline
core = block.getCoreArea()
die = block.getDieArea()
width, height = um(width_of(core)), um(height_of(core))
margin = float(settings.get("DIE_MARGIN", "0"))
margin_x = math.ceil(margin / 0.48 - 1e-6) * 0.48
margin_y = math.ceil(margin / 3.78 - 1e-6) * 3.78
check("die origin", die.xMin() == 0 and die.yMin() == 0, f"({um(die.xMin())}, {um(die.yMin())})")
margins = (um(core.xMin() - die.xMin()), um(core.yMin() - die.yMin()),
           um(die.xMax() - core.xMax()), um(die.yMax() - core.yMax()))
check("die margin on every side", all(abs(a - b) < 0.001 for a, b in zip(margins, (margin_x, margin_y) * 2)),
      "west {:.2f}, south {:.2f}, east {:.2f}, north {:.2f} um".format(*margins))
check("core aspect 3:2, west and east short", width > height and abs(width / height - 1.5) <= 0.01,
      f"{width:.2f} x {height:.2f} um")
die_width, die_height = um(width_of(die)), um(height_of(die))
print(f"note: die {die_width:.2f} x {die_height:.2f} um, area {die_width * die_height:,.0f} um2, "
      f"aspect {die_width / die_height:.4f}", flush=True)

# check that every supply shape lies inside the outline
outside = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires() if net else []:
        for wire in swire.getWires():
            if (wire.xMin() <= die.xMin() or wire.yMin() <= die.yMin()
                    or wire.xMax() >= die.xMax() or wire.yMax() >= die.yMax()):
                outside.append(f"{name} {um(wire.xMin()):.2f} {um(wire.yMin()):.2f} "
                               f"{um(wire.xMax()):.2f} {um(wire.yMax()):.2f}")
check("supply shapes inside the outline", not outside, "; ".join(outside[:3]))

# check the macros against the plan
rules = {
    "fft0_ping": "RM_IHPSG13_1P_256x32_c2_bm_bist", "fft0_pong": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fft1_ping": "RM_IHPSG13_1P_256x32_c2_bm_bist", "fft1_pong": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "slot_table": "RM_IHPSG13_1P_256x32_c2_bm_bist", "hop_table": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "telemetry_buf": "RM_IHPSG13_2P_512x32_c2_bm_bist", "rx_log": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.match(r"^(\w+)(?:[./]\w+)*[./]u_macro$", inst.getName())
        if match and rules.get(match.group(1)) == inst.getMaster().getName():
            macros[match.group(1)] = inst
check("macros found", len(macros) == 8 and sum(i.getMaster().isBlock() for i in block.getInsts()) == 8,
      ", ".join(sorted(macros)))
if len(macros) != 8:
    print(f"{sum(1 for r in results if r)} passed, {sum(1 for r in results if not r)} failed")
    sys.exit(1)

box = {name: inst.getBBox() for name, inst in macros.items()}
fft_width, fft_height = um(width_of(box["fft0_ping"])), um(height_of(box["fft0_ping"]))
channel = 150.0
stack_x = 150.0
table_x = stack_x + fft_width + 40.0
plan = {
    "fft0_ping": (stack_x, height - fft_height, "R0"),
    "fft0_pong": (stack_x, height - 2 * fft_height - channel, "MX"),
    "fft1_ping": (stack_x, 0.0, "MX"),
    "fft1_pong": (stack_x, fft_height + channel, "R0"),
    "slot_table": (table_x, height - um(height_of(box["slot_table"])), "R0"),
    "hop_table": (table_x, 0.0, "MX"),
    "telemetry_buf": (width - um(width_of(box["telemetry_buf"])), height - um(height_of(box["telemetry_buf"])), "R0"),
    "rx_log": (width - um(width_of(box["rx_log"])), 0.0, "MX"),
}
for name, (x, y, orient) in plan.items():
    inst = macros[name]
    at_x, at_y = um(box[name].xMin() - core.xMin()), um(box[name].yMin() - core.yMin())
    check(f"macro {name} position", abs(at_x - x) <= 0.48 and abs(at_y - y) <= 0.01,
          f"({at_x:.2f}, {at_y:.2f}), planned ({x:.2f}, {y:.2f})")
    check(f"macro {name} orientation", inst.getOrient() == orient, f"{inst.getOrient()}, planned {orient}")
    check(f"macro {name} fixed and legal", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
          and box[name].xMin() % 5 == 0 and box[name].yMin() % 5 == 0
          and box[name].xMin() >= core.xMin() and box[name].yMin() >= core.yMin()
          and box[name].xMax() <= core.xMax() and box[name].yMax() <= core.yMax())
names = sorted(box)
overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
            if box[a].xMin() < box[b].xMax() and box[b].xMin() < box[a].xMax()
            and box[a].yMin() < box[b].yMax() and box[b].yMin() < box[a].yMax()]
check("macros clear of each other", not overlaps, str(overlaps) if overlaps else "")

# check the halos and keep-outs
channel_faces = {("fft0_ping", "south"), ("fft0_pong", "north"), ("fft1_ping", "north"), ("fft1_pong", "south")}
blockages = [b for b in block.getBlockages()]
halo_boxes = []
for name, inst in macros.items():
    reach = {side: (10.0 if (name, side) in channel_faces else 20.0) for side in ("west", "east", "south", "north")}
    want = (max(core.xMin(), box[name].xMin() - round(reach["west"] * dbu)),
            max(core.yMin(), box[name].yMin() - round(reach["south"] * dbu)),
            min(core.xMax(), box[name].xMax() + round(reach["east"] * dbu)),
            min(core.yMax(), box[name].yMax() + round(reach["north"] * dbu)))
    found = [b for b in blockages if (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(),
                                      b.getBBox().yMax()) == want]
    check(f"halo {name}", len(found) >= 1 and not found[0].isSoft(),
          " ".join(f"{um(v):.2f}" for v in want))
    halo_boxes.append((name, want))
# Global placement treats a halo as a density limit and may leave cells in it
# until legalization, so cells are held to the halos only once every cell
# sits on a site.
site_width, row_height = round(0.48 * dbu), round(3.78 * dbu)
cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
legal = all(i.getBBox().xMin() % site_width == 0 and i.getBBox().yMin() % row_height == 0 for i in cells)
intruders = []
for inst in cells:
    cell = inst.getBBox()
    for name, (x1, y1, x2, y2) in halo_boxes:
        if cell.xMin() < x2 and x1 < cell.xMax() and cell.yMin() < y2 and y1 < cell.yMax():
            intruders.append(f"{inst.getName()} in halo of {name}")
if legal:
    check("no cell inside a halo", not intruders, "; ".join(intruders[:5]))
else:
    print(f"note: global placement, {len(intruders)} cells still overlap a halo before legalization", flush=True)
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("every cell placed", not unplaced, "; ".join(unplaced[:5]))

# check the pin sides
sides = {
    "west": [r"adc_\w+", r"dac_\w+", r"hop_\w+", r"tx_en", r"clk_adc", r"rst_adc_n"],
    "east": [r"h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp|resetn)", r"host_irq", r"hclk",
             r"cf_\w+", r"clk_core", r"rst_core_n"],
    "south": [r"clk_scan", r"test_mode", r"scan_en", r"scan_in", r"scan_out"],
}
tolerance = 1 * dbu
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    bpins = bterm.getBPins()
    if len(bpins) != 1:
        check(f"pin {name}", False, f"{len(bpins)} pin shapes")
        continue
    pin = bpins[0].getBBox()
    layers = {b.getTechLayer().getName() for b in bpins[0].getBoxes()}
    if pin.xMin() <= die.xMin() + tolerance:
        side = "west"
    elif pin.xMax() >= die.xMax() - tolerance:
        side = "east"
    elif pin.yMin() <= die.yMin() + tolerance:
        side = "south"
    elif pin.yMax() >= die.yMax() - tolerance:
        side = "north"
    else:
        side = "inside"
    base = re.sub(r"\[\d+\]$", "", name)
    wanted = [s for s, patterns in sides.items() if any(re.fullmatch(p, base) for p in patterns)]
    pins[name] = (side, pin, layers)
    if side not in wanted or not layers <= {"Metal2", "Metal3", "Metal4", "Metal5"}:
        check(f"pin {name}", False, f"on {side} {sorted(layers)}, wanted {wanted}")
check("pin sides and layers", all(pins[n][0] in ("west", "east", "south") for n in pins)
      and not any(pins[n][0] == "north" for n in pins), f"{len(pins)} pins")

rx_top = box["rx_log"].yMax() + 20 * dbu
tel_bottom = box["telemetry_buf"].yMin() - 20 * dbu
east_out = [n for n, (s, p, _) in pins.items() if s == "east" and not (p.yMin() >= rx_top and p.yMax() <= tel_bottom)]
check("east pins between the two-port macros", not east_out, ", ".join(east_out[:5]))
hop_right = box["hop_table"].xMax() + 20 * dbu
rx_left = box["rx_log"].xMin() - 20 * dbu
south_out = [n for n, (s, p, _) in pins.items() if s == "south" and not (p.xMin() >= hop_right and p.xMax() <= rx_left)]
check("south pins between hop_table and rx_log", not south_out, ", ".join(south_out[:5]))
if "clk_scan" in pins:
    centre = (pins["clk_scan"][1].xMin() + pins["clk_scan"][1].xMax()) / 2
    check("clk_scan on the centre line", abs(centre - (core.xMin() + core.xMax()) / 2) <= 1 * dbu,
          f"x {um(centre):.2f} um, centre {um(core.xMin() + core.xMax()) / 2:.2f} um")
else:
    check("clk_scan on the centre line", False, "no clk_scan pin")
west = sorted((p.yMin(), n) for n, (s, p, _) in pins.items() if s == "west")
west_names = [n for _, n in west]
for chain in ("adc_ch0", "adc_ch1"):
    where = [i for i, n in enumerate(west_names) if n.startswith(chain + "_")]
    check(f"{chain} inputs grouped", len(where) == 20 and where[-1] - where[0] == 19,
          f"{len(where)} pins over positions {where[0] if where else '-'} to {where[-1] if where else '-'}")

# check the routing and supply layers
layer_index = {layer.getName(): layer.getRoutingLevel() for layer in block.getDataBase().getTech().getLayers()}
max_layer = block.getMaxRoutingLayer()
check("routing layers Metal2 to Metal5 in the database", block.getMinRoutingLayer() == layer_index["Metal2"]
      and max_layer == layer_index["Metal5"], f"{block.getMinRoutingLayer()} to {max_layer}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


routed = 0
high_wires = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    routed += 1
    if any(layer.getRoutingLevel() > layer_index["Metal5"] for layer in wire_layers(wire)):
        high_wires.append(net.getName())
if routed:
    check("no signal wire above Metal5", not high_wires, f"{routed} routed nets" + (
        "; " + ", ".join(high_wires[:5]) if high_wires else ""))
else:
    print("note: no signal wires yet, so only the layer limits in the database are checked", flush=True)
supply_layers = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires() if net else []:
        for wire in swire.getWires():
            if not wire.isVia():
                supply_layers.add(wire.getTechLayer().getName())
check("grid on Metal1, Metal5 and TopMetal1", supply_layers == {"Metal1", "Metal5", "TopMetal1"},
      ", ".join(sorted(supply_layers)))
supply_pin_layers = {b.getTechLayer().getName() for name in ("VDD", "VSS")
                     for bterm in [block.findBTerm(name)] if bterm for bpin in bterm.getBPins() for b in bpin.getBoxes()}
check("supply pins on TopMetal1", supply_pin_layers == {"TopMetal1"}, ", ".join(sorted(supply_pin_layers)))

# compare outline, macros and pins with the reference
if args.reference:
    def box_of(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def show(value):
        return "(" + ", ".join(f"{um(v):.2f}" for v in value) + ")"

    for name, mine, theirs in (("die", block.getDieArea(), reference.getDieArea()),
                               ("core", block.getCoreArea(), reference.getCoreArea())):
        check(f"{name} as reference", box_of(mine) == box_of(theirs), f"{show(box_of(mine))}, reference {show(box_of(theirs))}")
    ref_macros = {}
    for inst in reference.getInsts():
        if inst.getMaster().isBlock():
            match = re.match(r"^(\w+)(?:[./]\w+)*[./]u_macro$", inst.getName())
            if match:
                ref_macros[match.group(1)] = inst
    for name, inst in sorted(macros.items()):
        other = ref_macros.get(name)
        same = (other is not None and box_of(inst.getBBox()) == box_of(other.getBBox())
                and inst.getOrient() == other.getOrient() and inst.getMaster().getName() == other.getMaster().getName())
        check(f"macro {name} as reference", same, f"{show(box_of(inst.getBBox()))} {inst.getOrient()}" + (
            f", reference {show(box_of(other.getBBox()))} {other.getOrient()}" if other else ", not in reference"))

    # The reference is a floorplan, before the supply grid, so supply pins
    # are left to the grid checks below.
    def pin_shapes(source):
        shapes = {}
        for bterm in source.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes[bterm.getName()] = sorted((b.getTechLayer().getName(), box_of(b)) for bpin in bterm.getBPins()
                                             for b in bpin.getBoxes())
        return shapes

    mine, theirs = pin_shapes(block), pin_shapes(reference)
    moved = sorted(name for name in set(mine) | set(theirs) if mine.get(name) != theirs.get(name))
    check("signal pins as reference", not moved, f"{len(mine)} pins, reference {len(theirs)}" + (
        "; differ: " + ", ".join(moved[:5]) if moved else ""))

# trace the scan chains
tree_of_mux = {"u_clkmux_core": "clk_core", "u_clkmux_host": "hclk", "u_clkmux_adc": "clk_adc"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_tree(iterm):
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        inst = source.getInst()
        match = re.match(r"^(u_clkmux_\w+)[./]", inst.getName())
        if match and match.group(1) in tree_of_mux:
            return tree_of_mux[match.group(1)]
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        iterm = inputs[-1]
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", inst.getMaster().getName()) is not None


def next_scan_inputs(net, seen=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif is_buffer(inst) and seen < 16:
            out = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if out:
                found += next_scan_inputs(out, seen + 1)
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            found.append(("port", bterm))
    return found


# leave out spare flops, whose clock pin is on a tie cell
def tied_spare(inst):
    clock = inst.findITerm("CLK").getNet()
    source = driver(clock) if clock else None
    return (re.fullmatch(r"spare_\d+_flop_\d+", inst.getName()) is not None and source is not None
            and source.getInst().getMaster().getName() == "sg13g2_tielo")


scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf") and not tied_spare(i)]
spare_flops = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf") and tied_spare(i))
print(f"{spare_flops} spare flops with a tied clock left out of the chains")
plain_flops = [i.getName() for i in block.getInsts() if re.match(r"sg13g2_dfr", i.getMaster().getName())]
check("every flop scanned", not plain_flops, ", ".join(plain_flops[:5]))
visited = {}
ports = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
               key=lambda b: int(re.search(r"\d+", b.getName()).group()))
check("chain count matches the scan ports", len(ports) == len(chain_plan), f"{len(ports)} ports, {len(chain_plan)} planned")
for index, port in enumerate(ports):
    net = port.getNet()
    flops = []
    tail = None
    problem = ""
    while net is not None:
        nexts = next_scan_inputs(net)
        flop_next = [inst for kind, inst in nexts if kind == "flop"]
        port_next = [b for kind, b in nexts if kind == "port"]
        if port_next and flop_next:
            problem = f"{port_next[0].getName()} and a scan input share one net"
            break
        if port_next:
            tail = port_next[0].getName()
            break
        if len(flop_next) != 1:
            problem = f"{len(flop_next)} scan inputs after {flops[-1].getName() if flops else port.getName()}"
            break
        inst = flop_next[0]
        if inst.getName() in visited:
            problem = f"{inst.getName()} is in chains {visited[inst.getName()]} and {index}"
            break
        visited[inst.getName()] = index
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
    trees = {clock_tree(inst.findITerm("CLK")) for inst in flops}
    planned = chain_plan[index] if index < len(chain_plan) else None
    ends_on_pair = False
    if flops:
        q_net = flops[-1].findITerm("Q").getNet()
        loads = [t for t in q_net.getITerms() if t.isInputSignal()]
        ends_on_pair = any(t.getMTerm().getName() == "D" and t.getInst().getMaster().getName().startswith("sg13g2_sdf")
                           and clock_tree(t.getInst().findITerm("CLK")) in trees for t in loads) and len(
            [t for t in loads if t.getMTerm().getName() != "SCD"]) == 1
    ok = (not problem and tail == f"scan_out[{index}]" and trees == {planned}
          and 0 < len(flops) <= max_flops and not ends_on_pair)
    detail = problem or (f"{len(flops)} flops on {', '.join(sorted(str(t) for t in trees))}, "
                         f"planned {planned}, ends at {tail}" + (", ends on a synchronizer stage" if ends_on_pair else ""))
    check(f"chain {index}", ok, detail)
missing = [i.getName() for i in scan_flops if i.getName() not in visited]
check("every scan flop on a chain", not missing, f"{len(visited)} of {len(scan_flops)}" + (
    "; missing " + ", ".join(missing[:5]) if missing else ""))

passed = sum(1 for r in results if r)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
