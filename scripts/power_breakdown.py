import argparse
import json
import re
import sys
from collections import defaultdict

VOLTS = 1.2
PROBE_PREFIX = "blff_tb.dut."


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: '{text}' is not a number")


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--breakdown", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--probe", required=True)
parser.add_argument("--rtl-probe", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--cells", required=True)
arguments = parser.parse_args()

instances = {}
path = f"{arguments.breakdown}/instances.tsv"
lines = read_lines(path)
if not lines or lines[0].split("\t")[0] != "instance":
    fail(f"{path}: no header")
for line_number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 8:
        fail(f"{path}:{line_number}: {len(fields)} fields, not 8")
    name, cell, group = fields[:3]
    internal, switching, leakage, total, clock_pin = (number(text, path, line_number) for text in fields[3:])
    instances[name] = {"cell": cell, "group": group, "internal": internal, "switching": switching,
                       "leakage": leakage, "total": total, "clock_pin": clock_pin}
if not instances:
    fail(f"{path}: no instances")

nets = {}
path = f"{arguments.breakdown}/nets.tsv"
lines = read_lines(path)
if not lines or lines[0].split("\t")[0] != "net":
    fail(f"{path}: no header")
for line_number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 5:
        fail(f"{path}:{line_number}: {len(fields)} fields, not 5")
    name, driver = fields[:2]
    density = number(fields[2], path, line_number)
    duty = number(fields[3], path, line_number)
    loads = fields[4].split()
    nets[name] = {"driver": driver, "density": density, "duty": duty, "loads": loads}

path = f"{arguments.signoff}/report.json"
try:
    figures = json.loads("\n".join(read_lines(path))).get("figures", {})
except json.JSONDecodeError as error:
    fail(f"{path}: {error}")
if "workload_ns" not in figures or "power_mw" not in figures:
    fail(f"{path} has no power figures")


def pin_instance(pin):
    return pin.rsplit("/", 1)[0]


def pin_name(pin):
    return pin.rsplit("/", 1)[1]


# PROBE COUNTS
# The window of the bench run, the SRAM ports and the registers from the
# netlist run, and the lanes' charges from the RTL run, whose window and SRAM
# counts must be the netlist run's.
def read_probe(path):
    counts = {"window": {}, "ports": {}, "flops": {}, "buses": {}, "charges": {}}
    window = counts["window"]
    passed = False
    for line_number, line in enumerate(read_lines(path), 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("POWER "):
            continue
        if match := re.match(r"POWER next pass start edge (\d+) at ([\d.]+) ns$", line):
            window["from_edge"], window["from_ns"] = int(match[1]), float(match[2])
        elif match := re.match(r"POWER window closes at ([\d.]+) ns, edge (\d+) ", line):
            window["to_ns"], window["to_edge"] = float(match[1]), int(match[2])
        elif match := re.match(r"POWER pass base edge (\d+), first edge at ([\d.]+) ns, period ([\d.]+) ns$", line):
            window["period_ns"] = float(match[3])
        elif match := re.match(r"POWER port (\S+)\.u_power_port_([ab]) reads (\d+) writes (\d+) unchanged (\d+) "
                               r"idle (\d+)$", line):
            counts["ports"][(match[1].removeprefix(PROBE_PREFIX), match[2].upper())] = {
                "reads": int(match[3]), "writes": int(match[4]), "unchanged": int(match[5]), "idle": int(match[6])}
        elif match := re.match(r"POWER flop (\S+)\.u_power_flop loads (\d+) unchanged (\d+)$", line):
            counts["flops"][match[1].removeprefix(PROBE_PREFIX)] = (int(match[2]), int(match[3]))
        elif match := re.match(r"POWER bus (\S+) loads (\d+) unchanged (\d+)$", line):
            counts["buses"][match[1].removeprefix(PROBE_PREFIX)] = (int(match[2]), int(match[3]))
        elif match := re.match(r"POWER charge (\S+)\.u_power_charge edges (\d+) zero (\d+)$", line):
            counts["charges"][match[1].removeprefix(PROBE_PREFIX)] = (int(match[2]), int(match[3]))
        elif not line.startswith("POWER window opens"):
            fail(f"{path}:{line_number}: unread line '{line}'")
    if not passed:
        fail(f"{path}: the bench run did not pass")
    for key in ("from_ns", "to_ns", "period_ns"):
        if key not in window:
            fail(f"{path}: no window ({key})")
    if not counts["ports"]:
        fail(f"{path}: no SRAM counts")
    return counts


netlist_counts = read_probe(arguments.probe)
rtl_counts = read_probe(arguments.rtl_probe)
window = netlist_counts["window"]
ports = netlist_counts["ports"]
flops = netlist_counts["flops"]
buses = netlist_counts["buses"]
charges = rtl_counts["charges"]
if not flops or not buses:
    fail(f"{arguments.probe}: no register counts; was the probe built for the netlist?")
history_charge = charges.pop("u_history", None)
if history_charge is None or len(charges) != 6:
    fail(f"{arguments.rtl_probe}: no history charge count, or {len(charges)} lane charge counts, not 6")
if rtl_counts["window"] != window:
    fail("the RTL and netlist runs have different windows")
if rtl_counts["ports"] != ports:
    fail("the RTL and netlist runs count different SRAM accesses")
window_ns = window["to_ns"] - window["from_ns"]
if abs(window_ns - figures["workload_ns"]) > 0.001:
    fail(f"the probe's window of {window_ns:.3f} ns is not the activity's {figures['workload_ns']:.3f} ns")
edges = window["to_edge"] - window["from_edge"]
passes = edges / 256
window_s = window_ns * 1e-9
registers = {name: data for name, data in instances.items() if data["group"] == "sequential"}
missing = [name for name in registers if name not in flops]
if missing:
    fail(f"{len(missing)} registers have no probe count, such as {missing[0]}")

# MACRO ENERGIES
# Energy of one clock edge at the port clock, by the state of the enables.
energy = {}
for macro_lib in arguments.liberty.split(","):
    text = "\n".join(read_lines(macro_lib))
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"{macro_lib}: no cell")
    for port in "AB":
        pin = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)(.*?)\n\s*(?:bus|pin)\s*\(", text, re.S)
        if not pin:
            continue
        for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                                      pin[1]):
            state = tuple(not term.startswith("!") for term in (t.strip() for t in when.split("&")))
            energy[(cell[1], port, state)] = float(value) * 1e-12
