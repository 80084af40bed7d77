#!/usr/bin/env python3
"""Layouts for the strict antenna check"""

import argparse
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


# Draw one gate of 0.4 um2 whose poly is contacted up to a Metal2 plate
# of 100 um2, a Metal2 ratio of 250 against the kit's 200, and an n
# diffusion of 1 um2 on the same net. The diode joins the plate on Metal2
# in the good layout and only through Metal3 in the bad one, which the
# kit's own deck passes and the strict deck must not.
def draw(diode_on_metal2):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.8, -0.4, 1.2, 2.4)
    box(cell, layout, GATPOLY, 0.6, 1.6, 1.4, 2.4)
    box(cell, layout, CONT, 0.92, 1.92, 1.08, 2.08)
    box(cell, layout, METAL1, 0.7, 1.7, 1.3, 2.3)
    box(cell, layout, VIA1, 0.905, 1.905, 1.095, 2.095)
    box(cell, layout, METAL2, 0.7, 1.5, 100.7, 2.5)

    # Diode beside the far end of the plate
    box(cell, layout, ACTIV, 110.0, 1.5, 111.0, 2.5)
    box(cell, layout, CONT, 110.42, 1.92, 110.58, 2.08)
    box(cell, layout, METAL1, 110.2, 1.7, 110.8, 2.3)
    box(cell, layout, VIA1, 110.405, 1.905, 110.595, 2.095)
    if diode_on_metal2:
        box(cell, layout, METAL2, 100.0, 1.7, 110.8, 2.3)
    else:
        box(cell, layout, METAL2, 110.2, 1.7, 110.8, 2.3)
        box(cell, layout, VIA2, 110.405, 1.905, 110.595, 2.095)
        box(cell, layout, METAL3, 99.8, 1.7, 110.8, 2.3)
        box(cell, layout, VIA2, 100.105, 1.905, 100.295, 2.095)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, diode_on_metal2 in (("good", True), ("bad", False)):
        path = out / f"antenna_{name}.gds"
        draw(diode_on_metal2).write(str(path))
        print(f"antenna cases: wrote {path}")


if __name__ == "__main__":
    main()
