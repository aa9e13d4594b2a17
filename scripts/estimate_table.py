#!/usr/bin/env python3
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fit_wire_rc import BINS, read_def, read_spef  # noqa: E402

SESSIONS = [
    ("grt platform", "global_routing_platform"),
    ("grt fitted", "global_routing_fitted"),
    ("place platform", "placement_platform"),
    ("place fitted", "placement_fitted"),
    ("extracted", "extracted"),
]
ECO_OUTPUTS = {"cor_out_valid[0]", "cor_out_valid[1]", "cor_out_valid[2]"}
SLOW_SCALE = 1.12


def fail(text):
    print(f"ESTIMATE TABLE FAIL: {text}")
    sys.exit(1)


def read_report(name):
    if not os.path.exists(name):
        fail(f"{name} is missing")
    with open(name) as file:
        blocks = file.read().split("\n\n")
    worst = float(re.search(r"setup ([+-][\d.]+) ns", blocks[0]).group(1))
    endpoints = {}
    for line in blocks[1].splitlines()[1:]:
        endpoint, slack, _ = line.split("\t")
        endpoints[endpoint] = float(slack)
    outputs = {}
    for line in blocks[2].splitlines()[1:]:
        port, slew, slack, wire, driver = line.split("\t")
        outputs[port] = (float(slew), float(slack), float(wire), driver)
    return worst, endpoints, outputs


def read_signoff(name):
    worst = None
    slacks = {}
    with open(name) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == "max":
                worst = float(fields[2])
            elif fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if worst is None:
        fail(f"{name} has no worst setup")
    return worst, slacks


