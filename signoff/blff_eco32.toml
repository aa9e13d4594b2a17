# REVISION 3.3 AT 137.5 MHZ
# As signoff/blff.toml, on the ECO layout, which holds the changes of
# revisions 3.1 and 3.2 (signoff/blff_eco32_layout.toml), and the patched
# RTL, with every goal of that grade.
include = ["signoff/blff.limits.toml", "signoff/blff_eco32_layout.toml"]
design = "build/eco32/design.json"

# The functional constraints take the grade's clk_core period from its file.
[[mode]]
name = "func"
sdc = ["constraints/blff_period.sdc", "constraints/blff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blff_shift.sdc"]

# The workload's measured passes: from the first pass start after the bench
# opens its throughput window to the edge at which it closes it, both taken
# from the seed 1 run (doc/plan.rst, Power). The bench prints no figure for
# the window's end, so that end is given as a time.
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = 93270.033
to_ns = 463745.709

# Release 2.0 draws at most 90% of release 1.1's 72.203 mW over the same
# window (run power-1), rounded down to 0.1 mW.
[[goal]]
figure = "power_mw"
max = 64.9

