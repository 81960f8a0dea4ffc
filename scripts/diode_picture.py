# Antenna diodes beside the SRAM pins
#
# Run as: openroad -python -no_splash -exit scripts/diode_picture.py DATABASE PNG X0 Y0 X1 Y1 (um)

import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

database, png_path = sys.argv[-6], sys.argv[-5]
window = [float(value) for value in sys.argv[-4:]]
width_px = 900

diode = (0xd6, 0x27, 0x28)
cell = (0xc8, 0xc8, 0xc8)
macro = (0x40, 0x40, 0x40)

# read the database
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
x_min, y_min, x_max, y_max = (round(value * dbu) for value in window)
scale = width_px / (x_max - x_min)
height_px = int((y_max - y_min) * scale) + 1
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)

# paint the instances in the window, diodes last
count = 0
instances = sorted(block.getInsts(), key=lambda instance: instance.getMaster().getName() == "sg13g2_antennanp")
for instance in instances:
    master = instance.getMaster()
    if not instance.isPlaced() or master.getName().startswith("sg13g2_fill"):
        continue
    box = instance.getBBox()
    if box.xMax() < x_min or box.xMin() > x_max or box.yMax() < y_min or box.yMin() > y_max:
        continue
    x0 = max(0, int((box.xMin() - x_min) * scale))
    x1 = min(width_px, max(x0 + 1, int((box.xMax() - x_min) * scale)))
    y0 = max(0, height_px - int((box.yMax() - y_min) * scale))
    y1 = min(height_px, max(y0 + 1, height_px - int((box.yMin() - y_min) * scale)))
    if master.getName() == "sg13g2_antennanp":
        colour = diode
        count += 1
    else:
        colour = macro if master.isBlock() else cell
    # leave a pixel between standard cells so that each shows
    image[y0:y1, x0:max(x0 + 1, x1 - 1)] = colour

# write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"picture: {png_path}, {width_px} x {height_px} pixels, {count} diodes")
