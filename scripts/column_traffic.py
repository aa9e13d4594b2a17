#!/usr/bin/env python3
"""Vertical nets beside the kernel columns, and gates that read two lanes.

Usage: column_traffic.py DEF GUIDES KERNEL_LEF

Counts the nets whose Metal2 or Metal4 route guides cross the height HEIGHT
within MARGIN of each kernel column's inner edge, grouped by the register or
gate that drives them once buffers are traced back, and counts the gates that
read registers of two lanes, with where they stand.
"""
import collections
import re
import sys

HEIGHT = 470.0
MARGIN = 45.0
BUFFER_PREFIXES = ("rebuffer", "max_cap", "hold", "fanout", "split", "wire")
OUTPUT_PINS = {"X", "Y", "Q"}
KERNEL = re.compile(r"g_lane\\\[(\d)\\\]\.u_lane\.u_kernel\.u_macro$")
LANE_REGISTER = re.compile(r"g_lane\\\[(\d)\\\]\.u_lane\..*\$_DFF")


def fail(message):
    sys.exit("column_traffic: " + message)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins = {}
    for match in re.finditer(r"^\s+- (\S+) (.*?);", nets, re.M | re.S):
        pins[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    if not places or not pins:
        fail("no components or nets in " + path)
    return units, places, pins


def read_guides(path, units):
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "(":
            continue
        if fields[0] == ")":
            net = None
        elif len(fields) == 1:
            net = fields[0]
        elif len(fields) == 5 and net:
            guides[net].append(tuple(int(value) / units for value in fields[:4]) + (fields[4],))
        else:
            fail("unread guide line: " + line.strip())
    if not guides:
        fail("no guides in " + path)
    return guides


def kernel_size(path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
    if not match:
        fail("no SIZE in " + path)
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    units, places, pins = read_def(sys.argv[1])
    guides = read_guides(sys.argv[2], units)
    width, height = kernel_size(sys.argv[3])

    inputs = collections.defaultdict(list)
    driver = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if pin in OUTPUT_PINS:
                driver[net] = inst
            else:
                inputs[inst].append(net)

    # INNER EDGES OF THE MIDDLE AND BOTTOM KERNELS
    stacks = collections.defaultdict(list)
    for inst, (x, y, master) in places.items():
        match = KERNEL.match(inst)
        if match and int(match.group(1)) % 3:
            stacks[int(match.group(1)) < 3].append((x, y))
    if len(stacks) != 2 or any(len(set(x for x, y in kernels)) != 1 for kernels in stacks.values()):
        fail("the middle and bottom kernels do not stand in two columns")
    edges = {"west": stacks[True][0][0] + width, "east": stacks[False][0][0]}
    bottom = min(y for kernels in stacks.values() for x, y in kernels)
    top = max(y for kernels in stacks.values() for x, y in kernels) + height

    # DRIVERS THROUGH BUFFERS
    def origin(net, depth=0):
        inst = driver.get(net)
        if inst is None:
            return "port " + net
        if inst.startswith(BUFFER_PREFIXES) and depth < 20 and inputs.get(inst):
            return origin(inputs[inst][0], depth + 1)
        return inst

    def group(inst):
        name = inst.replace("\\", "")
        name = re.sub(r"\$_DFF.*", "", re.sub(r"\[\d+\]", "[]", name))
        if re.match(r"_\d+_$", name):
            return "gates"
        return re.sub(r"_\d+(_\d+)*$", "", name)

    print("Nets crossing %.0f um within %.0f um of the inner edges (kernels %.1f to %.1f um high)" % (HEIGHT, MARGIN, bottom, top))
    for side, edge in edges.items():
        low, high = (edge, edge + MARGIN) if side == "west" else (edge - MARGIN, edge)
        counts = collections.Counter()
        for net, boxes in guides.items():
            if any(layer in ("Metal2", "Metal4") and x0 < high and x1 > low and y0 < HEIGHT < y1
                   for x0, y0, x1, y1, layer in boxes):
                counts[group(origin(net))] += 1
        print("%s column, inner edge at %.2f um: %d nets" % (side, edge, sum(counts.values())))
        for name, count in counts.most_common():
            print("  %4d %s" % (count, name))

    # GATES THAT READ TWO LANES
    def lanes(net, depth=0):
        inst = driver.get(net)
        if inst is None:
            return set()
        match = LANE_REGISTER.match(inst)
        if match:
            return {int(match.group(1))}
        if inst.startswith(BUFFER_PREFIXES) and depth < 20:
            return set().union(*[lanes(source, depth + 1) for source in inputs.get(inst, [])])
        return set()

    pairs = collections.defaultdict(list)
    for inst, (x, y, master) in places.items():
        if "$_DFF" in inst or inst.startswith(BUFFER_PREFIXES) or master.startswith("RM_"):
            continue
        read = set().union(*[lanes(net) for net in inputs.get(inst, [])]) if inputs.get(inst) else set()
        if len(read) == 2:
            pairs[tuple(sorted(read))].append((x, y))
    print("Gates that read registers of two lanes")
    for pair, spots in sorted(pairs.items()):
        above = sum(1 for x, y in spots if y > top)
        below = sum(1 for x, y in spots if y < bottom)
        print("  lanes %d and %d: %d gates, %d above the middle kernels, %d below the bottom kernels" % (*pair, len(spots), above, below))


if __name__ == "__main__":
    main()
