"""Cut the surroundings of every SRAM macro out of a block's GDS.

The sign-off command takes the kit's SRAM macros as black boxes, so its DRC
never sees a macro's own shapes beside another macro's or beside the block's
cells and wires. This script writes one GDS for each macro, window_N.gds.
Its judged window is the macro's outline grown by MARGIN um on every side,
and its context is that window grown by BORDER um more. The GDS holds the
macro itself, with its hierarchy, and every cell instance (another macro
too) and top-level shape of the block that touches the context, each whole,
under a top cell named macro_windows. Nothing is clipped, so no cut edge can
make a marker. A merged polygon can still lose a piece that lies wholly
outside the context, so only markers that touch the judged window count
(scripts/macro_markers.py); a polygon that reaches from the window past the
context is at least BORDER um long, which no area or width rule of the kit
can fault.

Usage: macro_windows.py BLOCK.gds FOLDER [MARGIN [BORDER]]

FOLDER/windows.tsv lists each window: its file, the macro's master and
transformation, and the judged window in um. The script fails when the
block holds no SRAM macro.
"""

import os
import sys

import klayout.db as db

MACRO_PREFIX = "RM_IHPSG13_"


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    source, folder = sys.argv[1:3]
    margin = float(sys.argv[3]) if len(sys.argv) >= 4 else 12.0
    border = float(sys.argv[4]) if len(sys.argv) == 5 else 10.0

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    grow = int(round(margin / dbu))
    context_grow = int(round((margin + border) / dbu))

    macros = [inst for inst in top.each_inst()
              if layout.cell(inst.cell_index).name.startswith(MACRO_PREFIX)]
    if not macros:
        sys.exit(f"macro_windows: no {MACRO_PREFIX}* instance in {source}")
    instances = list(top.each_inst())
    for inst in instances:
        if inst.cell_inst.is_regular_array():
            sys.exit(f"macro_windows: instance arrays are not expected ({layout.cell(inst.cell_index).name})")
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]

    rows = []
    for number, macro in enumerate(sorted(macros, key=lambda inst: (inst.bbox().bottom, inst.bbox().left))):
        window = macro.bbox().enlarged(grow, grow)
        context = macro.bbox().enlarged(context_grow, context_grow)
        out = db.Layout()
        out.dbu = dbu
        out_top = out.create_cell("macro_windows")

        # Every cell instance whose box touches the context, whole, with its
        # own hierarchy copied once.
        copied = {}
        kept = 0
        for inst in instances:
            if not inst.bbox().touches(context):
                continue
            index = inst.cell_index
            if index not in copied:
                new_cell = out.create_cell(layout.cell(index).name)
                new_cell.copy_tree(layout.cell(index))
                copied[index] = new_cell.cell_index()
            array = inst.cell_inst
            out_top.insert(db.CellInstArray(copied[index], array.cplx_trans) if array.is_complex()
                           else db.CellInstArray(copied[index], array.trans))
            kept += 1

        # Every top-level shape of every layer that touches the context, whole.
        shapes = 0
        for index, info in layers:
            target = out.layer(info)
            for shape in top.shapes(index).each_touching(context):
                out_top.shapes(target).insert(shape)
                shapes += 1

        name = f"window_{number}.gds"
        out.write(os.path.join(folder, name))
        box = window.to_dtype(dbu)
        rows.append((name, layout.cell(macro.cell_index).name, str(macro.dcplx_trans), box))
        print(f"Macro windows: {name} round {layout.cell(macro.cell_index).name} at {macro.dcplx_trans}, "
              f"{kept} cell instances and {shapes} top-level shapes")

    with open(os.path.join(folder, "windows.tsv"), "w") as handle:
        handle.write("window\tmaster\ttransformation\tx_min_um\ty_min_um\tx_max_um\ty_max_um\n")
        for name, master, trans, box in rows:
            handle.write(f"{name}\t{master}\t{trans}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
    print(f"Macro windows: {len(rows)} windows, outlines grown by {margin:g} um, "
          f"with {border:g} um of context round each")


if __name__ == "__main__":
    main()
