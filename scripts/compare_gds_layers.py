import os
import re
import sys

import klayout.db as db

# compare_gds_layers.py BEFORE.gds AFTER.gds TABLE.csv
before_path, after_path, table_path = sys.argv[1:4]
before = db.Layout()
before.read(before_path)
after = db.Layout()
after.read(after_path)

counts = {}
names = {}

# Layer names come from the kit's layer properties.
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
text = open(properties).read()
for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text):
    names.setdefault((int(layer), int(datatype)), name)


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


for layout in (before, after):
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        counts.setdefault(key, 0)


def cell_layers(layout, cell_index):
    cell = layout.cell(cell_index)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            found.add(layer_key(layout, index))
    return found


diff = db.LayoutDiff()
state = {"layer": None}


def begin_layer(layer, index_a, index_b):
    state["layer"] = (layer.layer, layer.datatype)


def shape_differs(*args):
    counts[state["layer"]] = counts.get(state["layer"], 0) + 1


def instance_differs(instance, properties, layout):
    for key in cell_layers(layout, instance.cell_index):
        counts[key] = counts.get(key, 0) + 1


diff.on_begin_layer = begin_layer
for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only",
              "on_text_in_a_only", "on_text_in_b_only"):
    setattr(diff, event, shape_differs)
diff.on_instance_in_a_only = lambda instance, properties: instance_differs(instance, properties, before)
diff.on_instance_in_b_only = lambda instance, properties: instance_differs(instance, properties, after)

same = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

with open(table_path, "w") as table:
    table.write("layer,datatype,name,differences\n")
    for key in sorted(counts):
        table.write(f"{key[0]},{key[1]},{names.get(key, '')},{counts[key]}\n")

changed = [key for key in sorted(counts) if counts[key]]
print(f"GDS layers: {len(counts)} in all, {len(changed)} differ: "
      + ", ".join(f"{names.get(key, '?')} {key[0]}/{key[1]}" for key in changed))
if same != (not changed):
    print("GDS layers: the comparison and the layer table disagree")
    sys.exit(1)
