# HAND-OFF NETLIST
# Every instance with a signal connection goes in, the antenna diodes too, so
# that the chip's timer and LVS see the devices that the DEF and GDS hold.
# Only masters without a signal pin (fillers) are left out.
read_db $::env(BLFF_DB)
set bare {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend bare [$master getName]
    }
  }
}
puts "Masters without a signal pin: [llength $bare]"
write_verilog -remove_cells $bare $::env(BLFF_NETLIST)
