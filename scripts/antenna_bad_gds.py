"""A small layout with planted antenna faults, for make bad-inputs (scripts/antenna_strict.py).

Usage: antenna_bad_gds.py STDCELL_GDS OUT_GDS

Writes the top cell antenna_test: four sg13g2_inv_1 cells. The first three have 72 um2 of
Metal2 on their input A (a cumulative metal ratio of about 300 over the pin's 0.2418 um2 of
gate, against the kit's limit of 200):
  bare    no diode: a fault for the kit's deck and for the stricter copy
  low     a sg13g2_antennanp joined to the pin by Metal1: no fault for either deck
  high    a sg13g2_antennanp joined only through Metal3: a fault for the stricter copy, which
          counts a diode only from the metal that joins it, and none for the kit's deck
The fourth has no diode; its input's Metal2 carries a row of 140 Via2 cuts, which with the
pin's Via1 cut make 5.09 um2 of via (the deck counts a via layer's cuts over the metals below
it, so a Via1 row would have to sit on Metal1 joined to the pin):
  via     a cumulative via ratio of about 21 against the kit's limit of 20, with a cumulative
          metal ratio of about 150, under its limit: a fault of the via rule alone
The check must report bare, high and via, at the cells' places, and must not report low. The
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
for row, case in enumerate(("bare", "low", "high", "via")):
    x0, y0 = 0.0, row * 30.0
    place("sg13g2_inv_1", x0, y0)
    via1(x0 + pin_x, y0 + pin_y)
    if case == "via":
        # Metal2 from the pin to 5 um east of the cell's origin and on, with 140 Via2 cuts at
        # a 0.41 um pitch (0.19 um cut, 0.22 um space) under a Metal3 strip 0.3 um wide
        first, cuts, pitch = x0 + 5.0, 140, 0.41
        last = first + (cuts - 1) * pitch
        box("Metal2", x0 + pin_x - 0.15, y0 + pin_y - 0.15, last + 0.15, y0 + pin_y + 0.15)
        box("Metal3", first - 0.15, y0 + pin_y - 0.15, last + 0.15, y0 + pin_y + 0.15)
        for cut in range(cuts):
            x = first + cut * pitch
            box("Via2", x - 0.095, y0 + pin_y - 0.095, x + 0.095, y0 + pin_y + 0.095)
        continue
    # 240 um of Metal2 0.3 um wide, away from the cell to the east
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
print(f"antenna_bad_gds: wrote {OUT_GDS} (cells bare, low, high and via at y 0, 30, 60 and 90 um)")
