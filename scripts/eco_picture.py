# Picture of what an ECO changed
#
# Run as: openroad -python -no_splash -exit scripts/eco_picture.py START FINAL PNG

import struct
import sys
import zlib

import numpy
import odb

start_path, final_path, png_path = sys.argv[-3], sys.argv[-2], sys.argv[-1]
width_px = 900
margin_um = 40.0
added = (0xd6, 0x27, 0x28)
removed = (0x1f, 0x77, 0xb4)
kept = (0xc8, 0xc8, 0xc8)
macro = (0x40, 0x40, 0x40)
wire = (0xff, 0x7f, 0x0e)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"eco_picture: cannot read {path}")
    return database.getChip().getBlock()


def is_fill(instance):
    return instance.getMaster().getName().startswith("sg13g2_fill")


# find the added and removed cells
start = load(start_path)
final = load(final_path)
start_boxes = {inst.getName(): inst.getBBox() for inst in start.getInsts() if not is_fill(inst)}
final_names = {inst.getName() for inst in final.getInsts()}
added_boxes = [inst.getBBox() for inst in final.getInsts() if inst.getName() not in start_boxes and not is_fill(inst)]
removed_boxes = [box for name, box in start_boxes.items() if name not in final_names]
print(f"eco_picture: {len(added_boxes)} cells added, {len(removed_boxes)} removed", flush=True)


# find the cells that a metal-only change rewired, and the wires of their nets
def pins(instance):
    return {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in instance.getITerms()
            if iterm.getNet() is not None and not iterm.getNet().isSpecial()}


start_pins = {inst.getName(): pins(inst) for inst in start.getInsts() if not is_fill(inst)}
rewired_boxes = []
rewired_nets = set()
for instance in final.getInsts():
    name = instance.getName()
    if name not in start_pins or is_fill(instance):
        continue
    now = pins(instance)
    if now != start_pins[name]:
        rewired_boxes.append(instance.getBBox())
        rewired_nets |= {net for pin, net in now.items() if start_pins[name].get(pin) != net}
        rewired_nets |= {net for pin, net in start_pins[name].items() if now.get(pin) != net}
# Each net on a changed pin is drawn as lines from its driver to its loads.
def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flight_lines = []
for name in sorted(rewired_nets):
    net = final.findNet(name)
    if net is None:
        continue
    ends = [(iterm.isOutputSignal(), center(iterm.getInst().getBBox())) for iterm in net.getITerms()]
    drivers = [point for output, point in ends if output]
    flight_lines += [(drivers[0], point) for output, point in ends if drivers and not output]
print(f"eco_picture: {len(rewired_boxes)} cells rewired, {len(rewired_nets)} nets on their changed pins", flush=True)
if not added_boxes and not removed_boxes and not rewired_boxes:
    sys.exit("eco_picture: nothing changed")

# frame the changes
dbu = final.getDbUnitsPerMicron()
changed = added_boxes + removed_boxes + rewired_boxes
x_low = min(box.xMin() for box in changed) - margin_um * dbu
x_high = max(box.xMax() for box in changed) + margin_um * dbu
y_low = min(box.yMin() for box in changed) - margin_um * dbu
y_high = max(box.yMax() for box in changed) + margin_um * dbu
scale = width_px / (x_high - x_low)
height_px = int((y_high - y_low) * scale) + 1
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - x_low) * scale)
    x1 = max(x0 + 1, int((box.xMax() - x_low) * scale))
    y0 = height_px - int((box.yMax() - y_low) * scale)
    y1 = max(y0 + 1, height_px - int((box.yMin() - y_low) * scale))
    x0, x1 = max(0, x0), min(width_px, x1)
    y0, y1 = max(0, y0), min(height_px, y1)
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = colour


# paint kept cells, then removed ones, the rewired nets, and added and rewired cells on top
for instance in final.getInsts():
    if instance.isPlaced() and not is_fill(instance) and instance.getMaster().getType() != "CORE_WELLTAP":
        paint(instance.getBBox(), macro if instance.getMaster().isBlock() else kept)
for box in removed_boxes:
    paint(box, removed)
for (x0, y0), (x1, y1) in flight_lines:
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        column = int((x - x_low) * scale)
        row = height_px - 1 - int((y - y_low) * scale)
        if 0 <= column < width_px and 0 <= row < height_px:
            image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = wire
for box in added_boxes + rewired_boxes:
    paint(box, added)

# write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"eco_picture: wrote {png_path}, {(x_high - x_low) / dbu:.0f} by {(y_high - y_low) / dbu:.0f} um "
      f"from ({x_low / dbu:.0f}, {y_low / dbu:.0f})", flush=True)
