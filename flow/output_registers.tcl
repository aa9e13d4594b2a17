# OUTPUT REGISTERS
# output_registers returns {port register} for every functional output,
# tracing each port back through buffers and inverters to its flip-flop. A
# port that reaches any other cell first is an error.
proc output_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(cor_out_|pt_out_|tl_out_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    set register ""
    for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
        set register $driver
      } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      } else {
        break
      }
    }
    if {$register eq ""} {
      error "Output registers: [$bterm getName] is not driven by a register through buffers alone"
    }
    lappend found [list $bterm $register]
  }
  return $found
}
