#!/usr/bin/env python3
"""Undo the scan_en gating of one macro memory enable in a netlist copy.

Usage: ungate_memory_enable.py IN_NETLIST OUT_NETLIST [--pin INSTANCE/PIN]
"""
import argparse
import itertools
import os
import re
import sys

MAX_CONE = 4


def fail(message):
    print(f"fault: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    direction = None
    with open(liberty) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {"inputs": [], "outputs": {}}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                direction = match.group(1)
                if direction == "input":
                    functions[cell]["inputs"].append(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and direction == "output":
                functions[cell]["outputs"][pin] = match.group(1)
    return functions


def liberty_expression(function, inputs):
    """Python form of a Liberty function, or None if it reads internal state."""
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if not names <= set(inputs):
        return None
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v[{m.group(1)!r}]", text)


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_key(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = open(path).read()
    instances = []
    assigns = []
    for match in re.finditer(r"(?m)^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S):
            pins[pin.group(1)] = pin.group(2)
        instances.append({"cell": cell, "name": name.strip(), "pins": pins, "span": match.span(3)})
    for match in re.finditer(r"(?m)^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(.*?);", text, re.S):
        assigns.append((net_key(match.group(1)), match.group(2)))
    return text, instances, assigns


def assign_expression(expression):
    """Python form of an assign's right side, and the nets that it reads."""
    nets = []

    def name(match):
        key = net_key(match.group(0))
        if key not in nets:
            nets.append(key)
        return f"v[{key!r}]"

    if re.search(r"[^\w\s\\\[\]$.&|~^()!']", expression) or re.search(r"\d'b", expression):
        return None, []
    body = re.sub(IDENTIFIER, name, expression)
    body = body.replace("~", " not ").replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    return body, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", help="INSTANCE/PIN of the enable to ungate, the first gated one by default")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()

    for path in (args.netlist, args.liberty):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    functions = read_functions(args.liberty)
    text, instances, assigns = read_netlist(args.netlist)

    # DRIVERS
    # Each net driven by a combinational cell or an assign maps to a Python
    # expression over its input nets. Tie cells give constants.
    drivers = {}
    constants = {}
    for inst in instances:
        library = functions.get(inst["cell"])
        if not library:
            continue
        for pin, function in library["outputs"].items():
            net = inst["pins"].get(pin)
            if not net:
                continue
            if function in ("0", "1"):
                constants[net_key(net)] = function == "1"
                continue
            expression = liberty_expression(function, library["inputs"])
            if expression is None:
                continue
            inputs = {name: net_key(inst["pins"][name]) for name in library["inputs"] if name in inst["pins"]}
            if len(inputs) != len(library["inputs"]):
                continue
            body = re.sub(r"v\['(\w+)'\]", lambda m: f"v[{inputs[m.group(1)]!r}]", expression)
            drivers[net_key(net)] = (f"{inst['cell']} {inst['name']}", body, sorted(set(inputs.values())))
    for net, expression in assigns:
        body, nets = assign_expression(expression)
        if body is not None:
            drivers[net] = (f"assign {net}", body, nets)

    # SCAN ENABLE TREE
    # Nets that follow scan_en through buffers and inverters, with their
    # polarity.
    polarity = {"scan_en": False}
    queue = ["scan_en"]
    readers = {}
    for net, (_, _, inputs) in drivers.items():
        for source in inputs:
            readers.setdefault(source, []).append(net)
    while queue:
        source = queue.pop()
        for net in readers.get(source, []):
            _, body, inputs = drivers[net]
            if inputs != [source] or net in polarity:
                continue
            values = [eval(body, {"v": {source: level}}) for level in (False, True)]
            if values == [False, True]:
                polarity[net] = polarity[source]
            elif values == [True, False]:
                polarity[net] = not polarity[source]
            else:
                continue
            queue.append(net)
    if len(polarity) == 1:
        fail("scan_en drives no buffer or inverter in the netlist")

    # GATED ENABLES
    # A cone of up to MAX_CONE drivers behind the enable pin is the gating
    # when it reads scan_en and exactly one other net, the old enable, and
    # gives that net while scan_en is low and 0 while it is high.
    def gating(pin_net):
        if pin_net not in drivers or pin_net in polarity:
            return None
        searched = set()
        frontier = [frozenset([pin_net])]
        while frontier:
            cone = frontier.pop(0)
            if cone in searched or len(cone) > MAX_CONE:
                continue
            searched.add(cone)
            leaves = sorted({source for net in cone for source in drivers[net][2]} - cone)
            scan_leaves = [net for net in leaves if net in polarity]
            others = [net for net in leaves if net not in polarity and net not in constants]
            if scan_leaves and len(others) == 1:
                matches = True
                for scan, enable in itertools.product((False, True), repeat=2):
                    values = {net: scan != polarity[net] for net in scan_leaves}
                    values.update({net: constants[net] for net in leaves if net in constants})
                    values[others[0]] = enable
                    for net in sorted(cone, key=lambda net: depth(net, cone)):
                        values[net] = bool(eval(drivers[net][1], {"v": values}))
                    if values[pin_net] != (enable and not scan):
                        matches = False
                        break
                if matches:
                    return others[0], [drivers[net][0] for net in sorted(cone)]
            for net in leaves:
                if net in drivers and net not in polarity and net not in constants:
                    frontier.append(cone | {net})
        return None

    def depth(net, cone):
        inner = [source for source in drivers[net][2] if source in cone]
        return 1 + max((depth(source, cone) for source in inner), default=0)

    found = []
    for inst in instances:
        for pin, net in inst["pins"].items():
            if not re.fullmatch(r"[A-Z]_MEN", pin):
                continue
            result = gating(net_key(net))
            name = inst["name"].lstrip("\\")
            print(f"fault: {name}/{pin} on {net.strip()}: " +
                  (f"gated from {result[0]} by {', '.join(result[1])}" if result else "no scan_en gating"))
            if result:
                found.append((inst, pin, net, result[0]))
    if not found:
        fail(f"no memory enable of {args.netlist} is gated by scan_en")
    if args.pin:
        found = [entry for entry in found if f"{entry[0]['name'].lstrip(chr(92))}/{entry[1]}" == args.pin]
        if not found:
            fail(f"{args.pin} is not a gated memory enable")
    inst, pin, net, enable = found[0]
    if enable.startswith("\\"):
        enable += " "

    # UNDO
    start, end = inst["span"]
    body, count = re.subn(r"(\.%s\s*\()\s*%s\s*(\))" % (pin, re.escape(net)), lambda m: m.group(1) + enable + m.group(2),
                          text[start:end])
    if count != 1:
        fail(f"cannot rewrite {inst['name']}/{pin}")
    ungated = text[:start] + body + text[end:]
    with open(args.output, "w") as output:
        output.write(ungated)
    print(f"fault: {inst['name'].lstrip(chr(92))}/{pin} back on {enable}, written to {args.output}")


if __name__ == "__main__":
    main()
