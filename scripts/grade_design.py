#!/usr/bin/env python3
import json
import re
import sys


def fail(text):
    print(f"GRADE DESIGN FAIL: {text}")
    sys.exit(1)


def period_of(sdc):
    with open(sdc) as file:
        found = re.findall(r"^set core_period ([0-9]+(?:\.[0-9]+)?)\s*$", file.read(), re.M)
    if len(found) != 1:
        fail(f"{sdc} sets core_period {len(found)} times, not once")
    return float(found[0])


def core_clock(design, name):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        fail(f"{name} has {len(clocks)} clk_core clocks, not one")
    return clocks[0]


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("write", "check"):
        print("usage: grade_design.py write|check DESIGN PERIOD_SDC GRADE_PERIOD_SDC OUT")
        sys.exit(2)
    action, design_file, period_sdc, grade_sdc, out = sys.argv[1:]
    with open(design_file) as file:
        design = json.load(file)
    base = core_clock(design, design_file)
    period = period_of(period_sdc)
    for key in ("period_ns", "target_ns"):
        if base.get(key) != period:
            fail(f"{design_file} gives clk_core {key} {base.get(key)}, {period_sdc} sets {period}")
    grade = period_of(grade_sdc)
    clock = core_clock(design, design_file)
    clock["period_ns"] = grade
    clock["target_ns"] = grade
    text = json.dumps(design, indent=2) + "\n"
    if action == "write":
        with open(out, "w") as file:
            file.write(text)
        print(f"wrote {out}: clk_core {grade} ns")
        return
    try:
        with open(out) as file:
            committed = file.read()
    except OSError as error:
        fail(f"cannot read {out}: {error}")
    if committed != text:
        fail(f"{out} is not {design_file} at clk_core {grade} ns; run make grade-design")
    print(f"GRADE DESIGN PASS: {out} is {design_file} at clk_core {grade} ns, "
          f"and {design_file} has {period_sdc}'s {period} ns")


main()
