# ------------------------------------------------------------------
# antenna_plate.py  Bad input of the strict antenna check: a gate on a large plate
# ------------------------------------------------------------------
"""Writes a GDS that the strict antenna check must fail, in KLayout's Python.

Usage: antenna_plate.py CELL_GDS OUT_GDS

The top cell antenna_plate holds one sg13g2_inv_1 from CELL_GDS and a Metal1 plate of 100 x 100 um outside it,
joined to the inverter's input pin by a Metal1 strip. The input's gate area is 0.2418 um2 (the cell's LEF), so the
plate's 10,000 um2 of Metal1 give a ratio of about 41,000, over both the 200 allowed without a diode and the 20,000
allowed with one. No diode joins the net.
"""

import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    cell_gds, out_gds = sys.argv[1:3]
    layout = db.Layout()
    layout.read(cell_gds)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"antenna_plate: no sg13g2_inv_1 in {cell_gds}")
    top = layout.create_cell("antenna_plate")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(*METAL1)
    um = lambda value: int(round(value / layout.dbu))
    # Input pin A of sg13g2_inv_1 spans x 0.31 to 0.625 and y 1.52 to 1.85; the strip runs west from it at y 1.6
    # to 1.8, clear of the supply rails, to the plate.
    top.shapes(metal1).insert(db.Box(um(-5.0), um(1.6), um(0.45), um(1.8)))
    top.shapes(metal1).insert(db.Box(um(-105.0), um(-48.3), um(-5.0), um(51.7)))
    # Only the new top cell and what it uses are written.
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out_gds, options)
    print(f"antenna_plate: {out_gds}, one sg13g2_inv_1 with 10,000 um2 of Metal1 on its input")


if __name__ == "__main__":
    main()
