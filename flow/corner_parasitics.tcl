# PARASITICS BY CORNER
# One extraction with the kit's rules gives the nominal wires. Each corner
# reads them with its own capacitance unit and the resistance unscaled, which
# is how sign-off derives its max-RC and min-RC corners. A single read_spef
# would give both library corners the nominal capacitance.
if {[lsort [dict keys $::env(BLFF_CORNER_CAP_SCALE)]] ne [lsort $::env(CORNERS)]} {
  error "BLFF_CORNER_CAP_SCALE names [dict keys $::env(BLFF_CORNER_CAP_SCALE)], the corners are $::env(CORNERS)"
}

# CUT RESISTANCE
# The platform's RC script sets each via layer to a tenth of the technology
# LEF's resistance per cut, and the database keeps that value. The extraction
# takes the LEF's values back, as sign-off's extraction has them.
set tech [ord::get_db_tech]
set lef_layer ""
set cuts 0
set lef_channel [open $::env(TECH_LEF) r]
while {[gets $lef_channel line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set lef_layer $name
  } elseif {[regexp {^END\s} $line]} {
    set lef_layer ""
  } elseif {$lef_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $lef_layer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      incr cuts
    }
  }
}
close $lef_channel
if {$cuts == 0} {
  error "no cut resistance found in $::env(TECH_LEF)"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal_spef $::env(RESULTS_DIR)/$::report_stage.spef
write_spef $nominal_spef

# ONE FILE A CORNER
set spef_channel [open $nominal_spef r]
set spef_text [read $spef_channel]
close $spef_channel

foreach {corner scale} $::env(BLFF_CORNER_CAP_SCALE) {
  set corner_text $spef_text
  if {[regsub -line {^\*C_UNIT 1 PF$} $corner_text "*C_UNIT $scale PF" corner_text] != 1} {
    error "$nominal_spef has no capacitance unit of 1 PF to scale"
  }
  set corner_spef $::env(RESULTS_DIR)/${::report_stage}_$corner.spef
  set spef_channel [open $corner_spef w]
  puts -nonewline $spef_channel $corner_text
  close $spef_channel
  read_spef -corner $corner $corner_spef
  puts "Parasitics: $corner reads [file tail $corner_spef], capacitance scaled by $scale, $cuts cut layers at the LEF's resistance"
}
unset spef_text corner_text