if not energy:
    fail(f"no clock-pin energies in {arguments.liberty}")

# SYNTHESIZED NETLIST
synthesized = set()
for line in read_lines(arguments.synth):
    if match := re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", line):
        synthesized.add(match[2].replace("\\", ""))
if not synthesized:
    fail(f"{arguments.synth}: no cells")


# UNITS
def unit_of(name):
    if match := re.match(r"g_lane\[(\d)\]\.u_lane\.", name):
        return f"lane {match[1]}"
    if name.startswith("spare_"):
        return "spare cells"
    if match := re.match(r"u_(\w+?)\.", name):
        return match[1]
    return None


def port_unit(port):
    for prefix, unit in (("pt_", "passthru"), ("cor_", "east_io"), ("res_", "east_io"), ("tl_in", "link_in"),
                         ("tl_out", "link_out"), ("scan_", "scan ports")):
        if port.startswith(prefix):
            return unit
    return None


def layout_kind(name, cell):
    if name in synthesized:
        return None
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or "tap" in cell:
        return "filler"
    if name.startswith("ANTENNA"):
        return "antenna diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold fixing"
    if re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire)", name):
        return "repair"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    return "other"


combinational = {name for name, data in instances.items() if data["group"] == "combinational"}
inputs_of = defaultdict(list)
for net, data in nets.items():
    for load in data["loads"]:
        inputs_of[pin_instance(load)].append(net)

# Each combinational cell belongs to the units whose register, macro, clock
# gate or port inputs it feeds, and its power is shared evenly among them.
endpoints = defaultdict(list)
for net, data in nets.items():
    for load in data["loads"]:
        owner = pin_instance(load)
        if owner.startswith("port"):
            unit = port_unit(pin_name(load))
        elif owner in combinational:
            continue
        else:
            unit = unit_of(owner)
        if unit and pin_name(load) not in ("CLK", "A_CLK", "B_CLK"):
            endpoints[unit].append(net)
units_of = defaultdict(set)
for unit, start in endpoints.items():
    seen = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = pin_instance(nets[net]["driver"]) if nets[net]["driver"] else ""
        if driver in combinational:
            units_of[driver].add(unit)
            queue.extend(inputs_of[driver])

# CLOCK TREE
clock_cells = {name for name, data in instances.items() if data["group"] == "clock"}
output_nets = defaultdict(list)
for net, data in nets.items():
    if data["driver"]:
        output_nets[pin_instance(data["driver"])].append(net)
