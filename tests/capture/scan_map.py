#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FLOP_CELL = "sg13g2_sdfrbpq_1"
GATE_CELL = "sg13g2_slgcp_1"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_CELL = re.compile(r"^sg13g2_inv_")
FLOP_NAME = re.compile(r"^(?P<base>.*?)(\[(?P<bit>\d+)\])?\$(?P<mark>_[A-Z]+_[A-Z0-9]+_)$")
INVERTED_MARKS = ("_DFF_PP1_", "_DFF_PN1_", "_DFFE_PP1P_", "_DFFE_PN1P_")
KIT_CELLS = ("sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
             "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v")


def fail(message):
    sys.exit("scan_map: " + message)


# NETLIST
def kit_outputs(kit):
    outputs = {}
    for relative in KIT_CELLS:
        path = os.path.join(kit, relative)
        if not os.path.isfile(path):
            fail("no cell models at " + path)
        module = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
            if module and found:
                for port in found.group(1).split(","):
                    outputs[module].add(port.strip())
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path, outputs):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instances = {}
    assigns = {}
    ports = {}
    for statement in statements:
        body = " ".join(statement.split())
        if not body or body == "endmodule":
            continue
        if body.startswith("module "):
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        found = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", body)
        if found:
            if found.group(1) != "wire":
                for name in found.group(5).split(","):
                    name = net_name(name)
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports["%s[%d]" % (name, bit)] = found.group(1)
                    else:
                        ports[name] = found.group(1)
            continue
        found = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", body)
        if found:
            assigns[net_name(found.group(1))] = found.group(2).strip()
            continue
        found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body)
        if not found:
            fail("unparsed statement in %s: %s" % (path, body[:120]))
        cell, name, pins_text = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", pins_text):
            pins[pin.group(1)] = split_concatenation(pin.group(2)) if pin.group(2).strip() else []
        if cell not in outputs:
            fail("cell %s of %s has no model" % (cell, name))
        instances[name] = (cell, pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    if net in drivers:
                        fail("net %s has two drivers" % net)
                    drivers[net] = (name, pin)
    return instances, assigns, ports, drivers


# TEST MODE NETWORK
# Nets that carry test_mode itself, through buffers and pairs of inverters.
def test_mode_nets(instances, assigns):
    loads = {}
    for name, (cell, pins) in instances.items():
        if not (pins.get("A") and (pins.get("X") or pins.get("Y"))):
            continue
        if BUFFER_CELL.match(cell):
            loads.setdefault(pins["A"][0], []).append((pins["X"][0], 0))
        elif INVERTER_CELL.match(cell):
            loads.setdefault(pins["A"][0], []).append((pins["Y"][0], 1))
    for target, source in assigns.items():
        loads.setdefault(net_name(source), []).append((target, 0))
    parities = {"test_mode": 0}
    pending = ["test_mode"]
    while pending:
        net = pending.pop()
        for load, inversion in loads.get(net, []):
            if load not in parities:
                parities[load] = parities[net] ^ inversion
                pending.append(load)
    return {net for net, parity in parities.items() if parity == 0}


# CHAINS
# Walks back from scan_out through buffers, inverters and the AND with
# test_mode, then from flop to flop through the scan data pins. Each flop gets
# the number of inversions, mod 2, between the flop or port before it and its
# scan data pin; the chain gets those between its last flop and scan_out.
def trace_chain(chain, instances, assigns, drivers, test_nets):
    net = "scan_out[%d]" % chain
    parity = 0
    flops = []
    seen = set()
    while True:
        if net == "scan_in[%d]" % chain:
            break
        if net in seen:
            fail("chain %d loops at %s" % (chain, net))
        seen.add(net)
        if net in assigns:
            net = net_name(assigns[net])
            continue
        if net not in drivers:
            fail("chain %d does not close: %s has no driver" % (chain, net))
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell == FLOP_CELL:
            flops.append((name, parity))
            parity = 0
            net = pins["SCD"][0]
        elif BUFFER_CELL.match(cell):
            net = pins["A"][0]
        elif INVERTER_CELL.match(cell):
            parity ^= 1
            net = pins["A"][0]
        elif re.match(r"^sg13g2_n?and2_", cell) and not flops:
            others = [pins[p][0] for p in ("A", "B") if pins[p][0] not in test_nets]
            if len(others) != 1:
                fail("chain %d: %s (%s) is not gated by test_mode" % (chain, name, cell))
            if cell.startswith("sg13g2_nand2_"):
                parity ^= 1
            net = others[0]
        else:
            fail("chain %d does not close: %s (%s) drives %s" % (chain, name, cell, net))
    downstream = [parity for name, parity in flops]
    names = [name for name, parity in reversed(flops)]
    upstream = [parity] + list(reversed(downstream))[:-1]
    return list(zip(names, upstream)), (downstream[0] if downstream else parity)


def storage_inverted(flop, instances, drivers, register_net):
    """Reads from the netlist whether the flop holds its register's complement.

    The register's own net is followed back through buffers and inverters to
    a flop's Q. Where the net is gone, the flop name's reset mark decides.
    """
    net = register_net
    parity = 0
    for _ in range(64):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell == FLOP_CELL:
            return parity if name == flop else None
        if BUFFER_CELL.match(cell):
            net = pins["A"][0]
        elif INVERTER_CELL.match(cell):
            parity ^= 1
            net = pins["A"][0]
        else:
            return None
    return None


# RTL REGISTERS AND GATES
def design_tables(design_path):
    design = json.load(open(design_path))["modules"]["blff"]
    names = {}
    for name, wire in design["netnames"].items():
        if name.startswith("$"):
            continue
        offset = wire.get("offset", 0)
        upto = wire.get("upto", 0)
        width = len(wire["bits"])
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                number = offset + (width - 1 - index if upto else index)
                names.setdefault(bit, []).append((name, number, width))
    registers = {}
    reset_values = {}
    ports = {}
    for name, port in design["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name
    gates = []
    for cell_name, cell in design["cells"].items():
        kind = cell["type"]
        if kind in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$sdff", "$sdffe", "$dffsr"):
            base = cell_name.replace("$driver$", "")
            if kind == "$aldff":
                loads = cell["connections"]["AD"]
            elif kind in ("$adff", "$adffe"):
                loads = list(reversed(cell["parameters"]["ARST_VALUE"]))
            else:
                loads = [None] * len(cell["connections"]["Q"])
            for bit, load in zip(cell["connections"]["Q"], loads):
                candidates = names.get(bit, [])
                own = [entry for entry in candidates if entry[0] == base] or candidates
                if not own:
                    fail("register cell %s has an unnamed output" % cell_name)
                name, number, width = own[0]
                registers.setdefault(name, {"width": width, "bits": set()})["bits"].add(number)
                if load in ("0", "1"):
                    reset_values[(name, number)] = int(load)
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind):
            fail("register cell %s of type %s is not handled" % (cell_name, kind))
        elif kind == GATE_CELL:
            clock = ports.get(cell["connections"]["CLK"][0])
            if clock not in ("clk_core", "clk_tl"):
                fail("clock gate %s is not clocked from a clock port" % cell_name)
            gates.append((cell_name, clock))
    return registers, reset_values, sorted(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("design")
    parser.add_argument("output")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")

    instances, assigns, ports, drivers = read_netlist(args.netlist, kit_outputs(kit))
    test_nets = test_mode_nets(instances, assigns)
    lengths = {}
    for line in open(args.chain_list):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or not fields[1].isdigit():
            fail("unparsed line in %s: %s" % (args.chain_list, line.strip()))
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(8)):
        fail("%s lists chains %s, not 0 to 7" % (args.chain_list, sorted(lengths)))

    registers, reset_values, gates = design_tables(args.design)
    if len(gates) != 108:
        fail("the patched RTL has %d clock gates, not 108" % len(gates))
    netlist_gates = sorted(name for name, (cell, pins) in instances.items() if cell == GATE_CELL)
    if netlist_gates != [name for name, clock in gates]:
        missing = sorted(set(name for name, clock in gates) ^ set(netlist_gates))
        fail("the clock gates of the netlist and the RTL differ: %s" % missing[:5])

    # FLOPS ON CHAINS
    rows = []
    placed = {}
    inverted_count = 0
    marked_only = 0
    by_reset = 0
    output_parities = []
    for chain in range(8):
        flops, output_parity = trace_chain(chain, instances, assigns, drivers, test_nets)
        output_parities.append(output_parity)
        if len(flops) != lengths[chain]:
            fail("chain %d holds %d flops, the chain list %d" % (chain, len(flops), lengths[chain]))
        for position, (flop, parity) in enumerate(flops):
            found = FLOP_NAME.match(flop)
            if not found:
                fail("flop %s does not carry a register name" % flop)
            base = found.group("base")
            bit = int(found.group("bit")) if found.group("bit") else 0
            if base not in registers or bit not in registers[base]["bits"]:
                fail("flop %s has no register bit %s[%d] in the patched RTL" % (flop, base, bit))
            if (base, bit) in placed:
                fail("register bit %s[%d] is held by two flops" % (base, bit))
            placed[(base, bit)] = flop
            net = "%s[%d]" % (base, bit) if found.group("bit") else base
            by_mark = 1 if found.group("mark") in INVERTED_MARKS else 0
            inverted = storage_inverted(flop, instances, drivers, net)
            if inverted is None:
                inverted = by_mark
                marked_only += 1
            elif inverted != by_mark:
                fail("flop %s: its output net says inverted=%d, its name %s" % (flop, inverted, found.group("mark")))
            # The flop clears to 0, so a register that resets to 1 must be
            # held inverted, and one that resets to 0 must not.
            if (base, bit) in reset_values and found.group("mark") != "_DFF_P_":
                if reset_values[(base, bit)] != inverted:
                    fail("flop %s holds inverted=%d, but its register resets to %d"
                         % (flop, inverted, reset_values[(base, bit)]))
                by_reset += 1
            inverted_count += inverted
            rows.append((chain, position, flop, base, bit, parity, inverted))
    total = sum(len(entry["bits"]) for entry in registers.values())
    if len(placed) != total:
        fail("the chains hold %d register bits, the patched RTL %d" % (len(placed), total))
    spare = [name for name, (cell, pins) in instances.items() if cell == FLOP_CELL and name not in set(placed.values())]
    spare = [name for name in spare if not name.startswith("spare_")]
    if spare:
        fail("flops on no chain: %s" % spare[:5])

    # OUTPUT
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "chains.tsv"), "w") as table:
        table.write("chain\tposition\tflop\tregister\tbit\tparity_in\tinverted\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(os.path.join(args.output, "outputs.tsv"), "w") as table:
        table.write("chain\tlength\tparity_out\n")
        for chain in range(8):
            table.write("%d\t%d\t%d\n" % (chain, lengths[chain], output_parities[chain]))
    with open(os.path.join(args.output, "registers.tsv"), "w") as table:
        table.write("register\twidth\tlowest\n")
        for name in sorted(registers):
            entry = registers[name]
            if len(entry["bits"]) != entry["width"]:
                fail("register %s keeps %d of %d bits" % (name, len(entry["bits"]), entry["width"]))
            table.write("%s\t%d\t%d\n" % (name, entry["width"], min(entry["bits"])))
    with open(os.path.join(args.output, "gates.tsv"), "w") as table:
        table.write("gate\tclock\n")
        for name, clock in gates:
            table.write("%s\t%s\n" % (name, clock))
    print("scan_map: 8 chains closed, %d flops, %d registers, %d clock gates" % (len(rows), len(registers), len(gates)))
    print("scan_map: %d flops hold their register inverted; the polarity of %d rests on the name mark, "
          "and %d agree with their register's reset value" % (inverted_count, marked_only, by_reset))


if __name__ == "__main__":
    main()
