# FANOUT TREES AFTER PLACEMENT
# The trees are placed now, so repair may size and buffer them again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}
