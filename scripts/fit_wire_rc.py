#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
BINS = [0, 10, 30, 100, 300, 1000, float("inf")]

# Platform values, kOhm/um and pF/um
PLATFORM_LAYERS = {
    "Metal1": (8.54576e-03, 1e-10),
    "Metal2": (2.53519e-03, 1.69121e-04),
    "Metal3": (1.54329e-03, 1.82832e-04),
    "Metal4": (6.31424e-04, 1.66454e-04),
    "Metal5": (6.84051e-04, 8.57431e-05),
}
PLATFORM_CUT = 2.0e-3


def fail(text):
    print(f"FIT FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED DEF
# Length on each layer and cuts on each via layer, per net. Each NEW starts
# on the layer that it names, and a via moves the route to its other layer.
def read_def(name):
    nets = {}
    scale = None
    in_nets = False
    text = []
    with open(name) as file:
        for line in file:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(" ".join(text), scale)
                if net is not None:
                    nets[net["name"]] = net
                text = []
    if scale is None or not nets:
        fail(f"{name} has no units or no routed nets")
    return nets


def parse_net(text, scale):
    match = re.match(r"\s*-\s+(\S+)", text)
    if not match:
        return None
    use = re.search(r"\+ USE (\w+)", text)
    net = {
        "name": plain(match.group(1)),
        "use": use.group(1) if use else "SIGNAL",
        "ndr": "NONDEFAULTRULE" in text,
        "length": defaultdict(float),
        "cuts": defaultdict(int),
    }
    routed = re.search(r"\+ ROUTED (.*)", text, re.S)
    if not routed:
        return net
    body = re.sub(r"\+ (SOURCE|USE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b.*", "", routed.group(1), flags=re.S)
    for piece in body.split(" NEW "):
        piece = re.sub(r"RECT \([^)]*\)", "", piece)
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", piece.strip().rstrip(";"))
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                fields = token.strip("()").split()
                x = last[0] if fields[0] == "*" else float(fields[0]) / scale
                y = last[1] if fields[1] == "*" else float(fields[1]) / scale
                if last is not None:
                    net["length"][layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif token.startswith("MASK") or token.isdigit():
                continue
            else:
                cut = re.match(r"(?i)via(\d)", token)
                if not cut:
                    continue
                number = int(cut.group(1))
                net["cuts"][f"Via{number}"] += 1
                lower = f"Metal{number}"
                layer = f"Metal{number + 1}" if layer == lower else lower
    return net


# SPEF
# Total capacitance from each D_NET line and the sum of its resistors.
def read_spef(name):
    names = {}
    nets = {}
    c_unit = r_unit = None
    current = None
    in_res = False
    with open(name) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = plain(names.get(key, key))
                nets[current] = [float(cap) * c_unit, 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif in_res and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3]) * r_unit
            elif current is None and line.startswith("*") and not nets:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if c_unit is None or r_unit is None or not nets:
        fail(f"{name} has no units or no nets")
    return nets


def fit(matrix, values, weights):
    root = numpy.sqrt(weights)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * root[:, None], values * root, rcond=None)
    return solution, rank


