# SCAN STITCHING
# A first global placement gives every flip-flop a place, and the chains are
# then stitched by location: chain 0 takes the clk_tl flip-flops, and chains 1
# to 7 share the clk_core ones in seven vertical stripes of equal count. Each
# chain climbs the west half of its stripe in bands and comes down the east
# half, so that it starts and ends near the scan ports on the south edge. A
# chain never ends on the first stage of a synchronizer, and each scan_out is
# driven through an AND gate with test_mode, in place of the constant that
# the netlist gives it. The spare flip-flops, whose pins are tied, stay off
# the chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {2 * [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight]}]

# The step itself skips its placement, as every pin is placed already.
global_placement -skip_io -density [place_density_with_lb_addon]

source $::env(BLFF_FLOW)/scan_rules.tcl

proc net_of {block port} {
  return [[$block findBTerm $port] getNet]
}

# Flip-flops in the order of a chain through their stripe.
proc stripe_order {flops band} {
  set entries [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]
  set entries [lsort -integer -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] step {1 -1} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$step < 0} {
      set rows [lreverse $rows]
    }
    set flip [expr {$step < 0}]
    foreach row $rows {
      set line [lsort -integer -index 0 [dict get $bands $row]]
      if {$flip} {
        set line [lreverse $line]
      }
      lappend order {*}[lmap entry $line {lindex $entry 2}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Removes a constant driver and the buffers behind it once nothing reads them.
proc drop_unread {inst} {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      drop_unread [$driver getInst]
    }
  }
}

# DOMAINS
set core_flops {}
set link_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [spare_cell $inst]} continue
  set clock [scan_clock [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk_core { lappend core_flops $inst }
    clk_tl { lappend link_flops $inst }
    default { error "Scan: [$inst getName] is clocked by '$clock'" }
  }
}

# CHAINS
set chains [list [stripe_order $link_flops $band]]
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]]
set count [llength $by_x]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain - 1) * $count / ($chain_count - 1)}]
  set last [expr {$chain * $count / ($chain_count - 1) - 1}]
  lappend chains [stripe_order [lmap entry [lrange $by_x $first $last] {lindex $entry 1}] $band]
}

set scan_enable [net_of $block scan_en]
set test_mode [net_of $block test_mode]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set tail [llength $flops]
  while {$tail > 0 && [first_stage [lindex $flops [expr {$tail - 1}]]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "Scan: chain $chain has only synchronizer stages"
  }
  set flops [concat [lreplace $flops [expr {$tail - 1}] [expr {$tail - 1}]] [lrange $flops [expr {$tail - 1}] [expr {$tail - 1}]]]

  set previous [net_of $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  set scan_out [net_of $block "scan_out\[$chain\]"]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      drop_unread $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $scan_out
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED
  puts [format "Scan: chain %d, %d flip-flops on %s, ends at %s" $chain [llength $flops] \
    [expr {$chain ? "clk_core" : "clk_tl"}] [[lindex $flops end] getName]]
  puts $chain_list "$chain [llength $flops]"
}
close $chain_list
global_connect

# PASS-THROUGH REPEATERS
# The stage-1 nets, now on the chains too, are kept from repair like the rest
# of each bit's path.
foreach inst [$block getInsts] {
  if {[string match passthru_repeater_west_* [$inst getName]]} {
    set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
  }
}

source $::env(BLFF_FLOW)/fanout_trees.tcl
