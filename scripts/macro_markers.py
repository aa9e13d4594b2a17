"""Judge the kit's DRC markers on the macro windows of a block.

Usage: macro_markers.py FOLDER KIT_FOLDER

FOLDER holds windows.tsv from scripts/macro_windows.py and, for each window
W, W.main.lyrdb and W.extra.lyrdb: the reports of the kit's main and extra
rule decks on it. KIT_FOLDER holds MASTER.main.lyrdb and MASTER.extra.lyrdb
for every SRAM master in windows.tsv: the same decks on the kit's own GDS of
that macro alone, placed in R0 and in MX 100 um apart (scripts/sram_pair.py).
The kit's extra rules give some markers in a macro's cells only when both
orientations of the macro stand in one layout, so the reference holds both.

A marker that the kit's macro has alone, in the same cell of the macro's
hierarchy, of the same rule and at the same place in that cell, is the kit's
own: it is listed and not counted. A marker in the windows' top cell that
does not touch the judged window lies in the context that
scripts/macro_windows.py keeps round it, where a merged polygon may have
lost a piece; it is counted apart and not judged. Every other marker is a
fault of the block, above all one in the top cell, where two macros or a
macro and the block's cells and wires meet, and one in any other cell. A
marker where two windows overlap is counted in each. The script fails on any
fault, on a marker with no shape, and on a missing or unreadable report.
"""

import collections
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

DECKS = ("main", "extra")


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"macro_markers: missing report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        sys.exit(f"macro_markers: cannot read {path}: {error}")
    if report.top_cell_name == "":
        sys.exit(f"macro_markers: {path} names no top cell")
    return report


def shape_box(value):
    """The box of a marker's shape in um, or None for a value with no shape."""
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if isinstance(shape, db.DBox) else shape.bbox()
    return None


def markers(report, with_boxes=False):
    """(rule, cell, geometry) of every marker, with the first value as text,
    and with its shapes' box when asked."""
    cells = {cell.rdb_id(): cell.name() for cell in report.each_cell()}
    found = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        values = list(item.each_value())
        marker = (rule, cells.get(item.cell_id(), "?"), values[0].to_s() if values else "")
        if with_boxes:
            box = db.DBox()
            for value in values:
                shape = shape_box(value)
                if shape is not None:
                    box += shape
            found.append((marker, box))
        else:
            found.append(marker)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, kit_folder = sys.argv[1:3]
    table = os.path.join(folder, "windows.tsv")
    if not os.path.isfile(table):
        sys.exit(f"macro_markers: missing {table}")
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    if not rows:
        sys.exit(f"macro_markers: {table} lists no window")
    masters = sorted({row[1] for row in rows})

    status = 0
    for deck in DECKS:
        kit_own = set()
        kit_count = 0
        for master in masters:
            found = markers(load(os.path.join(kit_folder, f"{master}.{deck}.lyrdb")))
            kit_count += len(found)
            kit_own.update(found)
        own = collections.Counter()
        context = collections.Counter()
        faults = collections.defaultdict(list)
        for row in rows:
            window = row[0][:-len(".gds")]
            judged = db.DBox(*(float(value) for value in row[3:7]))
            report = load(os.path.join(folder, f"{window}.{deck}.lyrdb"))
            for marker, box in markers(report, with_boxes=True):
                rule, cell, geometry = marker
                if cell != report.top_cell_name and marker in kit_own:
                    own[(rule, cell)] += 1
                elif cell == report.top_cell_name and not box.empty() and not box.touches(judged):
                    context[rule] += 1
                else:
                    faults[(rule, cell)].append(f"{window}: {geometry}")
        total = sum(len(places) for places in faults.values())
        print(f"Macro DRC, {deck} rules: {len(rows)} windows, {total} markers of the block, "
              f"{sum(own.values())} that the kit's macros have alone ({kit_count} in their own runs), "
              f"{sum(context.values())} in the context outside the judged windows")
        for (rule, cell), count in sorted(own.items()):
            print(f"  kit's own  {rule:24s} {count:6d} in {cell}")
        for rule, count in sorted(context.items()):
            print(f"  context    {rule:24s} {count:6d}, not judged")
        for (rule, cell), places in sorted(faults.items()):
            print(f"  FAULT      {rule:24s} {len(places):6d} in {cell}, e.g. {'; '.join(places[:3])}")
        if total:
            status = 1
    print("Macro DRC: " + ("FAIL" if status else "PASS"))
    sys.exit(status)


if __name__ == "__main__":
    main()
