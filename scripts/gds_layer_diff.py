#!/usr/bin/env python3
# Mask layers changed between two GDS

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the release before the change")
parser.add_argument("--after", required=True, help="GDS of the release with the change")
parser.add_argument("--lyp", required=True, help="layer properties file that names the layers")
parser.add_argument("--out", required=True, help="table of the changed layers")
parser.add_argument("--expect", help="comma-separated layer names that must be exactly the changed ones")
parser.add_argument("--broken", action="store_true", help="add one Metal5 box to the GDS after, which must show")
arguments = parser.parse_args()
start = time.time()


def fail(message):
    print(f"gds_diff: FAIL  {message}", flush=True)
    sys.exit(1)


# name the layers from the layer properties
names = {}
for path in (arguments.before, arguments.after, arguments.lyp):
    if not os.path.isfile(path):
        fail(f"file {path} not found")
text = open(arguments.lyp).read()
for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
    names[(int(layer), int(datatype))] = name
if not names:
    fail(f"no layer names in {arguments.lyp}")

# read both layouts
layouts = {}
for role, path in (("before", arguments.before), ("after", arguments.after)):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        fail(f"{path} has no single top cell")
    layouts[role] = layout
    print(f"gds_diff: {role} {path}, {layout.cells()} cells, top {layout.top_cell().name}", flush=True)


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def cell_shapes(layout, cell):
    """Shapes of one cell by layer name, as sorted strings, without its instances."""
    shapes = collections.defaultdict(list)
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        for shape in cell.shapes(index).each():
            shapes[name].append(str(shape))
    return {name: sorted(found) for name, found in shapes.items()}


def cell_layers(layout):
    """Layers that each cell holds, its subcells included."""
    layers = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        found = {layer_name(layout.get_info(index)) for index in layout.layer_indexes()
                 if not cell.shapes(index).is_empty()}
        for instance in cell.each_inst():
            found |= layers[instance.cell_index]
        layers[cell_index] = found
    return layers


# plant a Metal5 box at the top
if arguments.broken:
    layout = layouts["after"]
    metal5 = next((info for info in (layout.get_info(index) for index in layout.layer_indexes())
                   if layer_name(info) == "Metal5.drawing"), None)
    if metal5 is None:
        fail("no Metal5.drawing layer in the GDS after")
    box = layout.top_cell().bbox()
    layout.top_cell().shapes(layout.layer(metal5)).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
    print("gds_diff: broken copy, one Metal5 box added at the top", flush=True)

# compare the subcells, which must be equal
changed = collections.Counter()
only = {"before": collections.Counter(), "after": collections.Counter()}
before, after = layouts["before"], layouts["after"]
top_before, top_after = before.top_cell(), after.top_cell()
cells_before = {before.cell(index).name: before.cell(index) for index in range(before.cells())}
cells_after = {after.cell(index).name: after.cell(index) for index in range(after.cells())}
for name in sorted(set(cells_before) | set(cells_after)):
    if name in (top_before.name, top_after.name):
        continue
    if name not in cells_before or name not in cells_after:
        layout = before if name in cells_before else after
        layers = cell_layers(layout)[(cells_before.get(name) or cells_after.get(name)).cell_index()]
        for layer in layers:
            changed[layer] += 1
        print(f"gds_diff: cell {name} only in the GDS {'before' if name in cells_before else 'after'}", flush=True)
        continue
    shapes_before = cell_shapes(before, cells_before[name])
    shapes_after = cell_shapes(after, cells_after[name])
    for layer in set(shapes_before) | set(shapes_after):
        if shapes_before.get(layer, []) != shapes_after.get(layer, []):
            changed[layer] += 1
            print(f"gds_diff: cell {name} differs on {layer}", flush=True)

# compare the top cell's own shapes
shapes_before = cell_shapes(before, top_before)
shapes_after = cell_shapes(after, top_after)
for layer in sorted(set(shapes_before) | set(shapes_after)):
    first = collections.Counter(shapes_before.get(layer, []))
    second = collections.Counter(shapes_after.get(layer, []))
    removed = sum((first - second).values())
    added = sum((second - first).values())
    if removed or added:
        changed[layer] += removed + added
        only["before"][layer] += removed
        only["after"][layer] += added

# compare the top cell's instances, each on the layers that its cell holds
def instances(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return found


layers_before = {before.cell(index).name: layers for index, layers in cell_layers(before).items()}
layers_after = {after.cell(index).name: layers for index, layers in cell_layers(after).items()}
instances_before = instances(before, top_before)
instances_after = instances(after, top_after)
for role, difference, layers in (("before", instances_before - instances_after, layers_before),
                                 ("after", instances_after - instances_before, layers_after)):
    for (cell, _, _), count in difference.items():
        for layer in layers[cell]:
            changed[layer] += count
            only[role][layer] += count

# write the table
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write("layer\tonly_before\tonly_after\n")
    for layer in sorted(changed):
        stream.write(f"{layer}\t{only['before'][layer]}\t{only['after'][layer]}\n")
for layer in sorted(changed):
    print(f"gds_diff: layer {layer} differs, {only['before'][layer]} shapes or instances only before, "
          f"{only['after'][layer]} only after", flush=True)
masks = sorted({layer.split(".")[0] for layer in changed})
print(f"gds_diff: {len(changed)} layers differ, masks {', '.join(masks) if masks else 'none'}, "
      f"{time.time() - start:.0f} s", flush=True)

# judge against the expected masks
if arguments.expect is not None:
    expected = sorted(name for name in arguments.expect.split(",") if name)
    if masks != expected:
        fail(f"masks {', '.join(masks) or 'none'} differ, {', '.join(expected) or 'none'} expected")
print("gds_diff: PASS", flush=True)
