#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

import numpy as np

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
GCELL = 7.2
REPORT_NAME = "congestion_post_recover_power.rpt"
FLOW_RESULTS = "results/ihp-sg13g2/blff/base"
FLOW_REPORTS = "reports/ihp-sg13g2/blff/base"
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")
REGISTER_CELLS = re.compile(r"sg13g2_(s?df|dl[hl]|sdf)")
GENERIC_NET = re.compile(r"^(_\d+_|net\d+|rebuffer\d+|split\d+|fanout\d+|clone\d+|wire\d+|max_cap\d+|"
                         r"max_length\d+|hold\d+|input\d+|output\d+|place\d+|load_slew\d+|clknet_.*|"
                         r"delaynet_.*|repair.*|\S*ANTENNA\S*|\S*_\d+_net|reset_tree_\S*|passthru_repeater_\S*)$")


def fail(message):
    sys.exit("passage_demand: " + message)


def unescape(name):
    return name.replace("\\", "")


# LAYER ADJUSTMENTS

def read_adjustments(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read layer adjustments {path}: {error.strerror}")
    adjustments = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)\s*$", line)
        if not match:
            if "set_global_routing_layer_adjustment" in line:
                fail(f"unread adjustment line in {path}: {line.strip()}")
            continue
        layers, value = match.groups()
        try:
            value = float(value)
        except ValueError:
            fail(f"adjustment {value} of {layers} in {path} is not a number")
        if not 0.0 <= value < 1.0:
            fail(f"adjustment {value} of {layers} in {path} is outside 0 to 1")
        if layers == "*":
            names = SIGNAL_LAYERS
        elif "-" in layers:
            low, high = layers.split("-")
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                fail(f"layer range {layers} in {path} is not within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            names = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
        else:
            names = (layers,)
        for name in names:
            adjustments[name] = value
    if not adjustments:
        fail(f"no set_global_routing_layer_adjustment in {path}")
    return adjustments


# LEF

def lef_statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    return text


def read_tech_lef(path):
    text = lef_statements(path)
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"PITCH\s+([\d.]+)", body)
        if not (direction and width and pitch):
            fail(f"layer {name} in {path} lacks a direction, width or pitch")
        table = re.search(r"^\s*WIDTH\s+0\.00\s+([\d.]+)", body, re.M)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        spacing = float(table.group(1)) if table else float(plain.group(1)) if plain else None
        if spacing is None:
            fail(f"layer {name} in {path} has no spacing")
        layers[name] = {"direction": direction.group(1).upper(), "width": float(width.group(1)),
                        "pitch": float(pitch.group(1)), "spacing": spacing}
    missing = [name for name in SIGNAL_LAYERS if name not in layers]
    if missing:
        fail(f"no routing layer {', '.join(missing)} in {path}")
    return layers


def read_cell_lef(path, cells):
    text = lef_statements(path)
    found = 0
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            fail(f"cell {name} in {path} has no size")
        cell = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "shapes": []}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
            cell["pins"][pin.group(1)] = direction.group(1) if direction else "INOUT"
            cell["shapes"] += layer_rects(pin.group(2))
        obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        if obstruction:
            cell["shapes"] += layer_rects(obstruction.group(1))
        cells[name] = cell
        found += 1
    if not found:
        fail(f"no MACRO in {path}")


def layer_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and layer:
            values = [float(value) for value in fields[1:] if value not in ("MASK",)][-4:]
            rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
    return rects


# DEF