level = {}
root_of = {}
queue = [(net, 0, data["driver"][5:]) for net, data in nets.items()
         if data["driver"].startswith("port/") and any(pin_instance(load) in clock_cells for load in data["loads"])]
while queue:
    net, depth, root = queue.pop(0)
    for load in nets[net]["loads"]:
        cell = pin_instance(load)
        if cell in clock_cells and cell not in level:
            level[cell] = depth
            root_of[cell] = root
            for output in output_nets[cell]:
                queue.append((output, depth + 1, root))
unreached = clock_cells - set(level)
if unreached:
    fail(f"{len(unreached)} clock cells are not reached from a clock port, such as {sorted(unreached)[0]}")


def clock_sinks(cell):
    registers_fed, buffers = 0, 0
    stack = [cell]
    while stack:
        current = stack.pop()
        for output in output_nets[current]:
            for load in nets[output]["loads"]:
                owner = pin_instance(load)
                if owner in clock_cells:
                    buffers += 1
                    stack.append(owner)
                elif owner in registers:
                    registers_fed += 1
    return registers_fed, buffers


def mw(watts):
    return f"{1e3 * watts:8.3f}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(widths[i]) if i else str(value).ljust(widths[i])
                        for i, value in enumerate(row)))


# TOTALS
total = sum(data["total"] for data in instances.values())
print(f"Window: {window['from_ns']:.3f} to {window['to_ns']:.3f} ns ({window_ns:.3f} ns), edges "
      f"{window['from_edge']} to {window['to_edge']} ({edges} edges, {passes:.3f} passes), period "
      f"{window['period_ns']:.4f} ns")
print(f"Total: {1e3 * total:.3f} mW here, {figures['power_mw']:.3f} mW in sign-off's figure")
groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for data in instances.values():
    row = groups[data["group"]]
    row[0] += 1
    row[1] += data["internal"]
    row[2] += data["switching"]
    row[3] += data["leakage"]
    row[4] += data["total"]
for group, row in [("total", [0, 0, 0, 0, total])] + sorted(groups.items()):
    key = "power_mw" if group == "total" else f"{group}_power_mw"
    if key not in figures or abs(1e3 * row[4] - figures[key]) > 0.01:
        fail(f"{group}: {1e3 * row[4]:.3f} mW here, sign-off gives {figures.get(key)}")
table("Groups (mW)", ["group", "instances", "internal", "switching", "leakage", "total"],
      [[group, row[0], mw(row[1]), mw(row[2]), mw(row[3]), mw(row[4])] for group, row in sorted(groups.items())])

# MACROS
rows = []
for name, data in sorted(instances.items()):
    if data["group"] != "macro":
        continue
    counted = 0.0
    cells = []
    for port in "AB":
        if (name, port) not in ports:
            continue
        count = ports[(name, port)]
        read_energy = energy.get((data["cell"], port, (True, False, True)), 0.0)
        write_energy = energy.get((data["cell"], port, (True, True, False)), 0.0)
        counted += (count["reads"] * read_energy + count["writes"] * write_energy) / window_s
        cells.append(f"{port}: {count['reads'] / passes:.1f} reads, {count['writes'] / passes:.1f} writes "
                     f"({count['unchanged'] / passes:.1f} unchanged)")
    rows.append([name, mw(data["internal"]), mw(data["switching"]), mw(data["total"]), mw(counted), "; ".join(cells)])
table("Macros (mW; accesses per pass)", ["macro", "internal", "switching", "total", "by accesses", "ports"], rows)
for (cell, port, state), value in sorted(energy.items()):
    if state in ((True, False, True), (True, True, False), (False, True, False), (False, False, True)):
        print(f"  {cell} {port}_CLK edge with MEN WEN REN = {'%d%d%d' % state}: {value * 1e12:.4f} pJ")

# REGISTERS BY UNIT
register_rows = defaultdict(lambda: [0, 0.0, 0.0, 0, 0])
for name, data in registers.items():
    row = register_rows[unit_of(name)]
    loads, unchanged = flops[name]
    row[0] += 1
    row[1] += data["clock_pin"]
    row[2] += data["total"] - data["clock_pin"]
    row[3] += loads
    row[4] += unchanged
