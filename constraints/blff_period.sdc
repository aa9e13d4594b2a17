# CLK_CORE PERIOD, 137.5 MHZ GRADE
# Read before blff_func.sdc. The 150 MHz grade sets its period in
# blff_150_period.sdc and shares every other file.
set core_period 7.2727