def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        fail(f"no {name} section in {path}")
    return text[start.end():end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")
    design = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    tracks = collections.defaultdict(dict)
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[layer][axis] = int(start) + int(step) * np.arange(int(count), dtype=np.int64)
    for layer in SIGNAL_LAYERS:
        if layer not in tracks:
            fail(f"no TRACKS for {layer} in {path}")
    design["tracks"] = tracks

    gcells = {}
    for match in re.finditer(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
        gcells[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    design["gcellgrid"] = gcells

    vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS", path), re.M | re.S):
        vias[match.group(1)] = generated_via(match.group(1), match.group(2), path)
    design["vias"] = vias

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2)), place.group(3))
                                      if place else None)
    if not components:
        fail(f"no components in {path}")
    design["components"] = components

    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS", path), re.M | re.S):
        body = match.group(3)
        direction = re.search(r"DIRECTION (\S+)", body)
        shapes = []
        for port in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*?)"
                                r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body, re.S):
            layer, x1, y1, x2, y2, _, px, py, orient = port.groups()
            if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"pin {match.group(1)} in {path} has orientation {orient}")
            box = orient_box((int(x1), int(y1), int(x2), int(y2)), orient)
            shapes.append((layer, box[0] + int(px), box[1] + int(py), box[2] + int(px), box[3] + int(py)))
        ports[match.group(1)] = {"net": match.group(2), "direction": direction.group(1) if direction else "INPUT",
                                 "shapes": shapes}
    design["ports"] = ports

    design["power"] = special_shapes(section(text, "SPECIALNETS", path), vias, path)

    rules = {}
    if re.search(r"^NONDEFAULTRULES", text, re.M):
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NONDEFAULTRULES", path), re.M | re.S):
            rules[match.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                     re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", match.group(2))}
    nets = {}
    net_rules = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", match.group(2))
        if rule:
            if rule.group(1) not in rules:
                fail(f"net {match.group(1)} in {path} takes rule {rule.group(1)}, which the DEF does not define")
            net_rules[match.group(1)] = rules[rule.group(1)]
    if not nets:
        fail(f"no nets in {path}")
    design["nets"] = nets
    design["net_rules"] = net_rules
    return design


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        return box
    if orient == "S":
        return (-x2, -y2, -x1, -y1)
    if orient == "FN":
        return (-x2, y1, -x1, y2)
    if orient == "FS":
        return (x1, -y2, x2, -y1)
    fail(f"orientation {orient} is not handled")


def generated_via(name, body, path):
    fields = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS|OFFSET|ORIGIN) ([^+]*)", body))
    if "CUTSIZE" not in fields:
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not rects:
            fail(f"via {name} in {path} is neither generated nor made of rectangles")
        return [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in rects]
    if "OFFSET" in fields or "ORIGIN" in fields:
        fail(f"via {name} in {path} has an offset or origin, which is not handled")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
    space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
    rows, columns = (int(value) for value in fields["ROWCOL"].split())
    bottom, _, top = fields["LAYERS"].split()
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    return [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
            (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]


def special_shapes(text, vias, path):
    shapes = []
    statements = []
    for net in re.finditer(r"^\s*- (\S+)(.*?);", text, re.M | re.S):
        statements += re.split(r"\b(?:ROUTED|NEW)\b", net.group(2))[1:]
    for statement in statements:
        head = re.match(r"\s*(\S+) (\d+)", statement)
        if not head:
            fail(f"unread special wire in {path}: {statement[:80].strip()}")
        layer, width = head.group(1), int(head.group(2))
        points = []
        last = None
        for token in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|([A-Za-z]\S*)", statement[head.end():]):
            if token.group(3):
                name = token.group(3)
                if name in ("SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "COREWIRE", "RING", "BLOCKWIRE",
                            "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "FILLWIREOPC", "STYLE", "MASK"):
                    continue
                if name == "USE" or name == "SOURCE" or name == "WEIGHT":
                    break
                if name not in vias:
                    fail(f"special via {name} in {path} is not defined in the DEF's VIAS")
                if last is None:
                    fail(f"special via {name} in {path} has no point")
                for via_layer, x1, y1, x2, y2 in vias[name]:
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                continue
            x = last[0] if token.group(1) == "*" else int(token.group(1))
            y = last[1] if token.group(2) == "*" else int(token.group(2))
            last = (x, y)
            points.append(last)
        half = width // 2
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            shapes.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    if not shapes:
        fail(f"no special wires in {path}")
    return shapes


def macro_shapes(design, cells):
    shapes = []
    for name, (master, place) in design["components"].items():
        cell = cells.get(master)
        if cell is None or not master.startswith("RM_") or place is None:
            continue
        x0, y0, orient = place
        units = design["units"]
        width, height = (round(value * units) for value in cell["size"])
        # The router takes each layer of a macro as one box round its
        # obstructions and pins, so the gaps between them are not counted.
        boxes = {}
        for layer, x1, y1, x2, y2 in cell["shapes"]:
            box = (round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
            if layer in boxes:
                old = boxes[layer]
                box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            boxes[layer] = box
        for layer, box in boxes.items():
            placed = orient_box(box, orient)
            if orient in ("S", "FN"):
                placed = (placed[0] + width, placed[1], placed[2] + width, placed[3])
            if orient in ("S", "FS"):
                placed = (placed[0], placed[1] + height, placed[2], placed[3] + height)
            shapes.append((layer, x0 + placed[0], y0 + placed[1], x0 + placed[2], y0 + placed[3], name))
    return shapes


# GUIDES

def read_guides(path, grid):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read guides {path}: {error.strerror}")
    guides = collections.defaultdict(list)
    net = None
    inside = False
    on_grid = off_grid = 0
    step = grid["step"]
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if net is None or inside:
                    fail(f"{path}:{number}: '(' out of place")
                inside = True
            elif fields == [")"]:
                if not inside:
                    fail(f"{path}:{number}: ')' out of place")
                inside = False
                net = None
            elif len(fields) == 1 and not inside:
                net = fields[0]
            elif len(fields) == 5 and inside:
                try:
                    x1, y1, x2, y2 = (int(value) for value in fields[:4])
                except ValueError:
                    fail(f"{path}:{number}: unread guide line {line.strip()}")
                for value, high in ((x1, grid["width"]), (y1, grid["height"])):
                    if 0 < value < high:
                        if value % step:
                            off_grid += 1
                        else:
                            on_grid += 1
                if fields[4] in SIGNAL_LAYERS:
                    guides[net].append((fields[4], x1, y1, x2, y2))
            else:
                fail(f"{path}:{number}: unread guide line {line.strip()}")
    if inside:
        fail(f"{path} ends inside the guides of net {net}: the file is truncated")
    if not guides:
        fail(f"no guides on {', '.join(SIGNAL_LAYERS)} in {path}")
    if off_grid > 0.01 * (on_grid + off_grid):
        fail(f"{off_grid} of {on_grid + off_grid} guide corners in {path} miss the {GCELL} um gcell grid")
    return guides, on_grid, off_grid


# GCELL GRID

def make_grid(design):
    units = design["units"]
    step = round(GCELL * units)
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0):
        fail("the die does not start at the origin")
    grid = {"step": step, "width": x1, "height": y1, "columns": x1 // step, "rows": y1 // step}
    for axis, count in (("X", grid["columns"]), ("Y", grid["rows"])):
        line = design["gcellgrid"].get(axis)
        if line and (line[0] != 0 or line[2] != step or line[1] != count):
            fail(f"GCELLGRID {axis} {line} differs from {count} gcells of {GCELL} um from the origin")
    # The last gcell of each axis takes the remainder of the die.
    grid["x_edges"] = np.append(np.arange(grid["columns"], dtype=np.int64) * step, x1)
    grid["y_edges"] = np.append(np.arange(grid["rows"], dtype=np.int64) * step, y1)
    return grid


def cell_index(edges, value, upper=False):
    index = int(np.searchsorted(edges, value, side="left" if upper else "right")) - 1
    return min(max(index, 0), len(edges) - 2)


# CAPACITY

def capacities(design, layers, adjustments, grid, macros):
    shapes = [shape[:5] for shape in design["power"]] + [shape[:5] for shape in macros]
    for port in design["ports"].values():
        shapes += port["shapes"]
    result = {}
    for name in SIGNAL_LAYERS:
        vertical = layers[name]["direction"] == "VERTICAL"
        axis = "X" if vertical else "Y"
        if axis not in design["tracks"][name]:
            fail(f"no {'X' if vertical else 'Y'} tracks for {name}, which is {layers[name]['direction'].lower()}")
        positions = design["tracks"][name][axis]
        across = grid["x_edges"] if vertical else grid["y_edges"]
        along = grid["y_edges"] if vertical else grid["x_edges"]
        centers = (along[:-1] + along[1:]) / 2.0
        blocked = np.zeros((len(positions), len(centers) - 1), dtype=bool)
        reasons = {"power": np.zeros_like(blocked), "macro": np.zeros_like(blocked), "pin": np.zeros_like(blocked)}
        units = design["units"]
        for index, shape in enumerate(shapes):
            layer, x1, y1, x2, y2 = shape
            if layer != name:
                continue
            narrow = min(x2 - x1, y2 - y1) < 0.39 * units
            reach = round((layers[name]["width"] / 2 + (layers[name]["spacing"] if narrow else 0.24)) * units)
            low, high = (x1, x2) if vertical else (y1, y2)
            start, stop = (y1, y2) if vertical else (x1, x2)
            first = int(np.searchsorted(positions, low - reach, side="right"))
            last = int(np.searchsorted(positions, high + reach, side="left"))
            if index < len(design["power"]):
                kind = "power"
            elif index < len(design["power"]) + len(macros):
                kind = "macro"
            else:
                kind = "pin"
            if kind == "macro":
                # A macro closes an edge only where it crosses the line
                # between the edge's two gcells, as the router counts it:
                # the gcell that a macro edge cuts keeps its edge away from
                # the macro.
                edge_first = int(np.searchsorted(along[1:-1], start, side="right"))
                edge_last = int(np.searchsorted(along[1:-1], stop, side="left"))
            else:
                # Any other shape closes a track for an edge where it lies
                # on the stretch between the two gcell centers.
                edge_first = int(np.searchsorted(centers[1:], start, side="right"))
                edge_last = int(np.searchsorted(centers[:-1], stop, side="left"))
            if first >= last or edge_first >= edge_last:
                continue
            blocked[first:last, edge_first:edge_last] = True
            reasons[kind][first:last, edge_first:edge_last] = True
        column = np.searchsorted(across, positions, side="right") - 1
        valid = (column >= 0) & (column < len(across) - 1)
        count = len(across) - 1
        tracks = np.bincount(column[valid], minlength=count)
        free = np.zeros((count, blocked.shape[1]), dtype=np.int64)
        np.add.at(free, column[valid], ~blocked[valid])
        lost = {}
        for kind, mask in reasons.items():
            table = np.zeros_like(free)
            np.add.at(table, column[valid], mask[valid])
            lost[kind] = table
        adjustment = adjustments.get(name, 0.0)
        tracks = np.broadcast_to(tracks[:, None], free.shape)
        kept = np.floor(free * (1.0 - adjustment) + 1e-9).astype(np.int64)
        style = np.maximum(np.floor(tracks * (1.0 - adjustment) + 1e-9).astype(np.int64) - (tracks - free), 0)
        # Tables are indexed by the gcell column and row of the edge's lower
        # or left gcell.
        if not vertical:
            tracks, free, kept, style = tracks.T, free.T, kept.T, style.T
            lost = {kind: table.T for kind, table in lost.items()}
        result[name] = {"vertical": vertical, "tracks": tracks, "free": free, "capacity": kept,
                        "router_style": style, "lost": lost}
    return result


# DEMAND

def demands(guides, layers, grid, design):
    units = design["units"]
    weights = {}
    for net, rule in design["net_rules"].items():
        # A net with a wider rule takes the tracks that its width and its
        # spacing on both sides span, as the router counts it (3 for the
        # clock rule on Metal2 to Metal5).
        weights[net] = {layer: max(1, math.ceil((width + 2 * spacing) / (layers[layer]["pitch"] * units) - 1e-6))
                        for layer, (width, spacing) in rule.items() if layer in layers}
    result = {}
    crossing = {}
    for name in SIGNAL_LAYERS:
        vertical = layers[name]["direction"] == "VERTICAL"
        shape = (grid["columns"], grid["rows"] - 1) if vertical else (grid["columns"] - 1, grid["rows"])
        result[name] = np.zeros(shape, dtype=np.int64)
    for net, rects in guides.items():
        edges = set()
        for layer, x1, y1, x2, y2 in rects:
            vertical = layers[layer]["direction"] == "VERTICAL"
            c1 = cell_index(grid["x_edges"], x1)
            c2 = cell_index(grid["x_edges"], x2, upper=True)
            r1 = cell_index(grid["y_edges"], y1)
            r2 = cell_index(grid["y_edges"], y2, upper=True)
            if vertical:
                for column in range(c1, c2 + 1):
                    for row in range(r1, r2):
                        edges.add((layer, column, row))
            else:
                for row in range(r1, r2 + 1):
                    for column in range(c1, c2):
                        edges.add((layer, column, row))
        for layer, column, row in edges:
            result[layer][column, row] += weights.get(net, {}).get(layer, 1)
            crossing.setdefault((layers[layer]["direction"] == "VERTICAL", column, row), []).append((layer, net))
    return result, crossing


# ROUTER REPORT

def read_report(path, grid, units):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read congestion report {path}: {error.strerror}")
    blocks = re.split(r"^violation type: ", text, flags=re.M)
    if blocks[0].strip():
        fail(f"unread text before the first violation in {path}")
    edges = []
    for block in blocks[1:]:
        kind = re.match(r"(Horizontal|Vertical) congestion", block)
        comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        sources = re.search(r"srcs:(.*)", block)
        if not (kind and comment and box and sources):
            fail(f"unread violation in {path}: {' '.join(block.split())[:160]}")
        x1, y1, x2, y2 = (round(float(value) * units) for value in box.groups())
        column = cell_index(grid["x_edges"], x1)
        row = cell_index(grid["y_edges"], y1)
        if grid["x_edges"][column] != x1 or grid["y_edges"][row] != y1:
            fail(f"violation box {box.group(0)} in {path} is not a gcell")
        nets = [unescape(name) for name in re.findall(r"net:(\S+)", sources.group(1))]
        edges.append({"vertical": kind.group(1) == "Vertical", "column": column, "row": row,
                      "capacity": int(comment.group(1)), "usage": int(comment.group(2)),
                      "overflow": int(comment.group(3)), "nets": nets})
    if not edges:
        fail(f"no violations in {path}: a draw without overflow has no report")
    return edges


# NET GROUPS

class Tracer:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.inputs = collections.defaultdict(list)
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance == "PIN":
                    port = design["ports"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = design["components"].get(instance, (None,))[0]
                direction = self.cells.get(master, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.inputs[instance].append(net)
        self.memory = {}

    def source(self, net, depth=0):
        if net in self.memory:
            return self.memory[net]
        name = unescape(net)
        if not GENERIC_NET.match(name):
            group = strip_indices(name)
        elif depth > 24 or net not in self.driver:
            group = "unnamed"
        else:
            instance, pin = self.driver[net]
            master = self.design["components"].get(instance, ("",))[0]
            if instance == "PIN":
                group = "port " + strip_indices(pin)
            elif master.startswith("RM_"):
                group = unescape(instance).rsplit(".", 1)[0] + " " + re.sub(r"\[\d+\]$", "", pin)
            elif REGISTER_CELLS.match(master) or "$_DFF" in instance:
                group = strip_indices(re.sub(r"\$_.*$", "", unescape(instance)))
            elif master.startswith("sg13g2_slgcp"):
                group = "gated clock"
            elif PASS_CELLS.match(master) and self.inputs[instance]:
                group = self.source(self.inputs[instance][0], depth + 1)
            else:
                # One level through a gate: name it after the group that feeds
                # most of its inputs.
                feeds = collections.Counter(self.source(other, depth + 8) for other in self.inputs[instance]
                                            if other != net)
                feeds.pop("unnamed", None)
                top = feeds.most_common(1)[0][0].replace("logic of ", "") if feeds else "logic"
                group = "logic" if top in ("logic", "gated clock") else "logic of " + top
        self.memory[net] = group
        return group


def strip_indices(name):
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"_\d+$", "", name)
    head, _, last = name.rpartition(".")
    last = re.sub(r"_\d+(?=_|$)", "_*", last)
    return head + "." + last if head else last


# PASSAGES

def surroundings(result, box):
    design = result["design"]
    units = design["units"]
    if "places" not in result:
        places = []
        for name, (master, place) in design["components"].items():
            if place and not master.startswith("RM_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                places.append((place[0] / units, place[1] / units, "$_DFF" in name or "sdf" in master))
        result["places"] = np.array(places, dtype=float).reshape(-1, 3)
    x1, y1, x2, y2 = box
    places = result["places"]
    inside = (places[:, 0] >= x1) & (places[:, 0] < x2) & (places[:, 1] >= y1) & (places[:, 1] < y2)
    near = []
    for layer, mx1, my1, mx2, my2, name in result["macros"]:
        if layer != "Metal3":
            continue
        if (mx1 / units < x2 + GCELL and mx2 / units > x1 - GCELL
                and my1 / units < y2 + GCELL and my2 / units > y1 - GCELL):
            near.append(f"{unescape(name).split('.u_macro')[0]} ({mx1 / units:.1f},{my1 / units:.1f})-"
                        f"({mx2 / units:.1f},{my2 / units:.1f})")
    ports = sum(1 for port in design["ports"].values() for shape in port["shapes"][:1]
                if x1 - GCELL <= shape[1] / units <= x2 + GCELL and y1 - GCELL <= shape[2] / units <= y2 + GCELL)
    return {"cells": int(inside.sum()), "registers": int(places[inside, 2].sum()),
            "area": (x2 - x1) * (y2 - y1), "macros": near, "ports": ports}


def passages_of(keys):
    keys = set(keys)
    seen = set()
    groups = []
    for key in sorted(keys):
        if key in seen:
            continue
        stack = [key]
        seen.add(key)
        members = []
        while stack:
            vertical, column, row = stack.pop()
            members.append((vertical, column, row))
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    other = (vertical, column + dc, row + dr)
                    if other in keys and other not in seen:
                        seen.add(other)
                        stack.append(other)
        groups.append(sorted(members))
    return groups


def edge_box(grid, vertical, column, row, units):
    x1 = grid["x_edges"][column]
    y1 = grid["y_edges"][row]
    x2 = grid["x_edges"][column + (0 if vertical else 1) + 1]
    y2 = grid["y_edges"][row + (1 if vertical else 0) + 1]
    return (x1 / units, y1 / units, x2 / units, y2 / units)


def analyse(draw, args, layers, adjustments, cells):
    design = read_def(draw["def"])
    grid = make_grid(design)
    macros = macro_shapes(design, cells)
    if not macros:
        fail(f"no SRAM macro of the given LEFs is placed in {draw['def']}")
    capacity = capacities(design, layers, adjustments, grid, macros)
    guides, on_grid, off_grid = read_guides(draw["guide"], grid)
    draw["grid_note"] = f"{on_grid} of {on_grid + off_grid} inner guide corners on the {GCELL} um grid"
    demand, crossing = demands(guides, layers, grid, design)
    report = read_report(draw["report"], grid, design["units"]) if draw["report"] else []
    return {"design": design, "grid": grid, "capacity": capacity, "demand": demand, "crossing": crossing,
            "report": report, "macros": macros}


def direction_layers(layers, vertical):
    return [name for name in SIGNAL_LAYERS if (layers[name]["direction"] == "VERTICAL") == vertical]


def find_draw(path):
    label = os.path.basename(os.path.normpath(path))
    if "=" in path:
        label, path = path.split("=", 1)
    candidates = {"def": ["groute.def"], "guide": ["route.guide", f"{FLOW_RESULTS}/route.guide"],
                  "report": [REPORT_NAME, f"{FLOW_REPORTS}/{REPORT_NAME}"]}
    draw = {"label": label, "folder": path}
    for kind, names in candidates.items():
        found = [os.path.join(path, name) for name in names if os.path.isfile(os.path.join(path, name))]
        draw[kind] = found[0] if found else None
    if not draw["def"] or not draw["guide"]:
        fail(f"draw {path} has no groute.def or route.guide")
    return draw


def main():
    parser = argparse.ArgumentParser(description="Per-layer demand and capacity of the overflowing gcell edges.")
    parser.add_argument("draws", nargs="+", help="draw folders (or LABEL=FOLDER) holding groute.def, route.guide "
                        "and, where global route overflowed, the congestion report")
    parser.add_argument("--layers", required=True, help="Tcl file with the global-route layer adjustments")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", default=None, help="standard-cell and macro LEFs")
    parser.add_argument("--out", required=True, help="output prefix: writes PREFIX.tsv, PREFIX.txt, PREFIX_edges.tsv")
    parser.add_argument("--groups", type=int, default=4)
    args = parser.parse_args()

    adjustments = read_adjustments(args.layers)
    layers = read_tech_lef(args.tech_lef)
    for name in SIGNAL_LAYERS:
        expected = "VERTICAL" if name in ("Metal2", "Metal4") else "HORIZONTAL"
        if layers[name]["direction"] != expected:
            print(f"note: {name} is {layers[name]['direction'].lower()} in {args.tech_lef}")
    cell_lefs = args.cell_lef or [
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
    cells = {}
    for path in cell_lefs:
        read_cell_lef(path, cells)

    draws = [find_draw(path) for path in args.draws]
    results = {}
    edge_lines = ["draw\tdirection\tx_um\ty_um\trouter_capacity\trouter_usage\tcapacity\tdemand\t"
                  "router_style_capacity\t" + "\t".join(f"{name}_capacity\t{name}_demand" for name in SIGNAL_LAYERS)]
    summary = []
    for draw in draws:
        result = analyse(draw, args, layers, adjustments, cells)
        results[draw["label"]] = result
        if not draw["report"]:
            summary.append(f"{draw['label']}: no congestion report, taken as a draw without overflow")
            continue
        matches = {"capacity": 0, "usage": 0, "style": 0, "overflow": 0}
        capacity_error = usage_error = 0
        for edge in result["report"]:
            names = direction_layers(layers, edge["vertical"])
            key = (edge["column"], edge["row"])
            capacity = sum(int(result["capacity"][name]["capacity"][key]) for name in names)
            style = sum(int(result["capacity"][name]["router_style"][key]) for name in names)
            demand = sum(int(result["demand"][name][key]) for name in names)
            layer_over = sum(max(0, int(result["demand"][name][key]) - int(result["capacity"][name]["capacity"][key]))
                             for name in names)
            matches["overflow"] += layer_over == edge["overflow"]
            matches["capacity"] += capacity == edge["capacity"]
            matches["style"] += style == edge["capacity"]
            matches["usage"] += demand == edge["usage"]
            capacity_error += abs(capacity - edge["capacity"])
            usage_error += abs(demand - edge["usage"])
            box = edge_box(result["grid"], edge["vertical"], edge["column"], edge["row"], result["design"]["units"])
            per_layer = []
            for name in SIGNAL_LAYERS:
                if name in names:
                    per_layer += [str(result["capacity"][name]["capacity"][key]), str(result["demand"][name][key])]
                else:
                    per_layer += ["", ""]
            edge_lines.append(f"{draw['label']}\t{'V' if edge['vertical'] else 'H'}\t{box[0]:.1f}\t{box[1]:.1f}\t"
                              f"{edge['capacity']}\t{edge['usage']}\t{capacity}\t{demand}\t{style}\t"
                              + "\t".join(per_layer))
        count = len(result["report"])
        reported = {(edge["vertical"], edge["column"], edge["row"]) for edge in result["report"]}
        unreported = 0
        for vertical in (True, False):
            names = direction_layers(layers, vertical)
            over = sum(result["demand"][name] for name in names) > sum(result["capacity"][name]["capacity"]
                                                                     for name in names)
            unreported += sum(1 for column, row in zip(*np.nonzero(over)) if (vertical, column, row) not in reported)
        summary.append(f"{draw['label']}: {count} overflowing edges in the router's report; capacity equal on "
                       f"{matches['capacity']} (mean miss {capacity_error / count:.2f} tracks), with the "
                       f"adjustment before the blockages on {matches['style']}; demand equal to the router's usage "
                       f"on {matches['usage']} (mean miss {usage_error / count:.2f}); overflow summed over the layers "
                       "equal to "
                       f"the router's congestion on {matches['overflow']}; {unreported} other edges over capacity "
                       "by this count")

    # PASSAGE TABLE
    overflowing = collections.defaultdict(set)
    for label, result in results.items():
        for edge in result["report"]:
            overflowing[(edge["vertical"], edge["column"], edge["row"])].add(label)
    groups = passages_of(overflowing)
    rows = []
    for number, members in enumerate(groups, 1):
        vertical = members[0][0]
        names = direction_layers(layers, vertical)
        labels = sorted(set().union(*(overflowing[member] for member in members)))
        any_result = results[labels[0]]
        units = any_result["design"]["units"]
        boxes = [edge_box(any_result["grid"], *member, units) for member in members]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        for label in labels:
            result = results[label]
            # Only the edges that are over in this draw count, so that free
            # tracks elsewhere on the cut do not hide a shortage.
            router = {(e["column"], e["row"]): e for e in result["report"] if e["vertical"] == vertical}
            over = [m for m in members if (m[1], m[2]) in router]
            cuts = collections.defaultdict(list)
            for member in over:
                cuts[member[2] if vertical else member[1]].append(member)
            best = None
            for cut, edges in sorted(cuts.items()):
                per_layer = {name: (sum(int(result["demand"][name][m[1], m[2]]) for m in edges),
                                    sum(int(result["capacity"][name]["capacity"][m[1], m[2]]) for m in edges),
                                    sum(int(result["capacity"][name]["tracks"][m[1], m[2]]) for m in edges),
                                    {kind: sum(int(table[m[1], m[2]]) for m in edges)
                                     for kind, table in result["capacity"][name]["lost"].items()})
                             for name in names}
                shortage = sum(value[0] - value[1] for value in per_layer.values())
                overflow = sum(max(0, int(result["demand"][name][m[1], m[2]])
                                   - int(result["capacity"][name]["capacity"][m[1], m[2]]))
                               for name in names for m in edges)
                if best is None or (overflow, shortage) > best[0]:
                    best = ((overflow, shortage), cut, edges, per_layer)
            (overflow, shortage), cut, edges, per_layer = best
            router_over = sum(router[(m[1], m[2])]["overflow"] for m in members if (m[1], m[2]) in router)
            nets = set()
            for member in edges:
                for layer, net in result["crossing"].get(member, []):
                    nets.add(net)
            tracer = result.setdefault("tracer", Tracer(result["design"], cells))
            counts = collections.Counter(tracer.source(net) for net in nets)
            context = surroundings(result, box)
            first_cut = edge_box(result["grid"], *edges[0], units)
            cut_at = (first_cut[1] + first_cut[3]) / 2 if vertical else (first_cut[0] + first_cut[2]) / 2
            rows.append({"passage": number, "draw": label, "direction": "V" if vertical else "H", "box": box,
                         "cut_at": cut_at, "context": context, "edges": len(members), "edges_over": len(over),
                         "router_over": router_over, "cut_edges": len(edges), "shortage": shortage,
                         "overflow": overflow,
                         "per_layer": per_layer, "draws": labels, "groups": counts.most_common(args.groups),
                         "nets": len(nets)})

    # OUTPUT
    all_layers = list(SIGNAL_LAYERS)
    header = ["passage", "draw", "direction", "x1_um", "y1_um", "x2_um", "y2_um", "edges", "edges_over_here",
              "router_overflow", "cut_at_um", "cut_edges", "shortage", "layer_overflow"]
    for name in all_layers:
        header += [f"{name}_demand", f"{name}_capacity", f"{name}_tracks", f"{name}_lost_power",
                   f"{name}_lost_macro", f"{name}_lost_pin"]
    header += ["draws_over", "nets", "cells", "registers", "ports_near", "macros_near", "top_groups"]
    lines = ["\t".join(header)]
    for row in rows:
        fields = [row["passage"], row["draw"], row["direction"], *(f"{value:.1f}" for value in row["box"]),
                  row["edges"], row["edges_over"], row["router_over"], f"{row['cut_at']:.1f}", row["cut_edges"],
                  row["shortage"], row["overflow"]]
        for name in all_layers:
            value = row["per_layer"].get(name)
            fields += list(value[:3]) + [value[3]["power"], value[3]["macro"], value[3]["pin"]] if value else [""] * 6
        context = row["context"]
        fields += [",".join(row["draws"]), row["nets"], context["cells"], context["registers"], context["ports"],
                   "; ".join(context["macros"]), "; ".join(f"{group} ({count})" for group, count in row["groups"])]
        lines.append("\t".join(str(field) for field in fields))
    with open(args.out + ".tsv", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out + "_edges.tsv", "w") as handle:
        handle.write("\n".join(edge_lines) + "\n")

    directions = ", ".join(f"{name} {layers[name]['direction'].lower()}" for name in SIGNAL_LAYERS)
    grids = [f"{draw['label']}: {draw['grid_note']}" for draw in draws]
    text = [f"Directions from the technology LEF: {directions}", ""] + grids
    text += ["", "Agreement with the router's reports", ""] + summary
    text += ["", "Passages (tightest cut of each, in each draw where it overflows)", ""]
    text.append(f"{'#':>3} {'draw':<12} {'dir':<3} {'box (um)':<32} {'edges':>7} {'over/short':>10}  "
                + "  ".join(f"{name:>17}" for name in all_layers) + "  groups")
    text.append(f"{'':>3} {'':<12} {'':<3} {'':<32} {'':>7} {'':>10}  "
                + "  ".join(f"{'dem/cap (lost)':>17}" for _ in all_layers))
    for row in rows:
        cells_text = []
        for name in all_layers:
            value = row["per_layer"].get(name)
            if value:
                lost = sum(value[3].values())
                cells_text.append(f"{value[0]:>4}/{value[1]:<4} ({lost:>3})".rjust(17))
            else:
                cells_text.append(" " * 17)
        box = "({:.1f},{:.1f})-({:.1f},{:.1f})".format(*row["box"])
        edges = f"{row['edges_over']}/{row['edges']}"
        text.append(f"{row['passage']:>3} {row['draw']:<12} {row['direction']:<3} {box:<32} {edges:>7} "
                    f"{row['overflow']:>4}/{row['shortage']:<4}  " + "  ".join(cells_text) + "  "
                    + "; ".join(f"{group} ({count})" for group, count in row["groups"][:3]))
    text += ["", f"Passages by overflow summed over the {len(draws)} draws", "",
             f"{'#':>3} {'dir':<3} {'box (um)':<32} {'draws':>5} {'sum':>5} {'worst':>5}  overflow/shortage by draw"]
    totals = collections.defaultdict(list)
    for row in rows:
        totals[row["passage"]].append(row)
    for number, group in sorted(totals.items(), key=lambda item: -sum(row["overflow"] for row in item[1])):
        box = "({:.1f},{:.1f})-({:.1f},{:.1f})".format(*group[0]["box"])
        overflows = [row["overflow"] for row in group]
        text.append(f"{number:>3} {group[0]['direction']:<3} {box:<32} {len(group):>5} {sum(overflows):>5} "
                    f"{max(overflows):>5}  " + " ".join(f"{row['draw']}:{row['overflow']}/{row['shortage']}"
                                                        for row in group))
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(summary))
    print(f"{len(groups)} passages over {len(draws)} draws: {args.out}.txt, {args.out}.tsv, {args.out}_edges.tsv")


if __name__ == "__main__":
    main()