table("Registers by unit (mW; loads per edge and share unchanged)",
      ["unit", "flops", "clock pin", "data", "total", "loads/edge", "unchanged"],
      [[unit, row[0], mw(row[1]), mw(row[2]), mw(row[1] + row[2]), f"{row[3] / edges / row[0]:.3f}",
        f"{row[4] / row[3]:.3f}" if row[3] else "-"]
       for unit, row in sorted(register_rows.items(), key=lambda item: -(item[1][1] + item[1][2]))])

# CLOCK TREE BY LEVEL AND CELL
by_level = defaultdict(lambda: [0, 0.0, 0.0, defaultdict(int)])
by_cell = defaultdict(lambda: [0, 0.0, 0.0])
for cell in clock_cells:
    data = instances[cell]
    row = by_level[(root_of[cell], level[cell])]
    row[0] += 1
    row[1] += data["internal"] + data["leakage"]
    row[2] += data["switching"]
    row[3][data["cell"].removeprefix("sg13g2_")] += 1
    row = by_cell[data["cell"]]
    row[0] += 1
    row[1] += data["internal"] + data["leakage"]
    row[2] += data["switching"]
table("Clock tree by level (mW; switching is of the nets that the level drives)",
      ["clock, level", "cells", "internal", "switching", "total", "cells by type"],
      [[f"{root} {depth}", row[0], mw(row[1]), mw(row[2]), mw(row[1] + row[2]),
        " ".join(f"{cell}:{count}" for cell, count in sorted(row[3].items()))]
       for (root, depth), row in sorted(by_level.items())])
depth = defaultdict(lambda: defaultdict(int))
for net, data in nets.items():
    driver = pin_instance(data["driver"]) if data["driver"] else ""
    if driver not in clock_cells:
        continue
    for load in data["loads"]:
        owner = pin_instance(load)
        if owner in registers:
            depth["registers"][level[driver] + 1] += 1
        elif instances.get(owner, {}).get("group") == "macro":
            depth["macro clock pins"][level[driver] + 1] += 1
for kind, counts in depth.items():
    print(f"  {kind} by cells from the port: " + " ".join(f"{key}:{counts[key]}" for key in sorted(counts)))
table("Clock tree by cell (mW)", ["cell", "count", "internal", "switching", "total"],
      [[cell, row[0], mw(row[1]), mw(row[2]), mw(row[1] + row[2])]
       for cell, row in sorted(by_cell.items(), key=lambda item: -(item[1][1] + item[1][2]))])

# CLOCK GATES
gate_rows = []
gate_cost = []
for cell in sorted(clock_cells):
    data = instances[cell]
    if data["cell"] != "sg13g2_slgcp_1":
        continue
    clock_in = next(net for net in inputs_of[cell] if any(load == f"{cell}/CLK" for load in nets[net]["loads"]))
    gated = output_nets[cell][0]
    duty = nets[gated]["density"] / nets[clock_in]["density"] if nets[clock_in]["density"] else 0.0
    registers_fed, buffers = clock_sinks(cell)
    below = [load for load in nets[gated]["loads"] if pin_instance(load) in clock_cells]
    gate_cost.append(data["internal"] + data["leakage"])
    gate_rows.append([cell.removesuffix(".u_cell"), level[cell], f"{duty:.3f}", registers_fed, buffers,
                      "leaf" if not below else "above tree", mw(data["total"])])
table("Clock gates (enable duty is gated clock edges over source edges)",
      ["gate", "level", "duty", "registers", "buffers below", "place", "power"], gate_rows)
mean_gate = sum(gate_cost) / len(gate_cost)
print(f"  {len(gate_rows)} gates, {sum(row[3] for row in gate_rows)} registers behind them, "
      f"mean internal power of a gate {1e6 * mean_gate:.2f} uW")

# Tree cells whose every sink is behind a gate could be gated with the
# gates below them. The bound takes the busiest gate below as the duty.
upstream_saving = 0.0
upstream_cells = 0
for cell in clock_cells:
    if instances[cell]["cell"] == "sg13g2_slgcp_1":
        continue
    stack, duties, ungated = [cell], [], False
    while stack and not ungated:
        current = stack.pop()
        for output in output_nets[current]:
            for load in nets[output]["loads"]:
                owner = pin_instance(load)
                if owner in clock_cells and instances[owner]["cell"] == "sg13g2_slgcp_1":
                    gated = output_nets[owner][0]
                    duties.append(nets[gated]["density"] / nets[output]["density"] if nets[output]["density"] else 1.0)
                elif owner in clock_cells:
                    stack.append(owner)
                else:
                    ungated = True
    if not ungated and duties:
        upstream_cells += 1
        upstream_saving += instances[cell]["total"] * (1 - max(duties))
