#!/usr/bin/env python3
"""Write the two layouts that show the antenna check judging a net (generator of the antenna check's cases).

Each layout holds the kit's sg13g2_inv_1, read from the kit at run time, with a Metal2 plate of 20 x 20 um joined by
a Via1 to its input A (gate area 0.2418 um2, so a metal ratio of about 1,650 against the kit's limit of 200).
  antenna_bad.gds   the plate alone: the check must fail
  antenna_good.gds  the same plate also joined by a Via1 to an sg13g2_antennanp beside the inverter: the check
                    must pass
  antenna_late.gds  the same plate, with the diode 30 um east and joined only through a Metal3 strap: the check
                    must fail at Metal2, where the kit's own deck counts the diode and passes
The files are written into the folder given and are not kept in the repository, since they hold the kit's cells.
"""
import os
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def via(cell, layout, cx, cy):
    """A 0.19 um Via1 centred at (cx, cy), with Metal1 and Metal2 pads around it."""
    half = 0.095
    cell.shapes(layout.layer(*VIA1)).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
    pad = half + 0.05
    cell.shapes(layout.layer(*METAL1)).insert(db.DBox(cx - pad, cy - pad, cx + pad, cy + pad))


def via2(cell, layout, cx, cy):
    """A 0.19 um Via2 centred at (cx, cy), with Metal2 and Metal3 pads around it."""
    half = 0.095
    cell.shapes(layout.layer(*VIA2)).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
    pad = half + 0.05
    cell.shapes(layout.layer(*METAL2)).insert(db.DBox(cx - pad, cy - pad, cx + pad, cy + pad))
    cell.shapes(layout.layer(*METAL3)).insert(db.DBox(cx - pad, cy - pad, cx + pad, cy + pad))


def write_case(kit_gds, path, diode_at):
    layout = db.Layout()
    layout.read(kit_gds)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit("make_cases: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    # Input A of sg13g2_inv_1: Metal1 0.31..0.625 x 1.52..1.85
    via(top, layout, 0.4675, 1.685)
    if diode_at == "beside":
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(1.44, 0)))
        # Pin A of sg13g2_antennanp: Metal1 0.38..0.98 x 2.08..2.68, moved 1.44 um east
        via(top, layout, 1.44 + 0.68, 2.38)
    elif diode_at == "late":
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(30.0, 0)))
        via(top, layout, 30.0 + 0.68, 2.38)
        via2(top, layout, 30.0 + 0.68, 2.38)
        via2(top, layout, 10.0, 2.38)
        top.shapes(layout.layer(*METAL3)).insert(db.DBox(9.8, 2.18, 30.88, 2.58))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.3, 1.5, 20.3, 21.5))
    # Keep only the case and the cells it uses
    for index in [c.cell_index() for c in layout.each_cell()]:
        cell = layout.cell(index)
        if cell is not None and cell.is_top() and cell.name != "antenna_case":
            layout.delete_cell_rec(index)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_DIR")
    kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write_case(kit_gds, os.path.join(out, "antenna_bad.gds"), diode_at=None)
    write_case(kit_gds, os.path.join(out, "antenna_good.gds"), diode_at="beside")
    write_case(kit_gds, os.path.join(out, "antenna_late.gds"), diode_at="late")
    print("make_cases: wrote antenna_bad.gds, antenna_good.gds and antenna_late.gds in " + out)


if __name__ == "__main__":
    main()
