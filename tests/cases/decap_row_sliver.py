# ------------------------------------------------------------------
# decap_row_sliver.py  Bad input of the decap rows: Metal1 too near a rail
# ------------------------------------------------------------------
"""Writes a control row that the decap DRC run must fail, in KLayout's Python.

Usage: decap_row_sliver.py CELL_GDS OUT_GDS

The top cell decap_row_sliver holds two abutting sg13g2_fill_8 in an N row and a Metal1 box of 2.00 x 0.30 um
over their joint, 0.10 um below the VDD rail, which starts at y 3.56. Rule M1.b asks 0.18 um.
"""

import sys

import klayout.db as db

METAL1 = (8, 0)
FILL_WIDTH = 3.84


def main():
    cell_gds, out_gds = sys.argv[1:3]
    layout = db.Layout()
    layout.read(cell_gds)
    fill = layout.cell("sg13g2_fill_8")
    if fill is None:
        sys.exit(f"decap_row_sliver: no sg13g2_fill_8 in {cell_gds}")
    top = layout.create_cell("decap_row_sliver")
    for index in range(2):
        top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(index * FILL_WIDTH, 0.0)))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(FILL_WIDTH - 1.0, 3.16, FILL_WIDTH + 1.0, 3.46))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out_gds, options)
    print(f"decap_row_sliver: {out_gds}, two sg13g2_fill_8 with Metal1 0.10 um from their VDD rail")


if __name__ == "__main__":
    main()