print(f"  tree cells that feed only gates: {upstream_cells}, saving if gated with them at most "
      f"{1e3 * upstream_saving:.3f} mW")

# COMBINATIONAL BY UNIT
comb_rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
shared = 0.0
for name in combinational:
    data = instances[name]
    owners = units_of.get(name) or {unit_of(name) or "no load"}
    if len(owners) > 1:
        shared += data["total"]
    column = 0 if name in synthesized else 2
    for owner in owners:
        row = comb_rows[owner]
        row[column] += (data["internal"] + data["leakage"]) / len(owners)
        row[column + 1] += data["switching"] / len(owners)
        row[4] += 1
table("Combinational by unit (mW; logic from synthesis and cells added by the layout)",
      ["unit", "cells", "logic int", "logic sw", "added int", "added sw", "total"],
      [[unit, row[4], mw(row[0]), mw(row[1]), mw(row[2]), mw(row[3]), mw(sum(row[:4]))]
       for unit, row in sorted(comb_rows.items(), key=lambda item: -sum(item[1][:4]))])
print(f"  cells shared by several units: {1e3 * shared:.3f} mW, split evenly")

# CELLS ADDED BY THE LAYOUT
static_sources = {}
for net, data in nets.items():
    driver = data["driver"]
    if driver in ("port/scan_en", "port/test_mode"):
        static_sources[net] = driver[5:]
    elif re.match(r"(u_core_reset\.stage3|u_link_(in|out)\.u_(tl|core)_reset_sync\.stage\d)\S*/Q$", driver):
        static_sources[net] = "reset"
tree_of = {}
queue = list(static_sources.items())
while queue:
    net, tree = queue.pop()
    for load in nets[net]["loads"]:
        owner = pin_instance(load)
        if owner not in combinational or owner in tree_of:
            continue
        still = all(nets[output]["density"] == 0 for output in output_nets[owner])
        if re.match(r"sg13g2_(buf|inv|dlygate)", instances[owner]["cell"]) or \
                (still and instances[owner]["cell"].startswith("sg13g2_mux2") and pin_name(load) in ("A0", "A1")):
            tree_of[owner] = tree
            queue.extend((output, tree) for output in output_nets[owner])
added = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
for name, data in instances.items():
    kind = layout_kind(name, data["cell"])
    if kind is None:
        continue
    if name in tree_of:
        kind = f"{kind}, {tree_of[name]} tree"
    row = added[kind]
    row[0] += 1
    row[1] += data["internal"] + data["leakage"]
    row[2] += data["switching"]
    active = any(nets[net]["density"] > 0 for net in output_nets[name])
    row[3] += active
table("Cells added by the layout (mW; active means the output toggles in the window)",
      ["kind", "cells", "active", "internal", "switching", "total"],
      [[kind, row[0], row[3], mw(row[1]), mw(row[2]), mw(row[1] + row[2])]
       for kind, row in sorted(added.items(), key=lambda item: -(item[1][1] + item[1][2]))])
print(f"  synthesis cells kept: {sum(1 for name in instances if name in synthesized)}; "
      f"removed by the layout: {len(synthesized - set(instances))}")

# TOP CONTRIBUTORS
contributors = []
for name, data in instances.items():
    if data["group"] == "macro":
        contributors.append((data["total"], f"macro {name}"))
for unit, row in register_rows.items():
    contributors.append((row[1], f"registers of {unit}, clock pins"))
    contributors.append((row[2], f"registers of {unit}, data"))
for (root, depth), row in by_level.items():
    contributors.append((row[1] + row[2], f"clock tree {root} level {depth}"))
for unit, row in comb_rows.items():
    contributors.append((row[0] + row[1], f"logic of {unit}"))
    contributors.append((row[2] + row[3], f"added buffers of {unit}"))
contributors.sort(reverse=True)
table("Ten largest contributors (mW)", ["rank", "contributor", "power", "share"],
      [[rank, label, mw(power), f"{100 * power / total:.1f}%"]
       for rank, (power, label) in enumerate(contributors[:10], 1)])
top = sorted(instances.items(), key=lambda item: -item[1]["total"])[:10]
table("Ten largest instances (mW)", ["instance", "cell", "power"], [[name, data["cell"], mw(data["total"])]
                                                                   for name, data in top])

