#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

INPUTS = (("pt_in_data", 256), ("pt_in_valid", 1), ("res_in_data", 192), ("res_in_valid", 1),
          ("tl_in_data", 32), ("tl_in_valid", 1), ("tl_out_ready", 1))
INPUT_BITS = sum(width for name, width in INPUTS)
MACRO_CORES = {"RM_IHPSG13_2P_256x32_c2_bm_bist": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ("dr_a_r", "dr_b_r")),
               "RM_IHPSG13_1P_256x32_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist", "memory", ("dr_r",))}
HELD_INPUTS = {"scan_en": 0, "test_mode": 1, "rst_core_n": 1, "rst_tl_n": 1}


def fail(message):
    sys.exit("capture: " + message)


# SCAN MAP
class ScanMap:
    def __init__(self, folder):
        self.registers = []
        self.offset = {}
        position = 0
        for fields in read_table(os.path.join(folder, "registers.tsv")):
            name, width, lowest = fields[0], int(fields[1]), int(fields[2])
            self.registers.append((name, width, lowest))
            self.offset[name] = position
            position += width
        self.state_bits = position
        self.chains = {}
        for fields in read_table(os.path.join(folder, "chains.tsv")):
            chain, position_in_chain = int(fields[0]), int(fields[1])
            register, bit = fields[3], int(fields[4])
            self.chains.setdefault(chain, []).append(
                (position_in_chain, fields[2], register, bit, int(fields[5]), int(fields[6])))
        self.lengths = {}
        self.output_parity = {}
        for fields in read_table(os.path.join(folder, "outputs.tsv")):
            self.lengths[int(fields[0])] = int(fields[1])
            self.output_parity[int(fields[0])] = int(fields[2])
        for chain, flops in self.chains.items():
            flops.sort()
            if [entry[0] for entry in flops] != list(range(self.lengths[chain])):
                fail("chain %d has gaps in chains.tsv" % chain)
        self.shifts = max(self.lengths.values())
        self.gates = [(fields[0], fields[1]) for fields in read_table(os.path.join(folder, "gates.tsv"))]

    def index(self, register, bit):
        """Position of a register bit in a state string, whose registers are
        in table order and each written from its highest bit down."""
        name, width, lowest = self.registers_by_name()[register]
        return self.offset[register] + (width - 1 - (bit - lowest))

    def registers_by_name(self):
        if not hasattr(self, "_by_name"):
            self._by_name = {entry[0]: entry for entry in self.registers}
        return self._by_name


def read_table(path):
    if not os.path.isfile(path):
        fail("missing table " + path)
    rows = []
    with open(path) as table:
        header = table.readline().split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            rows.append(fields)
    return rows


# PATTERN FILE
def write_patterns(path, patterns):
    with open(path, "w") as output:
        for kind, state, inputs in patterns:
            output.write("%s %s %s\n" % (kind, state, inputs))


def read_patterns(path, scan_map):
    patterns = []
    for number, line in enumerate(open(path)):
        fields = line.split()
        if (len(fields) != 3 or len(fields[1]) != scan_map.state_bits or len(fields[2]) != INPUT_BITS
                or set(fields[1] + fields[2]) - set("01")):
            fail("unparsed pattern %d in %s" % (number, path))
        patterns.append(tuple(fields))
    return patterns


def random_bits(generator, count):
    return "".join(generator.choice("01") for _ in range(count))


def command_random(args):
    scan_map = ScanMap(args.map)
    generator = random.Random(args.seed)
    patterns = [("random", random_bits(generator, scan_map.state_bits), random_bits(generator, INPUT_BITS))
                for _ in range(args.count)]
    write_patterns(args.patterns, patterns)
    print("capture: %d random patterns, seed %d" % (args.count, args.seed))


# DIRECTED PATTERNS
# A clock gate whose enable kept one value over every pattern gets a pattern
# of its own. The solver finds register and input values for the enable
# expression of the patched RTL; only the bits in the enable's input cone
# take them, and every other bit stays random.
def gate_coverage(path, scan_map):
    coverage = {}
    for fields in read_table(path):
        coverage[fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]))
    if sorted(coverage) != sorted(name for name, clock in scan_map.gates):
        fail("the coverage table %s does not list every clock gate" % path)
    return coverage


