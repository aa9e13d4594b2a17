"""Two copies of a kit SRAM, one in R0 and one mirrored (MX) above it.

Usage: sram_pair.py KIT_MACRO.gds OUT.gds GAP_UM

Writes a block whose top cell, sram_pair, holds the kit's macro twice: one in
R0, and one mirrored about the x axis (MX) standing on it, so that the two
top edges face each other GAP_UM apart, as the middle and bottom kernels of a
column do. With a gap of 0 it is the floorplan of releases 3.0 to 3.2, the
bad input of the macro DRC's fault target. With a wide gap it is the
reference of the macro DRC: the kit's macro in both orientations that the
block uses, with no neighbour within reach of any rule.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target = sys.argv[1:3]
    gap = float(sys.argv[3])

    layout = db.Layout()
    layout.read(source)
    macro = layout.top_cell()
    boundary = db.Region(macro.begin_shapes_rec(layout.layer(189, 4))).bbox().to_dtype(layout.dbu)
    if boundary.empty():
        sys.exit(f"sram_pair: {source} has no boundary shape (189/4)")
    height = boundary.height()

    top = layout.create_cell("sram_pair")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, 0.0, 0.0)))
    # MX about the x axis, then up by two heights and the gap: the mirrored
    # macro's top edge lands on the first one's top edge.
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.M0, 0.0, 2 * height + gap)))
    layout.write(target)
    print(f"SRAM pair: two {macro.name} back to back, {gap:g} um apart, top edges at "
          f"{height:.3f} and {height + gap:.3f} um")


if __name__ == "__main__":
    main()
