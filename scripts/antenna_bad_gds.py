"""A small layout with planted antenna faults, for make bad-inputs (scripts/antenna_strict.py).

Usage: antenna_bad_gds.py STDCELL_GDS OUT_GDS

Writes the top cell antenna_test: three sg13g2_inv_1 cells, each with 72 um2 of Metal2 on its
input A (a ratio of about 300 on Metal2 over the pin's 0.2418 um2 of gate, against the kit's
limit of 200):
  bare    no diode: a fault for the kit's deck and for the stricter copy
  low     a sg13g2_antennanp joined to the pin by Metal1: no fault for either deck
  high    a sg13g2_antennanp joined only through Metal3: a fault for the stricter copy, which
          counts a diode only from the metal that joins it, and none for the kit's deck
The check must report bare and high, at the cells' places, and must not report low. The
cells' layouts come from the kit's GDS at run time; nothing of them is written here.
"""
import sys

import klayout.db as db

STDCELL_GDS, OUT_GDS = sys.argv[1:3]

layout = db.Layout()
layout.read(STDCELL_GDS)
dbu = layout.dbu
top = layout.create_cell("antenna_test")
layers = {name: layout.layer(number, 0) for name, number in
          (("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30))}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))


def place(name, x, y):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"antenna_bad_gds: no cell {name} in {STDCELL_GDS}")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


def via1(x, y):
    # a 0.19 um cut with Metal1 and Metal2 pads around it
    box("Via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box("Metal1", x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box("Metal2", x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def via2(x, y):
    box("Via2", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box("Metal2", x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box("Metal3", x - 0.15, y - 0.15, x + 0.15, y + 0.15)


# the inverter's pin A spans x 0.31 to 0.625 and y 1.52 to 1.85 (its LEF)
pin_x, pin_y = 0.47, 1.685
for row, case in enumerate(("bare", "low", "high")):
    x0, y0 = 0.0, row * 30.0
    place("sg13g2_inv_1", x0, y0)
    # 240 um of Metal2 0.3 um wide, away from the cell to the east
    via1(x0 + pin_x, y0 + pin_y)
    box("Metal2", x0 + pin_x - 0.15, y0 + pin_y - 0.15, x0 + pin_x + 240.0, y0 + pin_y + 0.15)
    diode_x = x0 + 10.0
    if case == "low":
        place("sg13g2_antennanp", diode_x, y0)
        # Metal1 from the inverter's pin to the diode's pin (x 0.38 to 0.98, y 1.13 to 2.68)
        box("Metal1", x0 + pin_x - 0.15, y0 + pin_y - 0.15, diode_x + 0.7, y0 + pin_y + 0.15)
    elif case == "high":
        place("sg13g2_antennanp", diode_x, y0 + 10.0)
        # the diode's pin up to Metal3, across, and down onto the Metal2 wire at x0 + 200
        dx, dy = diode_x + 0.68, y0 + 10.0 + 1.9
        via1(dx, dy)
        via2(dx, dy)
        box("Metal3", dx - 0.15, dy - 0.15, x0 + 200.15, dy + 0.15)
        box("Metal3", x0 + 199.85, y0 + pin_y - 0.15, x0 + 200.15, dy + 0.15)
        via2(x0 + 200.0, y0 + pin_y)

layout.write(OUT_GDS)
print(f"antenna_bad_gds: wrote {OUT_GDS} (cells bare, low, high at y 0, 30 and 60 um)")
