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


def summary(name, listed):
    try:
        with open(name) as file:
            lines = [line for line in file if line.startswith("Setup margin: period ")]
    except OSError as error:
        fail(f"{name}: {error.strerror}")
    if len(lines) != 1:
        fail(f"{name} holds {len(lines)} summary lines, not 1")
    match = re.match(r"Setup margin: period \S+ ns, \S+: (\d+) endpoints under (\S+) ns, worst ([-+][0-9.]+) ns$",
                     lines[0].strip())
    if not match:
        fail(f"{name}: summary line not understood: {lines[0].strip()}")
    count, limit, worst = int(match.group(1)), float(match.group(2)), float(match.group(3))
    if count != listed:
        fail(f"{name} counts {count} endpoints under {limit} ns, the table lists {listed}")
    if count == 0 and worst < limit:
        fail(f"{name} lists no endpoint under {limit} ns, but its worst slack is {worst:+.4f} ns")
    return limit, worst


def endpoint_class(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def main():
    if len(sys.argv) != 5:
        print("usage: setup_margin.py GRADE_TSV GRADE_LOG BASE_TSV NEAR_NS")
        sys.exit(2)
    grade, base, near = read(sys.argv[1]), read(sys.argv[3]), float(sys.argv[4])
    limit, worst = summary(sys.argv[2], len(grade))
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
    if not grade:
        print(f"none\t0\t0\tnone\t{worst:.4f}\tnone\tnone")
    inside = sum(slack < near for slack, _, _ in grade.values())
    print(f"Setup margin: {inside} endpoints within {near} ns of zero setup slack at the grade's period, "
          f"{len(grade)} listed under {limit} ns, in {len(classes)} classes, worst {worst:+.4f} ns")


main()
