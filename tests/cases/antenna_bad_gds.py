"""Writes a GDS that the strict antenna check must fail: one transistor gate whose poly
is joined through a contact to a Metal1 plate of 1,000 um2, with no diode, a ratio of
about 5,000 on Metal1 against the limit of 200. With --diode the plate also joins an
n diffusion of 4 um2 through a contact on Metal1, and the check must pass. With
--ratio R the plate is sized for a ratio of R (the gate is 0.2 um2), so that a ratio up to
220 stands and one above it fails. Layers are the kit's drawing layers that the antenna
deck reads: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0.

usage: python3 antenna_bad_gds.py [--diode | --ratio R] OUT.gds
"""
import sys

import klayout.db as db


def main():
    args = sys.argv[1:]
    diode = args[:1] == ["--diode"]
    if diode:
        args = args[1:]
    plate_width = 100.0
    if args[:1] == ["--ratio"] and len(args) > 1:
        plate_width = float(args[1]) * 0.2 / 10.0
        args = args[2:]
    if len(args) != 1:
        print(__doc__.strip().splitlines()[-1])
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    shapes = {
        (1, 0): [(0.0, 0.0, 2.0, 1.0)],
        (5, 0): [(0.9, -0.5, 1.1, 2.3), (0.8, 2.3, 1.2, 2.9)],
        (6, 0): [(0.92, 2.52, 1.08, 2.68)],
        (8, 0): [(0.0, 2.3, plate_width, 12.3)],
    }
    if diode:
        shapes[(1, 0)].append((10.0, 4.0, 12.0, 6.0))
        shapes[(6, 0)].append((10.5, 4.5, 10.66, 4.66))
    for (layer, datatype), boxes in shapes.items():
        index = layout.layer(layer, datatype)
        for box in boxes:
            top.shapes(index).insert(db.DBox(*box))
    layout.write(args[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
