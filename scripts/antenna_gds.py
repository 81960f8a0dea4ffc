#!/usr/bin/env python3
"""Antenna ratios measured on the GDS, with the metal inside the macros."""

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a net as protected at every layer once any diode or
# driver diffusion joins it, even one that only a higher metal joins. These
# edits count a layer's metal only while nothing joins the gate's part of the
# net at that layer, and clear the diode flag that would raise the limit.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

RATIO_KEYS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"ANTENNA GDS FAIL {message}", flush=True)
    sys.exit(1)


def strict_deck(pdk_root, out):
    decks = Path(pdk_root) / DECKS
    source = decks / "antenna.drc"
    if not source.is_file():
        fail(f"no deck {source}")
    text = source.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            fail(f"the deck has no line that matches {pattern!r}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    if count != 1:
        fail("the deck sets script_dir on no line or on several")
    deck = out / "strict.drc"
    deck.write_text(text)
    rules = json.loads((decks / "sg13g2_tech_default.json").read_text())["drc_rules"]
    return deck, float(rules["Ant_b"])


# macro sizes from the LEFs and component places from the DEF
def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no COMPONENTS section")
    boxes = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height, name, master))
    return boxes


def owner(boxes, x, y):
    for x0, y0, x1, y1, name, master in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "top level"


def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: (") or text.startswith("box: ("):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        yield category, polygon, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow", type=float, default=220.0,
                        help="highest metal ratio that may stand; every ratio over the limit is listed")
    parser.add_argument("--def", dest="def_path", help="DEF of the GDS, to name the cell of each gate")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    # klayout takes a relative report path from the GDS's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS {args.gds}")

    # run the strict copy of the deck
    deck, limit = strict_deck(pdk_root, out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna_gds: {' '.join(command)}", flush=True)
    with open(out / "klayout.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"klayout ran over {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {out / 'klayout.log'}")
    log_text = (out / "klayout.log").read_text()
    if "Executing rule Ant.i" not in log_text or re.search(r"(?m)^ERROR", log_text):
        fail(f"the deck did not end cleanly, see {out / 'klayout.log'}")

    boxes = []
    if args.def_path:
        boxes = read_components(args.def_path, read_sizes(args.lef))

    # One line per net, at the lowest metal over the limit. Every gate shape
    # of a net carries the same ratios, so the ratios and the cell name the net.
    layers = list(RATIO_KEYS)
    nets = {}
    others = []
    for category, point, values in read_items(report):
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or match.group(1) not in RATIO_KEYS or point is None:
            others.append((category, point))
            continue
        layer = match.group(1)
        ratio = values.get(RATIO_KEYS[layer])
        if ratio is None:
            fail(f"an item of {category} carries no {RATIO_KEYS[layer]}")
        cell = owner(boxes, *point)
        ratios = tuple(sorted((name, round(value, 6)) for name, value in values.items()
                              if name.endswith("_ratio") and not name.startswith("sum")))
        net = nets.setdefault((cell, ratios), {"cell": cell, "layer": layer, "ratio": ratio, "peak": ratio,
                                               "shapes": set()})
        if layers.index(layer) < layers.index(net["layer"]):
            net["layer"], net["ratio"] = layer, ratio
        net["peak"] = max(net["peak"], ratio)
        net["shapes"].add((round(point[0], 3), round(point[1], 3)))

    over = sorted(nets.values(), key=lambda net: (-net["peak"], min(net["shapes"])))
    failing = [net for net in over if net["peak"] > args.allow]
    lines = [f"# strict antenna deck on {args.gds}, limit {limit:g}, ratios up to {args.allow:g} may stand",
             "# first gate shape x y, cell, gate shapes, first metal over the limit, ratio there, "
             "highest cumulative ratio"]
    for net in over:
        verdict = "FAIL" if net["peak"] > args.allow else "stands"
        x, y = min(net["shapes"])
        lines.append(f"{x:.3f} {y:.3f} {net['cell']} {len(net['shapes'])} {net['layer']} {net['ratio']:.1f} "
                     f"{net['peak']:.1f} {verdict}")
    for category, point in others:
        where = f"{point[0]:.3f} {point[1]:.3f} {owner(boxes, *point)}" if point else "no place"
        lines.append(f"{where} {category} FAIL")
    (out / "antenna_gds.rpt").write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"antenna_gds: {line}")

    print(f"antenna_gds: {len(over)} nets over the limit of {limit:g}, {len(failing)} over {args.allow:g}, "
          f"{len(others)} items of other rules")
    if failing or others:
        fail(f"{len(failing)} nets over {args.allow:g} and {len(others)} items of other rules, "
             f"see {out / 'antenna_gds.rpt'}")
    print(f"ANTENNA GDS PASS {len(over)} nets over {limit:g}, none over {args.allow:g}, on {args.gds}")


if __name__ == "__main__":
    main()
