read_db $::env(BLFF_DB)
set block [ord::get_db_block]

# INVERTER ON TEST_MODE
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
set inverted [odb::dbNet_create $block fault_inverted_test_mode]
[$inverter findITerm A] connect [[$block findBTerm test_mode] getNet]
[$inverter findITerm Y] connect $inverted

# GATE OF SCAN_OUT[4]
# Walk back from the port through buffers to the AND gate that holds the
# output low outside test mode.
set gate [[[$block findBTerm {scan_out[4]}] getNet] getFirstOutput]
for {set depth 0} {$depth < 32} {incr depth} {
  if {[string match sg13g2_and2_* [[[$gate getInst] getMaster] getName]]} break
  set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
}
if {![string match sg13g2_and2_* [[[$gate getInst] getMaster] getName]]} {
  puts "fault: no AND gate found before scan_out\[4\]"
  exit 1
}

[[$gate getInst] findITerm B] disconnect
[[$gate getInst] findITerm B] connect $inverted
puts "fault: gated scan_out\[4\] with an inverted test_mode at [[$gate getInst] getName]"

write_db $::env(BLFF_FAULT_DB)
