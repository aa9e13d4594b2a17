# SCAN RULES
# The clock port behind a clock pin, through buffers, inverters and gates.
proc scan_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [lmap iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }] 0]
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The synchronizer wrappers name their first register stage1.
proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

# Spare cells are named by flow/spares.tcl, and their flops stay off the
# chains.
proc spare_cell {inst} {
  return [string match spare_* [$inst getName]]
}
