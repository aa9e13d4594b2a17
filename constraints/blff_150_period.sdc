# CLK_CORE PERIOD, 150 MHZ GRADE
# Read before blff_func.sdc and by the layout's own constraints.
# design_150.json takes its clock from here too.
set core_period 6.6667
