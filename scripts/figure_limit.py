#!/usr/bin/env python3
"""figure_limit.py REPORT FIGURE MAX: fail unless the run's figure is at most MAX."""
import json
import sys

report_path, figure, limit_text = sys.argv[1:4]
limit = float(limit_text)
try:
    with open(report_path) as report_file:
        report = json.load(report_file)
    value = float(report["figures"][figure])
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"figure_limit: no figure {figure} in {report_path}: {error}")

verdict = "within" if value <= limit else "ABOVE"
print(f"{figure} {value:.3f} {verdict} the limit of {limit:.3f}")
sys.exit(0 if value <= limit else 1)
