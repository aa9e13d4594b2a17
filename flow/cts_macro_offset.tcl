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

# OUTPUT REGISTER CLOCK LAG
# A register beside its pin reaches the port with little more than its
# clock-to-output time, which misses the hold budget at the fast corner. The
# output registers ask for their edge BLFF_OUTPUT_CLOCK_LAG later than the
# others, so that the delay comes from the tree and no hold buffer has to
# find room in the crowded strip at the pins.
source $::env(BLFF_FLOW)/output_registers.tcl
set output_clocks [lmap entry [output_registers] {
  get_pins -of_objects [get_cells [[lindex $entry 1] getName]] -filter "name == CLK"
}]
set_clock_latency $::env(BLFF_OUTPUT_CLOCK_LAG) $output_clocks
puts "Clock: [llength $output_clocks] output register clock pins asked to lag by $::env(BLFF_OUTPUT_CLOCK_LAG) ns"