def enable_cone(design, gate):
    """Register bits and input bits on which the gate's enable depends
    within one clock cycle."""
    cells = design["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    pending = [bit for bit in cells[gate]["connections"]["GATE"] if isinstance(bit, int)]
    seen = set(pending)
    leaves = set()
    macros = set()
    while pending:
        bit = pending.pop()
        name = driver.get(bit)
        if name is None:
            leaves.add(bit)
            continue
        kind = cells[name]["type"]
        if kind in MACRO_CORES:
            macros.add(name)
            continue
        if not kind.startswith("$") or "ff" in kind:
            leaves.add(bit)
            continue
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) == "input":
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        pending.append(source)
    return leaves, macros


def bit_names(design):
    names = {}
    for name, wire in design["netnames"].items():
        if name.startswith("$"):
            continue
        offset = wire.get("offset", 0)
        width = len(wire["bits"])
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                number = offset + (width - 1 - index if wire.get("upto", 0) else index)
                names.setdefault(bit, []).append((name, number))
    return names


def read_vcd(path):
    codes = {}
    values = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$var":
            codes[fields[3]] = fields[4].lstrip("\\")
        elif fields[0].startswith("b") and len(fields) == 2 and fields[1] in codes:
            values.setdefault(codes[fields[1]], fields[0][1:])
        elif fields[0][0] in "01xz" and fields[0][1:] in codes:
            values.setdefault(codes[fields[0][1:]], fields[0][0])
    return values


def command_directed(args):
    scan_map = ScanMap(args.map)
    design = json.load(open(args.design))["modules"]["blff"]
    coverage = gate_coverage(args.coverage, scan_map)
    patterns = read_patterns(args.patterns, scan_map)
    generator = random.Random(args.seed)
    names = bit_names(design)
    port_bits = {}
    for name, port in design["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_bits[bit] = (name, index)
    register_names = scan_map.registers_by_name()
    input_offset = {}
    position = 0
    for name, width in INPUTS:
        input_offset[name] = (position, width)
        position += width

    # SOLVER RUNS
    targets = []
    for gate, clock in scan_map.gates:
        low, high, unknown = coverage[gate]
        for value, count in ((1, high), (0, low)):
            if count == 0:
                targets.append((gate, value))
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, "solve.ys")
    cones = {}
    with open(script, "w") as commands:
        commands.write("read_json %s\n" % os.path.abspath(args.design))
        for number, (gate, value) in enumerate(targets):
            leaves, macros = enable_cone(design, gate)
            registers = set()
            inputs = set()
            for bit in leaves:
                if bit in port_bits:
                    inputs.add(port_bits[bit][0])
                    continue
                owners = [entry for entry in names.get(bit, []) if entry[0] in register_names]
                if not owners:
                    fail("the enable of %s depends on bit %d, which is neither a register nor an input" % (gate, bit))
                registers.add(owners[0][0])
            cones[number] = (leaves, macros)
            enable = gate[:-len(".u_cell")] + ".enable"
            if enable not in design["netnames"] or design["netnames"][enable]["bits"] != design["cells"][gate]["connections"]["GATE"]:
                fail("no wire %s on the GATE pin of %s" % (enable, gate))
            held = " ".join("-set %s %d" % item for item in HELD_INPUTS.items())
            shown = " ".join("-show %s" % name for name in sorted(registers | inputs))
            vcd = os.path.abspath(os.path.join(args.work, "solve%d.vcd" % number))
            commands.write("sat -ignore_unknown_cells %s -set %s %d %s -dump_vcd %s\n"
                           % (held, enable, value, shown, vcd))
    if targets:
        log = os.path.join(args.work, "solve.log")
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail("the solver run failed, see %s" % log)

    # PATTERNS
    added = []
    for number, (gate, value) in enumerate(targets):
        vcd = os.path.join(args.work, "solve%d.vcd" % number)
        if not os.path.isfile(vcd):
            fail("the solver found no values that set the enable of %s to %d" % (gate, value))
        solved = read_vcd(vcd)
        state = list(random_bits(generator, scan_map.state_bits))
        inputs = list(random_bits(generator, INPUT_BITS))
        leaves, macros = cones[number]
        for bit in leaves:
            if bit in port_bits:
                name, index = port_bits[bit]
                if name in HELD_INPUTS:
                    continue
                if name not in input_offset or name not in solved:
                    fail("input %s of the enable of %s is not driven by a pattern" % (name, gate))
                start, width = input_offset[name]
                inputs[start + width - 1 - index] = solved[name][len(solved[name]) - 1 - index]
                continue
            name, number_in_register = [entry for entry in names[bit] if entry[0] in register_names][0]
            register, width, lowest = register_names[name]
            text = solved.get(name)
            if text is None or len(text) != width:
                fail("the solver gave no value of %s" % name)
            state[scan_map.index(name, number_in_register)] = text[width - 1 - (number_in_register - lowest)]
        kind = "directed:%s=%d" % (gate, value)
        if macros:
            kind += ":macro_data"
        added.append((kind, "".join(state), "".join(inputs)))
    write_patterns(args.patterns, patterns + added)
    print("capture: %d directed patterns for %d gates" % (len(added), len({gate for gate, value in targets})))


