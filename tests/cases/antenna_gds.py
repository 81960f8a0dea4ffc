"""SRAM input with a long Metal3 wire, with and without a diode beside it."""

import os
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"
PIN_X = 114.73

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def main():
    kind, path = sys.argv[1], sys.argv[2]
    libraries = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(libraries, "sg13g2_sram/gds", SRAM + ".gds"))
    layout.read(os.path.join(libraries, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell(SRAM).cell_index(), db.DTrans(0, 0)))

    def draw(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # A_ADDR[0] down to a 600 um Metal3 wire
    draw(METAL2, PIN_X - 0.13, -3.0, PIN_X + 0.13, 0.26)
    draw(VIA2, PIN_X - 0.095, -2.9, PIN_X + 0.095, -2.71)
    draw(METAL3, PIN_X - 0.15, -3.0, PIN_X + 600.15, -2.6)

    # a diode 10 um below the pin, joined on Metal2
    if kind == "diode":
        diode = layout.cell("sg13g2_antennanp")
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(PIN_X - 0.7, -12.0)))
        draw(METAL2, PIN_X - 0.13, -10.5, PIN_X + 0.13, -2.9)
        draw(VIA1, PIN_X - 0.095, -10.3, PIN_X + 0.095, -10.11)
        draw(METAL1, PIN_X - 0.3, -10.45, PIN_X + 0.3, -9.9)
    elif kind != "bare":
        sys.exit(f"unknown case {kind}")
    layout.write(path)


if __name__ == "__main__":
    main()
