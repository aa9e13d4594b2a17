#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"SETUP MARGIN FAIL: {text}")
    sys.exit(1)


def read(name):
    rows = {}
    with open(name) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "slack_ns", "startpoint", "clock"]:
        fail(f"{name} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{name}:{number}: {len(fields)} fields, not 4")
        try:
            rows[fields[0]] = (float(fields[1]), fields[2], fields[3])
        except ValueError:
            fail(f"{name}:{number}: slack {fields[1]!r} is no number")
    return rows


def endpoint_class(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def main():
    if len(sys.argv) != 4:
        print("usage: setup_margin.py GRADE_TSV BASE_TSV NEAR_NS")
        sys.exit(2)
    grade, base, near = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    if not grade:
        fail(f"{sys.argv[1]} lists no endpoint")
    classes = defaultdict(list)
    for endpoint, (slack, _, clock) in grade.items():
        if endpoint not in base:
            fail(f"{endpoint} is not timed at the base period under the wider limit")
        classes[endpoint_class(endpoint)].append((slack, base[endpoint][0], clock))
    print("class\tendpoints\twithin_near\tclock\tworst_grade_ns\tworst_base_ns\tneeded_base_ns")
    for name, rows in sorted(classes.items(), key=lambda item: min(row[0] for row in item[1])):
        clocks = ",".join(sorted({row[2] for row in rows}))
        needed = max(row[1] - row[0] for row in rows)
        print(f"{name}\t{len(rows)}\t{sum(row[0] < near for row in rows)}\t{clocks}\t"
              f"{min(row[0] for row in rows):.4f}\t{min(row[1] for row in rows):.4f}\t{needed:.4f}")
    inside = sum(slack < near for slack, _, _ in grade.values())
    print(f"Setup margin: {inside} endpoints within {near} ns of zero setup slack at the grade's period, "
          f"{len(grade)} listed, in {len(classes)} classes")


main()