# BENCH FILES
def load_vectors(scan_map, state):
    """scan_in bits for each shift cycle that leave the state in the chains."""
    columns = []
    for chain in range(8):
        flops = scan_map.chains[chain]
        length = scan_map.lengths[chain]
        parity = 0
        cumulative = []
        for position, flop, register, bit, parity_in, inverted in flops:
            parity ^= parity_in
            cumulative.append(parity)
        column = []
        for shift in range(scan_map.shifts):
            position = scan_map.shifts - 1 - shift
            if position >= length:
                column.append(0)
                continue
            entry = flops[position]
            value = int(state[scan_map.index(entry[2], entry[3])])
            column.append(value ^ entry[5] ^ cumulative[position])
        columns.append(column)
    return ["".join(str(columns[chain][shift]) for chain in reversed(range(8))) for shift in range(scan_map.shifts)]


def hierarchical(name, netlist):
    if netlist:
        return "\\%s " % name
    return name


def command_bench(args):
    scan_map = ScanMap(args.map)
    patterns = read_patterns(args.patterns, scan_map)
    design = json.load(open(args.design))["modules"]["blff"]
    os.makedirs(args.output, exist_ok=True)

    # NETLIST LOAD FILE
    with open(os.path.join(args.output, "load.txt"), "w") as output:
        output.write("%d %d\n" % (len(patterns), scan_map.shifts))
        for kind, state, inputs in patterns:
            output.write(inputs + "\n")
            for line in load_vectors(scan_map, state):
                output.write(line + "\n")

    # REGISTERS OF THE REFERENCE
    top = scan_map.state_bits - 1
    with open(os.path.join(args.output, "registers.svh"), "w") as output:
        output.write("localparam int STATE_BITS = %d;\n" % scan_map.state_bits)
        output.write("localparam int GATES = %d;\n\n" % len(scan_map.gates))
        output.write("task automatic deposit_registers(input logic [STATE_BITS-1:0] state);\n")
        for name, width, lowest in scan_map.registers:
            high = top - scan_map.offset[name]
            output.write("  $deposit(dut.%s, state[%d:%d]);\n" % (name, high, high - width + 1))
        output.write("endtask\n\n")
        output.write("task automatic read_registers(output logic [STATE_BITS-1:0] state);\n")
        for name, width, lowest in scan_map.registers:
            high = top - scan_map.offset[name]
            output.write("  state[%d:%d] = dut.%s;\n" % (high, high - width + 1, name))
        output.write("endtask\n\n")
        output.write("task automatic read_enables(output logic [GATES-1:0] enables);\n")
        for number, (gate, clock) in enumerate(scan_map.gates):
            output.write("  enables[%d] = dut.%s.GATE;\n" % (len(scan_map.gates) - 1 - number, gate))
        output.write("endtask\n")

    # MACRO CONTENTS
    # Both runs start every macro with the same words, so that read data is
    # known in both and no register is masked for it.
    generator = random.Random(args.seed)
    macros = sorted((name, cell["type"]) for name, cell in design["cells"].items() if cell["type"] in MACRO_CORES)
    if len(macros) != 8:
        fail("the patched RTL has %d macros, not 8" % len(macros))
    outputs_start = {(name, register): generator.getrandbits(32)
                     for name, kind in macros for register in MACRO_CORES[kind][2]}
    for netlist in (False, True):
        folder = os.path.join(args.output, "netlist" if netlist else "rtl")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "macro_contents.svh"), "w") as output:
            output.write("task automatic fill_macros();\n")
            for number, (name, kind) in enumerate(macros):
                core, memory, outputs = MACRO_CORES[kind]
                words = os.path.abspath(os.path.join(args.output, "macro%d.hex" % number))
                output.write('  $readmemh("%s", dut.%s.%s.%s);\n' % (words, hierarchical(name, netlist), core, memory))
                for register in outputs:
                    output.write("  dut.%s.%s.%s = 32'h%08x;\n"
                                 % (hierarchical(name, netlist), core, register, outputs_start[(name, register)]))
            output.write("endtask\n")
    for number in range(len(macros)):
        with open(os.path.join(args.output, "macro%d.hex" % number), "w") as output:
            for address in range(256):
                output.write("%08x\n" % generator.getrandbits(32))
    with open(os.path.join(args.output, "macros.txt"), "w") as output:
        for name, kind in macros:
            output.write("%s\n" % name)
    print("capture: bench files for %d patterns, %d shift cycles each" % (len(patterns), scan_map.shifts))