# SAVINGS: REGISTERS THAT LOAD AN UNCHANGED VALUE
# A gate on a whole bus saves its clock pins and its share of the leaf net on
# every edge at which no bit of it changes, less the gate's own power.
leaf_share = {}
for net, data in nets.items():
    driver = pin_instance(data["driver"]) if data["driver"] else ""
    if driver in clock_cells:
        sinks = [load for load in data["loads"] if pin_instance(load) in registers]
        for load in sinks:
            leaf_share[pin_instance(load)] = instances[driver]["switching"] / len(data["loads"])


def bus_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


bus_members = defaultdict(list)
for name in registers:
    bus_members[bus_of(name)].append(name)
bus_rows = []
flop_bound = 0.0
for name in registers:
    loads, unchanged = flops[name]
    if loads:
        flop_bound += (instances[name]["clock_pin"] + leaf_share.get(name, 0.0)) * unchanged / loads
# A register behind one of the clock gates already stops with it.
driver_of = {net: pin_instance(data["driver"]) for net, data in nets.items() if data["driver"]}
clock_net = {}
for net, data in nets.items():
    for load in data["loads"]:
        if pin_name(load) == "CLK" and pin_instance(load) in registers:
            clock_net[pin_instance(load)] = net


def behind_gate(register):
    net = clock_net.get(register)
    while net:
        cell = driver_of.get(net, "")
        if cell not in clock_cells:
            return False
        if instances[cell]["cell"] == "sg13g2_slgcp_1":
            return True
        net = inputs_of[cell][0] if len(inputs_of[cell]) == 1 else None
    return False


# The port B request registers of a lane load only when the kernel's port B
# is accessed. That is the edge count that a gate on their enable can stop,
# and it is taken in place of the unchanged count, which also holds the
# writes of an unchanged tap.
def held_edges(bus, loads, unchanged):
    match = re.match(r"(g_lane\[\d\]\.u_lane)\.port_b_(address|data|mask_i|mask_q)$", bus)
    if not match:
        return unchanged
    count = ports.get((f"{match[1]}.u_kernel.u_macro", "B"))
    if count is None:
        fail(f"no port B count for {bus}")
    return min(unchanged, loads - count["reads"] - count["writes"])


totals = defaultdict(float)
enable_rows = []
other_rows = []
for bus, (loads, unchanged) in buses.items():
    members = bus_members.get(bus)
    if not members:
        fail(f"bus {bus} of the probe has no register in the layout")
    if not loads:
        continue
    clock_power = sum(instances[name]["clock_pin"] + leaf_share.get(name, 0.0) for name in members)
    enable = all("$_DFFE_" in name for name in members) and not any(behind_gate(name) for name in members)
    held = held_edges(bus, loads, unchanged) if enable else unchanged
    gross = clock_power * held / loads
    gate = mean_gate * loads / edges
    kind = "enable" if enable else "other"
    totals[f"gross {kind}"] += gross
    if gross > gate:
        totals[f"net {kind}"] += gross - gate
    row = [bus, len(members), f"{loads / edges:.3f}", f"{unchanged / loads:.3f}", f"{held / loads:.3f}",
           mw(clock_power), mw(gross), mw(gross - gate)]
    (enable_rows if enable else other_rows).append(row)
enable_rows.sort(key=lambda row: -float(row[7]))
other_rows.sort(key=lambda row: -float(row[7]))
header = ["bus", "bits", "loads/edge", "unchanged", "held", "clock", "saved", "less gate"]
table("Enable-style buses on ungated clocks (mW; held: share of loads that a gate on the enable stops)",
      header, enable_rows)
print(f"  {len(enable_rows)} buses: {1e3 * totals['gross enable']:.3f} mW before the gates, "
      f"{1e3 * totals['net enable']:.3f} mW where a gate pays")
lane_requests = defaultdict(lambda: [0, 0.0])
for row in enable_rows:
    if match := re.match(r"(g_lane\[\d\]\.u_lane)\.port_b_", row[0]):
        lane_requests[match[1]][0] += row[1]
        lane_requests[match[1]][1] += float(row[6])
gate_mw = 1e3 * mean_gate
table("Port B request registers of each lane under one gate (mW)", ["lane", "bits", "saved", "less gate"],
      [[lane, bits, f"{saved:8.3f}", f"{saved - gate_mw:8.3f}"] for lane, (bits, saved) in sorted(lane_requests.items())])
print(f"  all lanes: {sum(saved for _, saved in lane_requests.values()) - gate_mw * len(lane_requests):.3f} mW "
      f"less {len(lane_requests)} gates")
