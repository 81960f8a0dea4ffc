#!/usr/bin/env python3
# Metal density of a final GDS

import argparse
import csv
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Tally, run  # noqa: E402

PDK = os.environ.get("PDK_ROOT", "")
DRC_DIR = os.path.join(PDK, "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECK = os.path.join(DRC_DIR, "rule_decks/density.drc")
DEFAULT_VALUES = os.path.join(DRC_DIR, "rule_decks/sg13g2_tech_default.json")
TECH_VALUES = os.path.join(PDK, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DECK_NAMES = {"activ": "Activ", "gatpoly": "GatPoly", "lbe": "LBE",
              **{f"metal{n}": f"Metal{n}" for n in range(1, 6)}, "topmetal1": "TopMetal1", "topmetal2": "TopMetal2"}
# The chip owns TopMetal2 over the block, and the block uses no LBE, so
# these two layers are expected to be empty.
EMPTY_ALLOWED = {"TopMetal2", "LBE"}
MACRO_PREFIX = "RM_IHPSG13_"

# Rule families of the deck, by the layer they check. A metal rule is
# written once as Mn or MFil in the deck's comments and run for each metal.
FAMILY_LAYER = {"AFil": "Activ", "GFil": "GatPoly", "TM1": "TopMetal1", "TM2": "TopMetal2", "LBE": "LBE"}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="mdm_top")
parser.add_argument("--out", required=True, help="folder for the deck's run and the report")
parser.add_argument("--run", default="", help="run name printed in the report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--broken", choices=["layer", "dense"],
                    help="run on a copy without Metal3, or with a solid Metal2 block in one window; either must fail")
args = parser.parse_args()

tally = Tally("density")
os.makedirs(args.out, exist_ok=True)
started = time.time()
report_lines = []


def check(ok, text):
    tally.item(ok, text)
    report_lines.append(f"density: {'pass' if ok else 'FAIL'}  {text}")


def say(text=""):
    print(text, flush=True)
    report_lines.append(text)


def write_report():
    with open(os.path.join(args.out, "density.rpt"), "w") as stream:
        stream.write("\n".join(report_lines) + "\n")


def stop():
    status = tally.finish()
    report_lines.append(f"density: {tally.passed} passed, {tally.failed} failed")
    write_report()
    sys.exit(status)


def layer_name(rule):
    """Layer that a concrete rule name such as M3Fil.h or TM1.c checks."""
    family = rule.split(".")[0]
    metal = re.fullmatch(r"M(\d)(Fil)?", family)
    if metal:
        return f"Metal{metal.group(1)}"
    return FAMILY_LAYER.get(family)


def generic_name(rule):
    return re.sub(r"^M\d", "Mn", rule) if re.match(r"M\d\.", rule) else re.sub(r"^M\dFil", "MFil", rule)


# read the rules from the deck
for path in (DECK, DEFAULT_VALUES):
    if not os.path.exists(path):
        check(False, f"cannot read {path}")
        stop()
deck_text = open(DECK).read()
values = json.load(open(DEFAULT_VALUES))["drc_rules"]
values_source = os.path.basename(DEFAULT_VALUES)
if os.path.exists(TECH_VALUES):
    values.update(json.load(open(TECH_VALUES)).get("drc_rules", {}))
    values_source = f"{os.path.basename(TECH_VALUES)} over {values_source}"

comments = {}
for match in re.finditer(r"^\s*#\s*Rule\s+(\S+?):\s*(Min|Max)\.\s*(.*?)\s*\[%\]\s*=\s*([0-9]+(?:\.[0-9]+)?)", deck_text, re.M):
    name, bound, text, value = match.groups()
    comments[name] = {"bound": bound.lower(), "window": "coverage ratio for any" in text, "comment_value": float(value)}

expected = ["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g", "TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"]
expected += [f"M{n}.{letter}" for n in range(1, 6) for letter in "jk"]
expected += [f"M{n}Fil.{letter}" for n in range(1, 6) for letter in "hk"]
rules = {}
for name in expected:
    generic = generic_name(name)
    comment = comments.get(generic)
    own_key = name.replace(".", "_")
    key = own_key if f"drc_rules['{own_key}']" in deck_text else generic.replace(".", "_")
    if not comment or f"drc_rules['{key}']" not in deck_text:
        check(False, f"cannot parse rule {name} ({generic}) from {DECK}")
        continue
    try:
        limit = float(values[key])
    except (KeyError, TypeError, ValueError):
        check(False, f"no numeric value {key} for rule {name} in {values_source}")
        continue
    rule = {"name": name, "layer": layer_name(name), "bound": comment["bound"], "window": comment["window"],
            "key": key, "limit": limit}
    if comment["window"]:
        family = name.split(".")[0]
        family = "MFil" if re.fullmatch(r"M\dFil", family) else family
        window_keys = [found for found in re.findall(r"drc_rules\['(\w+_w)'\]", deck_text) if found.startswith(family + "_")]
        if len(set(window_keys)) != 1:
            check(False, f"cannot find the window size of rule {name} in {DECK}")
            continue
        rule["window_key"] = window_keys[0]
        rule["window_size"] = float(values[window_keys[0]])
    rules[name] = rule
steps = re.findall(r"^\s*\w+_step\s*=\s*([0-9.]+)\s*\*\s*\w+_size\s*$", deck_text, re.M)
if len(steps) < 2 or any(float(step) != 0.5 for step in steps):
    check(False, f"the deck's window steps are not half a window: {steps}")
layer_numbers = {}
for name, kind, layer, datatype in re.findall(r"^(\w+?)_(drw|filler|mask|slit)\s*=\s*get_polygons\((\d+),\s*(\d+)\)",
                                             deck_text, re.M):
    if name in DECK_NAMES:
        layer_numbers.setdefault(DECK_NAMES[name], {})[kind] = (int(layer), int(datatype))
for name in LAYERS:
    if "drw" not in layer_numbers.get(name, {}):
        check(False, f"cannot find the drawing layer of {name} in {DECK}")
if tally.failed:
    stop()
check(True, f"{len(rules)} density rules read from the deck, values from {values_source}")

# read the GDS and plant the fault
import klayout.db as kdb  # noqa: E402

gds = args.gds
layout = kdb.Layout()
try:
    layout.read(gds)
except Exception as error:
    check(False, f"cannot read the GDS {gds}: {error}")
    stop()
top = layout.cell(args.top)
if top is None:
    check(False, f"the GDS {gds} has no cell {args.top}")
    stop()

if args.broken:
    gds = os.path.join(args.out, f"broken_{args.broken}.gds")
    if args.broken == "layer":
        index = layout.find_layer(*layer_numbers["Metal3"]["drw"])
        if index is not None:
            layout.clear_layer(index)
        say(f"density: broken copy {gds} without Metal3")
    else:
        index = layout.layer(*layer_numbers["Metal2"]["drw"])
        top.shapes(index).insert(kdb.DBox(40, 40, 760, 760))
        say(f"density: broken copy {gds} with a solid Metal2 block (40,40)-(760,760)")
    layout.write(gds)

# check that each layer has shapes
cells = [top] + [layout.cell(index) for index in top.called_cells()]
for name in LAYERS:
    found = 0
    for kind in ("drw", "filler", "mask"):
        if kind not in layer_numbers[name]:
            continue
        index = layout.find_layer(*layer_numbers[name][kind])
        if index is not None:
            found += sum(cell.shapes(index).size() for cell in cells)
    if name in EMPTY_ALLOWED:
        say(f"density: {name} has {found} shapes, and may be empty")
    else:
        check(found > 0, f"{name} has shapes ({found} in the cell definitions)")

# list the macros and whether they are drawn
metal1 = layout.find_layer(*layer_numbers["Metal1"]["drw"])
macros = {}
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith(MACRO_PREFIX):
        drawn = metal1 is not None and not master.dbbox(metal1).empty()
        entry = macros.setdefault(master.name, {"count": 0, "area": 0.0, "drawn": drawn,
                                                "empty": sum(1 for index in master.called_cells()
                                                             if layout.cell(index).bbox().empty())})
        entry["count"] += 1
        entry["area"] += instance.dbbox().area()
del layout
if tally.failed:
    stop()

# run the deck on a copy that also writes every window's density
# The copy writes the global area and each window's area of every layer to a
# table. The windows come from the deck's own with_density_backup, so they
# match the rule windows, and the rules themselves run unchanged.
anchor = "logger.info('Starting IHP-SG13G2 DENSITY DRC rules.')"
if deck_text.count(anchor) != 1:
    check(False, f"cannot find the start of the rules in {DECK}")
    stop()
measure = """
density_engine = chip_for_density.instance_variable_get(:@engine)
density_dbu = density_engine.dbu
File.open($density_table, 'w') do |table|
  table.puts('layer,kind,left,bottom,right,top,material_um2,area_um2')
  [['Activ', activ, 'AFil_g_w'], ['GatPoly', poly, 'MFil_h_w'], ['Metal1', metal1, 'MFil_h_w'],
   ['Metal2', metal2, 'MFil_h_w'], ['Metal3', metal3, 'MFil_h_w'], ['Metal4', metal4, 'MFil_h_w'],
   ['Metal5', metal5, 'MFil_h_w'], ['TopMetal1', topmetal1, 'MFil_h_w'], ['TopMetal2', topmetal2, 'MFil_h_w'],
   ['LBE', lbe_drw, nil]].each do |name, layer, window_key|
    logger.info("Measuring #{name} density")
    table.puts([name, 'global', chip_bbox.left, chip_bbox.bottom, chip_bbox.right, chip_bbox.top,
                layer.area, chip_area].join(','))
    next unless window_key
    size = drc_rules[window_key].to_f
    merged_layer = layer.merged
    windows = merged_layer.with_density_backup(0.0..1.0, tile_size(size.um), tile_step((0.5 * size).um),
                                               density_tile_boundary, chip_bbox)
    seen = {}
    windows.data.each do |polygon|
      box = polygon.bbox
      next if seen[box.to_s]
      seen[box.to_s] = true
      window_layer = DRC::DRCLayer::new(density_engine, RBA::Region::new(box))
      window_area = window_layer.and(chip_for_density).area
      material = merged_layer.data.area(box) * density_dbu * density_dbu
      table.puts([name, 'window', box.left * density_dbu, box.bottom * density_dbu, box.right * density_dbu,
                  box.top * density_dbu, material, window_area].join(','))
    end
    merged_layer.forget
  end
end
"""
deck_copy = os.path.join(args.out, "density_measure.drc")
with open(deck_copy, "w") as stream:
    stream.write(deck_text.replace(anchor, anchor + "\n" + measure))
# The deck opens relative paths from the GDS's folder, so every path is absolute.
out = os.path.abspath(args.out)
table_path = os.path.join(out, "density_windows.csv")
rdb_path = os.path.join(out, "density.lyrdb")
log_path = os.path.join(out, "density_deck.log")
for path in (table_path, rdb_path, log_path):
    if os.path.exists(path):
        os.remove(path)
switches = {"input": os.path.abspath(gds), "topcell": args.top, "report": rdb_path, "log": log_path,
            "threads": args.threads, "run_mode": "deep", "precheck_drc": "false", "density_sanity": "false",
            "drc_json_default": DEFAULT_VALUES, "drc_json": TECH_VALUES if os.path.exists(TECH_VALUES) else DEFAULT_VALUES,
            "density_table": table_path}
command = ["klayout", "-b", "-r", deck_copy]
for key, value in switches.items():
    command += ["-rd", f"{key}={value}"]
say(f"density: running the kit's density deck on {gds}, {args.threads} threads")
deck_start = time.time()
status, lines = run(command, os.path.join(args.out, "klayout.log"), args.timeout,
                    echo=r"Executing rule|Measuring|Using bbox|No prBoundary|Using prBoundary|Using EdgeSeal|completed in")
deck_minutes = (time.time() - deck_start) / 60
finished = any("KLayout DRC run for density table completed" in line for line in lines)
check(status == 0 and finished and os.path.exists(rdb_path) and os.path.exists(table_path),
      f"the deck ran to its end in {deck_minutes:.1f} minutes (exit {status})")
if tally.failed:
    stop()

# read the deck's markers
executed = [match.group(1) for line in lines for match in [re.search(r"Executing rule (\S+)", line)] if match]
markers = {}
marked_windows = []
try:
    database = ElementTree.parse(rdb_path).getroot()
    for item in database.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        markers[category] = markers.get(category, 0) + 1
        texts = " ".join(value.text or "" for value in item.iter("value"))
        box = re.search(r"window_bbox_um\s*:\s*\(([-0-9.]+),([-0-9.]+)\)\s*-\s*\(([-0-9.]+),([-0-9.]+)\)", texts)
        ratio = re.search(r"ratio_percent\s*:\s*([-0-9.]+)", texts)
        if box and ratio:
            marked_windows.append((category, tuple(float(number) for number in box.groups()), float(ratio.group(1))))
except ElementTree.ParseError as error:
    check(False, f"cannot parse {rdb_path}: {error}")
    stop()
for name in rules:
    if name not in executed:
        check(False, f"the deck did not run rule {name}")
unknown = [name for name in executed if name not in rules and not name.startswith("Slt.i_")]
for name in unknown:
    check(False, f"the deck ran rule {name}, which this analysis does not know")
slits = {name: markers.get(name, 0) for name in executed if name.startswith("Slt.i_")}

# read the table of densities
figures = {name: {"global": None, "windows": []} for name in LAYERS}
with open(table_path) as stream:
    for row in csv.DictReader(stream):
        entry = {"box": tuple(float(row[key]) for key in ("left", "bottom", "right", "top")),
                 "material": float(row["material_um2"]), "area": float(row["area_um2"])}
        entry["ratio"] = entry["material"] / entry["area"] if entry["area"] > 0 else 0.0
        if row["kind"] == "global":
            figures[row["layer"]]["global"] = entry
        else:
            figures[row["layer"]]["windows"].append(entry)
for name in LAYERS:
    if figures[name]["global"] is None:
        check(False, f"the deck wrote no global density of {name}")
    elif name not in EMPTY_ALLOWED:
        check(figures[name]["global"]["material"] > 0, f"{name} has area after the deck's derivation")
if tally.failed:
    stop()

# check that every layer saw the same window grid
grids = {name: sorted(entry["box"] for entry in figures[name]["windows"]) for name in LAYERS if name != "LBE"}
grid = grids["Metal1"]
for name, boxes in grids.items():
    if boxes != grid and not (name in EMPTY_ALLOWED and figures[name]["global"]["material"] == 0):
        check(False, f"{name} has {len(boxes)} windows, Metal1 has {len(grid)}")

# check the table against the densities that the deck wrote on its markers
differences = []
for category, box, ratio in marked_windows:
    entries = [entry for entry in figures.get(layer_name(category), {}).get("windows", [])
               if all(abs(a - b) < 0.002 for a, b in zip(entry["box"], box))]
    if len(entries) != 1 or abs(entries[0]["ratio"] * 100 - ratio) > 0.002:
        differences.append(f"{category} {box}")
check(not differences,
      f"{len(marked_windows)} marked windows have the density of the table"
      + (f", except {', '.join(differences[:4])}" if differences else ""))
chip = figures["Metal1"]["global"]
chip_box = chip["box"]
sizes = {(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for box in grid}
window_sizes = {rule["window_size"] for rule in rules.values() if rule["window"]}
size = next(iter(window_sizes))
check(len(window_sizes) == 1 and sizes == {(size, size)},
      f"{len(grid)} windows of {sizes} um, the deck's window being {window_sizes} um")
columns = sorted({box[0] for box in grid})
rows = sorted({box[1] for box in grid})

# rules and figures
step = columns[1] - columns[0] if len(columns) > 1 else 0.0
say()
say(f"Metal density of {args.top}" + (f", run {args.run}" if args.run else ""))
say(f"GDS: {os.path.abspath(gds)}")
say(f"deck: {DECK}, values from {values_source}")
say(f"chip area: {chip_box[2] - chip_box[0]:.2f} x {chip_box[3] - chip_box[1]:.2f} um = {chip['area']:.0f} um2,"
    f" from ({chip_box[0]:.2f}, {chip_box[1]:.2f})")
say(f"windows: {len(grid)} of {size:g} x {size:g} um at a step of {step:g} um, left edges at"
    f" x = {', '.join(f'{x:.2f}' for x in columns)}, bottom edges at y = {', '.join(f'{y:.2f}' for y in rows)}")
for name, entry in sorted(macros.items()):
    state = "drawn" if entry["drawn"] else "a black box, counted as empty"
    say(f"macro {name}: {entry['count']} placed, {entry['area']:.0f} um2, {state},"
        f" {entry['empty']} of its cells empty")
say()
say(f"{'rule':<9} {'layer':<10} {'bound':<5} {'limit':>6}  area")
for rule in sorted(rules.values(), key=lambda rule: LAYERS.index(rule["layer"])):
    area = f"any {rule['window_size']:g} x {rule['window_size']:g} um window" if rule["window"] else "whole chip"
    say(f"{rule['name']:<9} {rule['layer']:<10} {rule['bound']:<5} {rule['limit'] * 100:5.1f}%  {area}")
say()
say(f"{'layer':<10} {'global':>7} {'window min':>10}  {'window':<31} {'window max':>10}  {'window':<31} {'below':>5} {'above':>5}")


def place(entry):
    box = entry["box"]
    return f"({box[0]:.1f},{box[1]:.1f})-({box[2]:.1f},{box[3]:.1f})"


summary = []
for name in LAYERS:
    own = [rule for rule in rules.values() if rule["layer"] == name]
    global_ratio = figures[name]["global"]["ratio"]
    windows = figures[name]["windows"]
    low = min(windows, key=lambda entry: entry["ratio"]) if windows else None
    high = max(windows, key=lambda entry: entry["ratio"]) if windows else None
    window_min = [rule for rule in own if rule["window"] and rule["bound"] == "min"]
    window_max = [rule for rule in own if rule["window"] and rule["bound"] == "max"]
    below = sum(markers.get(rule["name"], 0) for rule in window_min)
    above = sum(markers.get(rule["name"], 0) for rule in window_max)
    low_text = (f"{low['ratio'] * 100:9.2f}%  {place(low):<31}") if low else f"{'-':>10}  {'':<31}"
    high_text = (f"{high['ratio'] * 100:9.2f}%  {place(high):<31}") if high else f"{'-':>10}  {'':<31}"
    say(f"{name:<10} {global_ratio * 100:6.2f}% {low_text} {high_text}"
        f" {str(below) if window_min else '-':>5} {str(above) if window_max else '-':>5}")
    summary.append({"layer": name, "rules": own, "global": global_ratio, "low": low, "high": high})

    # compare the deck's markers with the table
    for rule in own:
        count = markers.get(rule["name"], 0)
        if rule["window"]:
            if rule["bound"] == "min":
                strict = sum(entry["ratio"] < rule["limit"] - 1e-6 for entry in windows)
                loose = sum(entry["ratio"] <= rule["limit"] + 1e-6 for entry in windows)
            else:
                strict = sum(entry["ratio"] > rule["limit"] + 1e-6 for entry in windows)
                loose = sum(entry["ratio"] >= rule["limit"] - 1e-6 for entry in windows)
        else:
            beyond = global_ratio < rule["limit"] if rule["bound"] == "min" else global_ratio > rule["limit"]
            strict = loose = int(beyond)
        if not strict <= count <= loose:
            check(False, f"{rule['name']}: the deck marked {count}, the table gives {strict} to {loose}")
say()

# what fill must add, and what it cannot mend
for entry in summary:
    for rule in entry["rules"]:
        count = markers.get(rule["name"], 0)
        if rule["bound"] == "min" and count:
            if rule["window"]:
                shortfall = (rule["limit"] - entry["low"]["ratio"]) * entry["low"]["area"]
                say(f"density: fill  {rule['name']}: {count} windows below {rule['limit'] * 100:g}%, the emptiest"
                    f" {place(entry['low'])} at {entry['low']['ratio'] * 100:.2f}% needs {shortfall:.0f} um2 more"
                    f" {entry['layer']}")
            else:
                shortfall = (rule["limit"] - entry["global"]) * chip["area"]
                say(f"density: fill  {rule['name']}: global {entry['global'] * 100:.2f}% below"
                    f" {rule['limit'] * 100:g}%, {shortfall:.0f} um2 more {entry['layer']} over the block")
        if rule["bound"] == "max":
            if rule["window"]:
                over = [window for window in figures[entry["layer"]]["windows"] if window["ratio"] > rule["limit"]]
                text = ", ".join(f"{place(window)} {window['ratio'] * 100:.2f}%" for window in over)
                check(count == 0, f"{entry['layer']} windows within {rule['name']} maximum {rule['limit'] * 100:g}%"
                      + (f": {count} above, {text}" if count else ""))
            else:
                check(count == 0, f"{entry['layer']} global {entry['global'] * 100:.2f}% within {rule['name']}"
                      f" maximum {rule['limit'] * 100:g}%")
for name, count in slits.items():
    check(count == 0, f"{name}: {count} markers of slits in wide metal")
say(f"density: the deck took {deck_minutes:.1f} minutes, the whole analysis {(time.time() - started) / 60:.1f}")
stop()
