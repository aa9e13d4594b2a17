#!/usr/bin/env python3
# check_input_antenna.py TECH.lef BLOCK.lef [MARGIN_PERCENT]
# Every input pin's own cumulative area ratio (ANTENNAMAXAREACAR) must stay
# the margin below the limit of its layer in the technology LEF: the plain
# ratio, or where the pin's net has a diode inside the block, the ratio that
# its diffusion area (ANTENNADIFFAREA) allows. The chip's wires add to it.
import re
import sys


def fail(message):
    print(f"Input antenna: {message}")
    sys.exit(1)


def layer_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["ANTENNACUMAREARATIO"]:
            limits.setdefault(layer, {})["plain"] = float(words[1])
        elif layer and words[:1] == ["ANTENNACUMDIFFAREARATIO"]:
            points = re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", line)
            if points:
                table = [(float(x), float(y)) for x, y in points]
            elif len(words) == 3 and words[2] == ";":
                table = [(0.0, float(words[1]))]
            else:
                fail(f"{path}: unparsed '{line.strip()}'")
            limits.setdefault(layer, {})["diffusion"] = table
    if not limits:
        fail(f"{path}: no antenna ratios")
    return limits


def interpolate(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return points[-1][1]


def input_pins(path):
    pins = {}
    name = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            pins[name] = {"direction": None, "car": [], "diffusion": 0.0}
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1]
        elif name and words[:1] == ["ANTENNAMAXAREACAR"]:
            if len(words) < 5 or words[2] != "LAYER":
                fail(f"{path} line {number}: unparsed '{line.strip()}'")
            pins[name]["car"].append((float(words[1]), words[3]))
        elif name and words[:1] == ["ANTENNADIFFAREA"]:
            pins[name]["diffusion"] = max(pins[name]["diffusion"], float(words[1]))
    inputs = {name: pin for name, pin in pins.items() if pin["direction"] == "INPUT"}
    if not inputs:
        fail(f"{path}: no input pins")
    return inputs


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: check_input_antenna.py TECH.lef BLOCK.lef [MARGIN_PERCENT]")
    limits = layer_limits(sys.argv[1])
    margin = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    inputs = input_pins(sys.argv[2])
    misses = []
    unrated = []
    worst = (0.0, "", 0.0, 0.0)
    for name, pin in sorted(inputs.items()):
        if not pin["car"]:
            unrated.append(name)
            continue
        for ratio, layer in pin["car"]:
            if layer not in limits or "plain" not in limits[layer]:
                fail(f"{name}: no limit for layer {layer}")
            limit = limits[layer]["plain"]
            if pin["diffusion"] > 0 and "diffusion" in limits[layer]:
                limit = interpolate(limits[layer]["diffusion"], pin["diffusion"])
            share = 100.0 * ratio / limit
            if share > worst[0]:
                worst = (share, name, ratio, limit)
            if share > 100.0 - margin:
                misses.append(f"{name}: {ratio:.1f} of {limit:.0f} on {layer} ({share:.1f}%)")
    # A pin whose net reaches no gate inside has no ratio of its own.
    print(f"Input antenna: {len(inputs)} inputs, {len(unrated)} without a gate ratio, "
          f"worst {worst[1]} at {worst[2]:.1f} of {worst[3]:.0f} ({worst[0]:.1f}%)")
    for miss in misses:
        print(f"Input antenna: {miss}")
    if misses:
        fail(f"{len(misses)} ratios within {margin:.0f}% of their limit")
    print(f"Input antenna: every input at least {margin:.0f}% below its limit")


main()