# COVERAGE OF THE CLOCK GATES
def read_reference(path, scan_map, count):
    rows = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or len(fields[1]) != scan_map.state_bits or len(fields[2]) != 2 * len(scan_map.gates):
            fail("unparsed line in %s: %s" % (path, line[:80]))
        rows.append((fields[1], fields[2]))
    if len(rows) != count:
        fail("the reference holds %d patterns, not %d" % (len(rows), count))
    return rows


def enables_of(scan_map, row):
    """Each gate's enable at its own capture edge: clk_core gates before the
    first edge, clk_tl gates before the second."""
    gates = len(scan_map.gates)
    values = {}
    for number, (gate, clock) in enumerate(scan_map.gates):
        sample = row[1][:gates] if clock == "clk_core" else row[1][gates:]
        values[gate] = sample[number]
    return values


def command_coverage(args):
    scan_map = ScanMap(args.map)
    patterns = read_patterns(args.patterns, scan_map)
    rows = read_reference(args.reference, scan_map, len(patterns))
    with open(args.output, "w") as output:
        output.write("gate\tlow\thigh\tunknown\n")
        for gate, clock in scan_map.gates:
            counts = [0, 0, 0]
            for row in rows:
                value = enables_of(scan_map, row)[gate]
                counts["01".find(value) if value in "01" else 2] += 1
            output.write("%s\t%d\t%d\t%d\n" % (gate, counts[0], counts[1], counts[2]))


