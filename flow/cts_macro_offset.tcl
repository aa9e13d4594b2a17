if {[info exists ::env(BLFF_PNR_TCL)] && $::env(BLFF_PNR_TCL) ne ""} {
  source $::env(BLFF_PNR_TCL)
}

# SRAM CLOCK OFFSET
# The SRAM clock pins must see the edge earlier than the registers by the
# offset that the plan derives from the SRAM Liberty figures. A negative
# latency on those pins asks the tree builder for it, and the tree then
# builds it as real skew and removes the latency.
set sram_clocks {}
foreach cell [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
      lappend sram_clocks $pin
    }
  }
}
set_clock_latency [expr {-$::env(BLFF_MACRO_CLOCK_OFFSET)}] $sram_clocks
puts "Clock: [llength $sram_clocks] SRAM clock pins asked to lead by $::env(BLFF_MACRO_CLOCK_OFFSET) ns"