wide = [row for row in enable_rows if row[1] >= 8 and float(row[7]) > 0]
print(f"  buses of 8 bits or more where a gate pays: {len(wide)}, {sum(float(row[7]) for row in wide):.3f} mW")
table("Other buses that load an unchanged value, top 20 (mW)", header, other_rows[:20])
print(f"  all {len(other_rows)} buses: {1e3 * totals['gross other']:.3f} mW before the gates, "
      f"{1e3 * totals['net other']:.3f} mW where a gate pays")
print(f"  bit by bit, at most {1e3 * flop_bound:.3f} mW")

# SAVINGS: KERNEL WRITES OF AN UNCHANGED TAP
saving = 0.0
for (macro, port), count in ports.items():
    cell = instances[macro]["cell"]
    write_energy = energy.get((cell, port, (True, True, False)), 0.0)
    idle_energy = energy.get((cell, port, (False, True, False)), 0.0)
    saving += count["unchanged"] * (write_energy - idle_energy) / window_s
print(f"\nUnchanged SRAM writes skipped: {1e3 * saving:.3f} mW")

# SAVINGS: BUFFERS ON SWITCHING NETS
# Taking a buffer out saves its internal power and the charge of its input
# pin. Its output wire stays and is driven from further back.
input_cap = {}
text = "\n".join(read_lines(arguments.cells))
for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(sg13g2_(?:buf|dlygate|inv)\w*?)\"?\s*\)(.*?)\n\s*cell\s*\(", text, re.S):
    pin = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)", body)
    if pin:
        input_cap[cell] = float(pin[1]) * 1e-12
if not input_cap:
    fail(f"{arguments.cells}: no buffer input capacitance")
buffer_saving = {}
for kind in ("repair", "hold fixing", "port buffers"):
    internal = 0.0
    switching = 0.0
    input_pins = 0.0
    count = 0
    for name, data in instances.items():
        if layout_kind(name, data["cell"]) != kind or name in tree_of:
            continue
        if not any(nets[net]["density"] > 0 for net in output_nets[name]):
            continue
        internal += data["internal"]
        switching += data["switching"]
        count += 1
        for net in inputs_of[name]:
            input_pins += 0.5 * input_cap.get(data["cell"], 0.0) * VOLTS ** 2 * nets[net]["density"]
    print(f"{kind} on switching nets: {count} cells, internal {1e3 * internal:.3f} mW, input pins "
          f"{1e3 * input_pins:.3f} mW, output nets {1e3 * switching:.3f} mW")
    buffer_saving[kind] = internal + input_pins

# SAVINGS: ZERO CHARGE IN THE WINDOW
# The history fills only from the feeder's first pattern on, so part of the
# taps carry no charge in this window. Skipping the kernel read and the
# lane's operand, product and accumulator loads on those taps would save the
# following.
read_saving = 0.0
register_saving = 0.0
print(f"\nHistory word: {history_charge[1]} of {history_charge[0]} edges with zero charge "
      f"({history_charge[1] / history_charge[0]:.3f})")
for lane, (lane_edges, zero) in sorted(charges.items()):
    macro = f"{lane}.u_kernel.u_macro"
    cell = instances[macro]["cell"]
    skipped = energy[(cell, "A", (True, False, True))] - energy.get((cell, "A", (False, False, True)), 0.0)
    read_saving += zero * skipped / window_s
    for bus in ("operand_tap_i", "operand_tap_q", "operand_charge", "product_i", "product_q",
                "accumulator_i", "accumulator_q"):
        register_saving += zero / lane_edges * sum(instances[name]["clock_pin"] + leaf_share.get(name, 0.0)
                                                  for name in bus_members[f"{lane}.{bus}"])
    print(f"{lane}: {zero} of {lane_edges} edges with zero charge ({zero / lane_edges:.3f})")
print(f"Zero charge skipped: kernel reads {1e3 * read_saving:.3f} mW, lane register clocks "
      f"{1e3 * register_saving:.3f} mW")

# SAVINGS: SMALLER CELLS
# Cells above the smallest drive outside the clock tree, on switching nets.
# Their slack is not judged here.
upsized = defaultdict(lambda: [0, 0.0, 0.0])
for name in combinational:
    data = instances[name]
    drive = re.search(r"_(\d+)$", data["cell"])
    if not drive or int(drive[1]) < 2 or not any(nets[net]["density"] > 0 for net in output_nets[name]):
        continue
    row = upsized[data["cell"]]
    row[0] += 1
    row[1] += data["internal"]
    row[2] += data["switching"]