def cell(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    if len(sys.argv) != 3:
        print("usage: estimate_table.py CHECK_DIR LAYOUT_BUILD")
        sys.exit(2)
    check, build = sys.argv[1:]
    signoff_tsv = {
        "137.5": f"{build}/signoff/blff/timing/func/slow_1p08V_125C/sta.tsv",
        "150": f"{build}/signoff/blff_150/timing/func/slow_1p08V_125C/sta.tsv",
    }

    # WORST SETUP
    print("worst setup, slow corner (ns)")
    print("%-6s %-6s" % ("mode", "grade") + "".join(" %14s" % label for label, _ in SESSIONS) + " %14s" % "sign-off")
    reports = {}
    signoff = {grade: read_signoff(name) for grade, name in signoff_tsv.items()}
    for mode in ("func", "flow"):
        for grade in ("137.5", "150"):
            row = []
            for label, key in SESSIONS:
                reports[mode, grade, key] = read_report(f"{check}/{mode}_{grade}_{key}.rpt")
                row.append(reports[mode, grade, key][0])
            own = signoff[grade][0] if mode == "func" else None
            print("%-6s %-6s" % (mode, grade) + "".join(" %14s" % cell(value) for value in row) + " %14s" % cell(own))

    # TWENTY WORST ENDPOINTS
    for grade in ("137.5", "150"):
        extracted = reports["func", grade, "extracted"][1]
        worst = sorted(extracted, key=extracted.get)[:20]
        print(f"\ntwenty worst setup endpoints with sign-off's parasitics, func {grade} MHz (ns)")
        print("%-58s" % "endpoint" + "".join(" %10s" % label.replace("platform", "plat.") for label, _ in SESSIONS[:2])
              + " %10s %10s" % ("extracted", "sign-off"))
        for endpoint in worst:
            values = [reports["func", grade, key][1].get(endpoint) for _, key in SESSIONS[:2]]
            print("%-58s" % endpoint[:58] + "".join(" %10s" % cell(value) for value in values)
                  + " %10s %10s" % (cell(extracted[endpoint]), cell(signoff[grade][1].get(endpoint))))
        for label, key in SESSIONS[:4]:
            estimate = reports["func", grade, key][1]
            for name, chosen in (("twenty worst", worst),
                                 ("all under 1 ns", [end for end in extracted if extracted[end] < 1.0])):
                common = [end for end in chosen if end in estimate]
                difference = numpy.array([estimate[end] - extracted[end] for end in common])
                print("  %-15s %-15s estimate minus extracted: mean %+.3f, min %+.3f, max %+.3f ns over %d endpoints"
                      % (label, name, difference.mean(), difference.min(), difference.max(), len(common)))

    # OUTPUT TRANSITIONS
    extracted = reports["func", "137.5", "extracted"][2]
    platform = reports["func", "137.5", "global_routing_platform"][2]
    fitted = reports["func", "137.5", "global_routing_fitted"][2]
    placed_platform = reports["func", "137.5", "placement_platform"][2]
    placed_fitted = reports["func", "137.5", "placement_fitted"][2]
    judged = [port for port in extracted if port not in ECO_OUTPUTS]
    print("\noutput transitions at the slow corner, func 137.5 MHz; cor_out_valid[0] to [2] left out "
          "(their drivers changed after global route)")
    for label, estimate in (("grt platform", platform), ("grt fitted", fitted),
                            ("place platform", placed_platform), ("place fitted", placed_fitted)):
        ratio = numpy.array([estimate[port][0] / extracted[port][0] for port in judged])
        wire = numpy.array([estimate[port][2] / (extracted[port][2] / SLOW_SCALE) for port in judged
                            if extracted[port][2] > 0])
        worst_ratio = numpy.array([estimate[port][0] / extracted[port][0]
                                   for port in sorted(judged, key=lambda port: -extracted[port][0])[:20]])
        print("  %-15s slew est/ext over %d outputs: median %.3f, min %.3f, max %.3f; twenty slowest %.3f to %.3f; "
              "wire C est/nominal ext median %.3f" % (
                  label, len(judged), numpy.median(ratio), ratio.min(), ratio.max(), worst_ratio.min(),
                  worst_ratio.max(), numpy.median(wire)))
    print("\ntwenty slowest outputs (slew ns, wire pF nominal)")
    print("%-18s %9s %9s %9s %9s %9s   %8s %8s %8s" % (
        "output", "grt plat", "grt fit", "pl plat", "pl fit", "extracted", "wire plat", "wire fit", "wire ext"))
    for port in sorted(judged, key=lambda port: -extracted[port][0])[:20]:
        print("%-18s %9.3f %9.3f %9.3f %9.3f %9.3f   %8.4f %8.4f %8.4f" % (
            port, platform[port][0], fitted[port][0], placed_platform[port][0], placed_fitted[port][0],
            extracted[port][0], platform[port][2], fitted[port][2], extracted[port][2] / SLOW_SCALE))

    # NET CAPACITANCE
    # Estimated SPEF files hold no pin capacitance, like the extraction.
    layout = read_def(f"{build}/flow/final/blff.def")
    nominal = read_spef(f"{build}/signoff/blff/parasitics/typ_1p20V_25C.spef")
    print("\nnet wire capacitance, estimate over extraction (typical), by routed length; signal nets on both")
    for label, name in (("grt platform", "global_routing_platform"), ("grt fitted", "global_routing_fitted"),
                        ("place fitted", "placement_fitted")):
        path = f"{check}/{name}.spef"
        if not os.path.exists(path):
            print(f"  {label}: {path} not written")
            continue
        estimate = read_spef(path)
        names = [net for net in estimate if net in nominal and net in layout and layout[net]["use"] == "SIGNAL"
                 and nominal[net][0] > 0]
        lengths = numpy.array([sum(layout[net]["length"].values()) for net in names])
        ratio = numpy.array([estimate[net][0] / nominal[net][0] for net in names])
        print(f"  {label}")
        print("    length um       nets   median    p10    p90   sum est/ext")
        for low, high in zip(BINS, BINS[1:]):
            inside = (lengths >= low) & (lengths < high)
            if not inside.any():
                continue
            total = (sum(estimate[net][0] for net, keep in zip(names, inside) if keep)
                     / sum(nominal[net][0] for net, keep in zip(names, inside) if keep))
            print("    %5.0f-%-7s %7d  %7.3f %6.3f %6.3f   %7.3f" % (
                low, "" if high == float("inf") else "%.0f" % high, inside.sum(), numpy.median(ratio[inside]),
                numpy.percentile(ratio[inside], 10), numpy.percentile(ratio[inside], 90), total))


if __name__ == "__main__":
    main()
