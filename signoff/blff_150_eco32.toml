# REVISION 3.3 AT 150 MHZ
# As signoff/blff_150.toml, on the ECO layout, which holds the changes of
# revisions 3.1 and 3.2 (signoff/blff_eco32_layout.toml), and the patched
# RTL, with every goal of that grade.
include = ["signoff/blff_150.limits.toml", "signoff/blff_eco32_layout.toml"]
design = "build/eco32/design_150.json"

# The functional constraints take the grade's clk_core period from its file.
[[mode]]
name = "func"
sdc = ["constraints/blff_150_period.sdc", "constraints/blff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blff_shift.sdc"]

# The workload's measured passes at 150 MHz, derived as for 137.5 MHz
# (doc/plan.rst, Power): from the first pass start after the bench opens its
# throughput window to the edge at which it closes it, in the seed 1 run at
# the grade's period (make GRADE=blff_150 power-window). The grade has no
# power goal; its power is recorded.
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = 92337.096
to_ns = 431939.799

# The layout is built for this grade and keeps 0.1 ns of setup margin at the
# slow corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.100