table("Cells above the smallest drive on switching nets, outside the clock tree (mW)",
      ["cell", "count", "internal", "switching"],
      [[cell, row[0], mw(row[1]), mw(row[2])] for cell, row in sorted(upsized.items(), key=lambda item: -item[1][1])])
print(f"  all: {sum(row[0] for row in upsized.values())} cells, internal "
      f"{1e3 * sum(row[1] for row in upsized.values()):.3f} mW")

# SAVINGS: PASS-THROUGH HELD WHILE NOT VALID
# The stages would load only with a valid input, which the specification
# does not allow today (it passes the data whatever the valid). Cells are
# sorted by the source of their cone: the input ports or a stage.
source_of = {}
for name in combinational:
    if units_of.get(name) != {"passthru"}:
        continue
    seen = set()
    stack = [name]
    found = set()
    while stack:
        current = stack.pop()
        for net in inputs_of[current]:
            driver = nets[net]["driver"]
            owner = pin_instance(driver) if driver else ""
            if driver.startswith("port/"):
                found.add("input ports")
            elif owner in combinational and owner not in seen:
                seen.add(owner)
                stack.append(owner)
            elif owner in registers:
                found.add("stage 1" if "stage1" in owner else "stage 2" if "stage2" in owner else "other")
    source_of[name] = "+".join(sorted(found)) or "none"
by_source = defaultdict(lambda: [0, 0.0])
for name, source in source_of.items():
    by_source[source][0] += 1
    by_source[source][1] += instances[name]["total"]
table("Pass-through cells by source (mW)", ["source", "cells", "power"],
      [[source, row[0], mw(row[1])] for source, row in sorted(by_source.items())])
valid = next(data["duty"] for data in nets.values() if data["driver"] == "port/pt_in_valid")
stage_flops = [name for name in registers if unit_of(name) == "passthru" and "_data[" in name]
clock = sum(instances[name]["clock_pin"] + leaf_share.get(name, 0.0) for name in stage_flops)
data_power = sum(instances[name]["total"] - instances[name]["clock_pin"] for name in stage_flops)
downstream = sum(row[1] for source, row in by_source.items() if source in ("stage 1", "stage 2"))
held = (1 - valid) * (clock + data_power + downstream)
print(f"  pt_in_valid duty {valid:.3f}; stage data flops {len(stage_flops)}: clock {1e3 * clock:.3f} mW, data "
      f"{1e3 * data_power:.3f} mW; cells after the stages {1e3 * downstream:.3f} mW; held while not valid saves "
      f"about {1e3 * held:.3f} mW less two gates")

# CANDIDATES
# Each saving is an upper bound in the window. The excluded ones come from
# the workload or change the function, the ports or nothing in the figure.
upsized_internal = sum(row[1] for row in upsized.values())
tree_internal = sum(instances[cell]["internal"] for cell in clock_cells
                    if instances[cell]["cell"] != "sg13g2_slgcp_1")
table("Candidate fixes (mW in the window, upper bounds)", ["fix", "saving", "basis"], [
    ["gate the enable-style buses", mw(totals["net enable"]), "held edges, less a gate a bus"],
    ["gate higher in the tree", mw(upstream_saving), "tree cells that feed only gates"],
    ["remove repair buffers on switching nets", mw(buffer_saving["repair"]), "internal and input pin"],
    ["remove hold buffers on switching nets", mw(buffer_saving["hold fixing"]), "internal and input pin"],
    ["size down cells above the smallest drive", mw(upsized_internal), "internal, slack not judged"],
    ["fewer or smaller clock tree cells", mw(tree_internal), "internal of the tree's buffers"],
])
table("Excluded (mW in the window)", ["fix", "saving", "reason"], [
    ["skip kernel reads on a zero charge", mw(read_saving), "zero charge is the workload's"],
    ["stop lane registers on a zero charge", mw(register_saving), "zero charge is the workload's"],
    ["skip kernel writes of an unchanged tap", mw(saving), "zero charge, zero residual of cavity 5"],
    ["gate other buses that load an unchanged value", mw(totals["net other"]), "mostly zero charge"],
    ["hold the pass-through while not valid", mw(held), "changes what the ports show"],
    ["glitch power in the lane arithmetic", mw(0.0), "sign-off counts no glitches"],
])