# COMPARISON
def command_compare(args):
    scan_map = ScanMap(args.map)
    patterns = read_patterns(args.patterns, scan_map)
    rows = read_reference(args.reference, scan_map, len(patterns))
    samples = []
    for line in open(args.unload):
        text = line.strip()
        if not re.fullmatch(r"[01xXzZ]{8}", text):
            fail("unparsed line in %s: %s" % (args.unload, text[:40]))
        samples.append(text)
    if len(samples) != len(patterns) * scan_map.shifts:
        fail("the netlist unloaded %d shift cycles, not %d" % (len(samples), len(patterns) * scan_map.shifts))

    compared = 0
    changed = 0
    by_register = {}
    masked = {}
    mismatches = []
    unknown_seen = 0
    gate_counts = {gate: [0, 0, 0] for gate, clock in scan_map.gates}
    directed = []
    for number, (kind, state, inputs) in enumerate(patterns):
        expected_state, enables = rows[number]
        if kind != "random":
            directed.append((number, kind))
        for gate, value in enables_of(scan_map, rows[number]).items():
            gate_counts[gate]["01".find(value) if value in "01" else 2] += 1
        block = samples[number * scan_map.shifts:(number + 1) * scan_map.shifts]
        for chain in range(8):
            flops = scan_map.chains[chain]
            length = scan_map.lengths[chain]
            cumulative = []
            parity = 0
            for entry in flops:
                parity ^= entry[4]
                cumulative.append(parity)
            for shift in range(length):
                position = length - 1 - shift
                entry = flops[position]
                seen = block[shift][7 - chain]
                expected = expected_state[scan_map.index(entry[2], entry[3])]
                name = "%s[%d]" % (entry[2], entry[3])
                if expected not in "01":
                    masked[entry[2]] = masked.get(entry[2], 0) + 1
                    continue
                compared += 1
                if expected != state[scan_map.index(entry[2], entry[3])]:
                    changed += 1
                if seen not in "01":
                    by_register[entry[2]] = by_register.get(entry[2], 0) + 1
                    unknown_seen += 1
                    mismatches.append((name, number, expected, seen))
                    continue
                value = int(seen) ^ scan_map.output_parity[chain] ^ cumulative[length - 1] ^ cumulative[position] ^ entry[5]
                if str(value) != expected:
                    by_register[entry[2]] = by_register.get(entry[2], 0) + 1
                    mismatches.append((name, number, expected, str(value)))

    # REPORT
    random_count = len(patterns) - len(directed)
    lines = []
    lines.append("patterns: %d (%d random, %d directed)" % (len(patterns), random_count, len(directed)))
    lines.append("bits compared: %d, of which the capture changed %d" % (compared, changed))
    lines.append("bits masked: %d" % sum(masked.values()))
    for register, count in sorted(masked.items()):
        lines.append("  masked %s: %d bits, unknown in the patched RTL after capture" % (register, count))
    lines.append("mismatches: %d (%d of them unknown in the netlist)" % (len(mismatches), unknown_seen))
    for name, number, expected, seen in mismatches[:10]:
        lines.append("  %s pattern %d (%s): expected %s, saw %s" % (name, number, patterns[number][0], expected, seen))
    if by_register:
        lines.append("registers with mismatches: %d" % len(by_register))
        for register, count in sorted(by_register.items(), key=lambda item: -item[1])[:10]:
            lines.append("  %s: %d" % (register, count))
    lines.append("")
    lines.append("%-60s %6s %6s %8s" % ("clock gate", "low", "high", "unknown"))
    never = []
    for gate, clock in scan_map.gates:
        low, high, unknown = gate_counts[gate]
        lines.append("%-60s %6d %6d %8d" % (gate, low, high, unknown))
        if low == 0 or high == 0:
            never.append(gate)
    lines.append("")
    lines.append("directed patterns:")
    for number, kind in directed:
        lines.append("  %d %s" % (number, kind))
    random_never = []
    for gate, clock in scan_map.gates:
        values = {enables_of(scan_map, rows[number])[gate] for number in range(random_count)}
        if "1" not in values:
            random_never.append(gate)
    lines.append("gates never enabled by the random patterns: %d" % len(random_never))
    for gate in random_never:
        lines.append("  " + gate)
    lines.append("gates without both enable values: %d" % len(never))
    for gate in never:
        lines.append("  " + gate)

    passed = not mismatches and not never and random_count >= 64 and compared + sum(masked.values()) == len(patterns) * sum(scan_map.lengths.values())
    lines.append("")
    lines.append("capture check: %s" % ("PASS" if passed else "FAIL"))
    with open(args.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    summary = lines[:4 + min(len(mismatches), 3)]
    summary += [line for line in lines if line.startswith("gates ") or line.startswith("capture check")]
    print("\n".join(summary))
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("random")
    command.add_argument("map")
    command.add_argument("count", type=int)
    command.add_argument("seed", type=int)
    command.add_argument("patterns")
    command = commands.add_parser("directed")
    command.add_argument("map")
    command.add_argument("design")
    command.add_argument("coverage")
    command.add_argument("patterns")
    command.add_argument("seed", type=int)
    command.add_argument("work")
    command = commands.add_parser("bench")
    command.add_argument("map")
    command.add_argument("design")
    command.add_argument("patterns")
    command.add_argument("seed", type=int)
    command.add_argument("output")
    command = commands.add_parser("coverage")
    command.add_argument("map")
    command.add_argument("patterns")
    command.add_argument("reference")
    command.add_argument("output")
    command = commands.add_parser("compare")
    command.add_argument("map")
    command.add_argument("patterns")
    command.add_argument("reference")
    command.add_argument("unload")
    command.add_argument("report")
    args = parser.parse_args()
    {"random": command_random, "directed": command_directed, "bench": command_bench,
     "coverage": command_coverage, "compare": command_compare}[args.command](args)


if __name__ == "__main__":
    main()