def bin_table(lengths, predicted, extracted, label):
    ratio = predicted / extracted
    lines = [f"{label}: ratio of estimate to extraction by routed length",
             "  length um       nets   median    p10    p90   sum est/ext"]
    for low, high in zip(BINS, BINS[1:]):
        inside = (lengths >= low) & (lengths < high)
        if not inside.any():
            continue
        part = ratio[inside]
        lines.append("  %5.0f-%-7s %7d  %7.3f %6.3f %6.3f   %7.3f" % (
            low, "" if high == float("inf") else "%.0f" % high, inside.sum(), numpy.median(part),
            numpy.percentile(part, 10), numpy.percentile(part, 90),
            predicted[inside].sum() / extracted[inside].sum()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", required=True, help="layout named in the generated file")
    parser.add_argument("--min-length", type=float, default=2.0)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    extracted = read_spef(arguments.spef_file)

    # NET SELECTION
    # Clock nets are left out of the fit. The trunks of the tree are routed
    # with a non-default rule, and set_layer_rc holds one value per layer.
    signal = []
    clock = []
    skipped = defaultdict(int)
    for name, net in layout.items():
        total = sum(net["length"].values())
        if net["use"] == "CLOCK":
            clock.append(net)
            continue
        if net["use"] != "SIGNAL":
            skipped["not a signal"] += 1
        elif total < arguments.min_length:
            skipped["shorter than %.0f um" % arguments.min_length] += 1
        elif name not in extracted:
            skipped["not in the SPEF"] += 1
        elif extracted[name][0] <= 0 or extracted[name][1] <= 0:
            skipped["no extracted R or C"] += 1
        else:
            signal.append(net)
    if len(signal) < 1000:
        fail(f"only {len(signal)} signal nets to fit")

    lengths = numpy.array([[net["length"][layer] for layer in LAYERS] for net in signal])
    cuts = numpy.array([[net["cuts"][cut] for cut in CUTS] for net in signal], dtype=float)
    capacitance = numpy.array([extracted[net["name"]][0] for net in signal])
    resistance = numpy.array([extracted[net["name"]][1] for net in signal])
    total_length = lengths.sum(axis=1)

    # CAPACITANCE
    # Weights of 1/length treat each micron of wire alike, so the fitted set
    # keeps the extracted total. Metal1 carries only pin access and cannot be
    # told apart from the pins' own wiring.
    weights = 1.0 / total_length
    metal1_share = lengths[:, 0].sum() / lengths.sum()
    fitted_layers = LAYERS if metal1_share > 0.001 else LAYERS[1:]
    columns = [LAYERS.index(layer) for layer in fitted_layers]
    c_fit, rank = fit(lengths[:, columns], capacitance, weights)
    if rank < len(columns):
        fail("capacitance fit is rank deficient")
    c_per_layer = dict(zip(fitted_layers, c_fit))

    # RESISTANCE
    # Layers and cuts together, since the cuts follow the length closely
    # enough to be absorbed into the wires if left out.
    r_matrix = numpy.hstack([lengths[:, columns], cuts])
    r_fit, rank = fit(r_matrix, resistance, weights)
    if rank < r_matrix.shape[1]:
        fail("resistance fit is rank deficient")
    r_per_layer = dict(zip(fitted_layers, r_fit[:len(columns)]))
    r_per_cut = dict(zip(CUTS, r_fit[len(columns):]))
    r_metal1_fitted = r_per_layer.get("Metal1", 0) > 0
    if not r_metal1_fitted:
        r_per_layer["Metal1"] = PLATFORM_LAYERS["Metal1"][0]
    c_metal1_fitted = "Metal1" in c_per_layer and c_per_layer["Metal1"] > 0
    if not c_metal1_fitted:
        c_per_layer["Metal1"] = PLATFORM_LAYERS["Metal1"][1]
    for layer in LAYERS[1:]:
        if c_per_layer[layer] <= 0 or r_per_layer[layer] <= 0:
            fail(f"{layer} fits to a value that is not positive")
    cuts_fitted = all(value > 0 for value in r_per_cut.values())

    # RESIDUALS
    c_matrix = numpy.array([c_per_layer[layer] for layer in LAYERS])
    r_vector = numpy.array([r_per_layer[layer] for layer in LAYERS])
    cut_vector = numpy.array([r_per_cut[cut] for cut in CUTS])
    c_predicted = lengths @ c_matrix
    r_predicted = lengths @ r_vector + cuts @ cut_vector
    c_platform = lengths @ numpy.array([PLATFORM_LAYERS[layer][1] for layer in LAYERS])
    r_platform = lengths @ numpy.array([PLATFORM_LAYERS[layer][0] for layer in LAYERS]) + cuts.sum(axis=1) * PLATFORM_CUT

    # CLOCK NETS
    # Fitted on their own for set_wire_rc -clock. The leaves and the trunks
    # with the tree's rule both see less coupling than signal wires.
    clock_nets = [net for net in clock if net["name"] in extracted and sum(net["length"].values()) >= arguments.min_length]
    if len(clock_nets) < 100:
        fail(f"only {len(clock_nets)} clock nets to fit")
    clock_lengths = numpy.array([[net["length"][layer] for layer in LAYERS] for net in clock_nets])
    clock_cuts = numpy.array([[net["cuts"][cut] for cut in CUTS] for net in clock_nets], dtype=float)
    clock_c = numpy.array([extracted[net["name"]][0] for net in clock_nets])
    clock_r = numpy.array([extracted[net["name"]][1] for net in clock_nets])
    clock_weights = 1.0 / clock_lengths.sum(axis=1)
    clock_c_fit, rank = fit(clock_lengths[:, columns], clock_c, clock_weights)
    if rank < len(columns) or min(clock_c_fit) <= 0:
        fail("clock capacitance fit failed")
    clock_r_fit, rank = fit(clock_lengths[:, columns], clock_r - clock_cuts @ numpy.array([r_per_cut[cut] for cut in CUTS]), clock_weights)
    if rank < len(columns) or min(clock_r_fit) <= 0:
        fail("clock resistance fit failed")
    clock_c_layers = numpy.zeros(len(LAYERS))
    clock_r_layers = numpy.zeros(len(LAYERS))
    clock_c_layers[columns] = clock_c_fit
    clock_r_layers[columns] = clock_r_fit
    ndr = numpy.array([net["ndr"] for net in clock_nets])

    # USAGE BY LAYER
    def usage(nets):
        return numpy.array([sum(net["length"][layer] for net in nets) for layer in LAYERS])

    signal_usage = usage([net for net in layout.values() if net["use"] == "SIGNAL"])
    clock_usage = usage(clock)
    signal_cuts = sum(sum(net["cuts"].values()) for net in layout.values() if net["use"] == "SIGNAL")
    wire = {}
    for kind, used, r_layers, c_layers in (("signal", signal_usage, r_vector, c_matrix),
                                           ("clock", clock_usage, clock_r_layers, clock_c_layers)):
        share = used / used.sum()
        wire[kind] = (float(share @ r_layers), float(share @ c_layers), share)

    # REPORT
    report = []
    report.append(f"layout {arguments.def_file}")
    report.append(f"extraction {arguments.spef_file}")
    report.append(f"signal nets fitted {len(signal)}, clock nets {len(clock)}, skipped "
                  + ", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())))
    report.append("routed length of fitted nets %.0f um, Metal1 share %.4f" % (lengths.sum(), metal1_share))
    report.append("")
    report.append("layer      R kOhm/um      C pF/um    platform R    platform C   signal share  clock share"
                  "   clock R      clock C")
    for index, layer in enumerate(LAYERS):
        report.append("%-8s %12.5e %12.5e %13.5e %13.5e %10.4f %12.4f %12.5e %12.5e" % (
            layer, r_per_layer[layer], c_per_layer[layer], PLATFORM_LAYERS[layer][0], PLATFORM_LAYERS[layer][1],
            wire["signal"][2][index], wire["clock"][2][index], clock_r_layers[index], clock_c_layers[index]))
    report.append("Metal1 resistance %s, capacitance %s" % (
        "fitted" if r_metal1_fitted else "kept at the platform's value",
        "fitted" if c_metal1_fitted else "kept at the platform's placeholder"))
    report.append("")
    report.append("cut        R kOhm/cut  cuts in fit")
    for index, cut in enumerate(CUTS):
        report.append("%-8s %12.5e %10d" % (cut, r_per_cut[cut], int(cuts[:, index].sum())))
    report.append("cut resistances %s" % ("fitted" if cuts_fitted else "not supported by the data"))
    report.append("")
    for kind in ("signal", "clock"):
        report.append("set_wire_rc -%s: R %.5e kOhm/um, C %.5e pF/um" % (kind, wire[kind][0], wire[kind][1]))
    report.append("signal cuts per um of signal wire %.4f, %.5e kOhm/um at the fitted cut resistance" % (
        signal_cuts / signal_usage.sum(), signal_cuts / signal_usage.sum() * float(numpy.mean(cut_vector))))
    report.append("")
    report.append("totals over fitted nets: C extracted %.2f pF, fitted %.2f pF, platform %.2f pF" % (
        capacitance.sum(), c_predicted.sum(), c_platform.sum()))
    report.append("totals over fitted nets: R extracted %.1f kOhm, fitted %.1f kOhm, platform %.1f kOhm" % (
        resistance.sum(), r_predicted.sum(), r_platform.sum()))
    relative = c_predicted / capacitance - 1
    report.append("C residual: rms relative %.3f, rms absolute %.3f fF" % (
        numpy.sqrt(numpy.mean(relative ** 2)), 1e3 * numpy.sqrt(numpy.mean((c_predicted - capacitance) ** 2))))
    relative = r_predicted / resistance - 1
    report.append("R residual: rms relative %.3f, rms absolute %.1f ohm" % (
        numpy.sqrt(numpy.mean(relative ** 2)), 1e3 * numpy.sqrt(numpy.mean((r_predicted - resistance) ** 2))))
    report.append("")
    report += bin_table(total_length, c_predicted, capacitance, "C fitted")
    report += bin_table(total_length, c_platform, capacitance, "C platform")
    report += bin_table(total_length, r_predicted, resistance, "R fitted")
    report += bin_table(total_length, r_platform, resistance, "R platform")

    report.append("")
    report.append("clock nets: %d fitted, %d with the tree's rule; under the signal fit C fitted/extracted %.3f "
                  "(with the rule %.3f), under the clock fit %.3f" % (
                      len(clock_nets), ndr.sum(), (clock_lengths @ c_matrix).sum() / clock_c.sum(),
                      (clock_lengths[ndr] @ c_matrix).sum() / clock_c[ndr].sum(),
                      (clock_lengths @ clock_c_layers).sum() / clock_c.sum()))
    report += bin_table(clock_lengths.sum(axis=1), clock_lengths @ clock_c_layers, clock_c, "C clock fit on clock nets")
    report += bin_table(clock_lengths.sum(axis=1), clock_lengths @ c_matrix, clock_c, "C signal fit on clock nets")

    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))

    # RC FILE
    command = shlex.join(["scripts/fit_wire_rc.py"] + sys.argv[1:])
    lines = [
        "# Generated by scripts/fit_wire_rc.py, do not edit.",
        f"# {command}",
        f"# Fitted to {arguments.source}",
        "",
    ]
    for layer in LAYERS:
        lines.append("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" % (layer, r_per_layer[layer], c_per_layer[layer]))
    for kind in ("signal", "clock"):
        lines.append("set_wire_rc -%s -resistance %.5E -capacitance %.5E" % (kind, wire[kind][0], wire[kind][1]))
    lines.append("")
    for cut in CUTS:
        lines.append("set_layer_rc -via %s -resistance %.5E" % (cut, r_per_cut[cut]))
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
