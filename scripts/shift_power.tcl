# INPUTS
# A final database with its typical parasitics, and the dump of the scan
# shift simulation on the same netlist.
proc fail {message} {
  puts "SHIFT POWER FAIL: $message"
  exit 1
}

proc group_power {file group} {
  set text [read [set channel [open $file]]]
  close $channel
  set pattern [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $group]
  if {![regexp $pattern $text -> watts]} {
    fail "$file gives no total for $group"
  }
  return [expr {1e3 * $watts}]
}

foreach name {BLFF_DB BLFF_SPEF BLFF_VCD BLFF_POWER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(BLFF_DB) $::env(BLFF_SPEF) $::env(BLFF_VCD)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set out_dir $::env(BLFF_POWER)
file mkdir $out_dir

# DESIGN AT THE TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(BLFF_DB)
read_spef $::env(BLFF_SPEF)

# ACTIVITY
# The dump holds the block's nets only, so each net's activity goes to every
# pin on it.
if {[catch {read_vcd -scope blff_scan_tb/dut -nets $::env(BLFF_VCD)} message]} {
  fail "$::env(BLFF_VCD): $message"
}
set dumped_clock [get_property [get_ports clk_core] activity]

set counted 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr counted
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
puts [format "Activity: %d of %d pins from %s" $annotated $counted $::env(BLFF_VCD)]
if {$annotated < 0.98 * $counted} {
  fail "the dump annotates $annotated of $counted pins"
}

# SHIFT CLOCKS
# The clocks are defined so that the report can separate the clock network.
# In shift every clock gate is open, so the clock's own activity on the tree
# must match the dump's, which the totals with and without the clocks show.
read_sdc constraints/blff_shift.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
set expected [expr {2.0 / ($period * 1e-9)}]
if {[lindex $dumped_clock 2] ne "vcd" || abs([lindex $dumped_clock 0] / $expected - 1.0) > 0.01} {
  fail "clk_core in the dump: $dumped_clock, not [format %.4g $expected] transitions a second"
}

# POWER
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 8} {
  fail "the database has [llength $macros] macros, not 8"
}
report_power -digits 4 > $out_dir/groups.txt
report_power -digits 4 -format json > $out_dir/groups.json
report_power -digits 4 -instances $macros > $out_dir/macros.txt
delete_clock [all_clocks]
report_power -digits 4 -format json > $out_dir/unclocked.json

set total [group_power $out_dir/groups.json Total]
set macro [group_power $out_dir/groups.json Macro]
set clock [group_power $out_dir/groups.json Clock]
set unclocked [group_power $out_dir/unclocked.json Total]
if {abs($unclocked / $total - 1.0) > 0.005} {
  fail [format "total %.3f mW with the clocks defined, %.3f mW from the dump alone" $total $unclocked]
}

# EACH MACRO
set channel [open $out_dir/macros.txt]
set macro_lines {}
set macro_sum 0.0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage watts name]
      && [string is double $watts]} {
    set macro_sum [expr {$macro_sum + 1e3 * $watts}]
    lappend macro_lines [format "Macro %s: %.3f mW" [string map {\\ {}} $name] [expr {1e3 * $watts}]]
  }
}
close $channel
if {[llength $macro_lines] != 8} {
  fail "$out_dir/macros.txt lists [llength $macro_lines] macros, not 8"
}
if {abs($macro_sum - $macro) > 0.01 * $macro + 0.001} {
  fail [format "the macros sum to %.3f mW, their group to %.3f mW" $macro_sum $macro]
}

# SUMMARY
set lines [list \
  "Estimate of shift power at the typical corner, clk_core and clk_tl at [format %g $period] ns" \
  [format "Total: %.3f mW" $total] \
  [format "Standard cells: %.3f mW" [expr {$total - $macro}]] \
  [format "Clock network: %.3f mW" $clock] \
  [format "Macros: %.3f mW" $macro] \
  {*}$macro_lines]
set report [open $out_dir/report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
