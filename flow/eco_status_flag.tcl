# REVISION 1.1: STATUS BIT 3 FROM THE SPARE CELLS
# A metal-only change of the routed 1.0 database. It finds the registers that
# it taps and the spare groups that it uses by query, reconnects pins of
# existing cells only, and reroutes the nets whose pins changed.
read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(BLFF_THREADS)

# QUERIES
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc register {name} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$_" [$inst getName]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "ECO: [llength $matches] registers match $name"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SPARE GROUPS
# Spares are named spare_REGION_NN_KIND and stand in fixed groups.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set spares $group $kind $inst
  }
}
set used {}

proc group_center {group} {
  return [center [dict get $::spares $group flop]]
}

# take(point, kinds) picks the nearest group that has every kind free.
proc take {point kinds} {
  set best ""
  foreach group [dict keys $::spares] {
    set free 1
    foreach kind $kinds {
      if {![dict exists $::spares $group $kind] || [dict exists $::used "$group $kind"]} {
        set free 0
      }
    }
    if {!$free} continue
    set far [distance $point [group_center $group]]
    if {$best eq "" || $far < $best_far} {
      set best $group
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "ECO: no spare group with $kinds free"
  }
  set cells {}
  foreach kind $kinds {
    dict set ::used "$best $kind" 1
    lappend cells [dict get $::spares $best $kind]
  }
  return $cells
}

# EDITS
# connect(inst, pin, net) moves a pin from its tie or old net to the new one.
set touched {}
set changes {}
set protected {}

# The spares and their tie nets are dont_touch, which stops any edit, so the
# flag is lifted for the edit and put back after it.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::protected $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  lappend ::changes [list [$inst getName] [[$inst getMaster] getName] $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# output(inst, pin, name) gives a spare's unconnected output a new net.
proc output {inst pin name} {
  set net [new_net $name]
  connect $inst $pin $net
  return $net
}

source [file dirname [info script]]/groute_layers.tcl
global_route -start_incremental

# LANE RANGE FLAGS
# Each lane's rounding stage holds I and Q range flags (bits 18 and 17). A
# two-input NOR beside each half, then a NAND, gives "out of range", and a mux
# with its other input on its tie passes it while the saturation stage is
# enabled.
set lane_events {}
set lane_places {}
for {set lane 0} {$lane < 6} {incr lane} {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set enable_flop [register "$prefix.saturate_enable"]
  set enable [pin_net $enable_flop Q]
  set halves {}
  foreach half {i q} {
    set above [register "$prefix.rounded_$half\\\[18\\\]"]
    set below [register "$prefix.rounded_$half\\\[17\\\]"]
    set nor [take [mean [list [center $above] [center $below]]] nor2]
    connect $nor A [pin_net $above Q]
    connect $nor B [pin_net $below Q]
    dict set halves $half [output $nor Y "eco_lane${lane}_${half}_in_range"]
    dict set places $half [center $nor]
  }
  set near i
  if {[distance [dict get $places q] [center $enable_flop]] < [distance [dict get $places i] [center $enable_flop]]} {
    set near q
  }
  lassign [take [dict get $places $near] {nand2 mux2}] nand mux
  connect $nand A [dict get $halves i]
  connect $nand B [dict get $halves q]
  set range [output $nand Y "eco_lane${lane}_out_of_range"]
  connect $mux A1 $range
  connect $mux S $enable
  lappend lane_events [output $mux X "eco_lane${lane}_saturated"]
  lappend lane_places [center $mux]
}

# STATUS FLOPS
set status0 [register "u_control.status\\\[0\\\]"]
set status_clock [pin_net $status0 CLK]
set status_reset [pin_net $status0 RESET_B]
set status_scan_enable [pin_net $status0 SCE]
set control [mean [list [center $status0] [center [register "u_control.status\\\[1\\\]"]] [center [register "u_control.status\\\[2\\\]"]]]]

# Each status bit is held through the AND-OR gate before its D while the
# gate's other AND input, the decoder's "no status read", is high.
set keep_gate [[[pin_net $status0 D] getFirstOutput] getInst]
if {[[$keep_gate getMaster] getName] ne "sg13g2_a21o_1" || [pin_net $keep_gate A1] ne [pin_net $status0 Q]} {
  error "ECO: status bit 0 is not held through an AND-OR gate"
}
set not_read [pin_net $keep_gate A2]
set response3 [register "u_control.response_data\\\[3\\\]"]
set response3_next [pin_net $response3 D]

# SIDES
# Lanes 0 to 2 and 3 to 5 are joined on their own side of the spine:
# NOR of two, then a mux with its other input on its tie, gives "none".
set sides {}
foreach side {west east} first {0 3} {
  set events [lrange $lane_events $first [expr {$first + 2}]]
  set point [mean [list [mean [lrange $lane_places $first [expr {$first + 2}]]] $control]]
  lassign [take $point {nor2 mux2}] nor mux
  connect $nor A [lindex $events 0]
  connect $nor B [lindex $events 1]
  set pair [output $nor Y "eco_${side}_pair_clear"]
  connect $mux A0 $pair
  connect $mux S [lindex $events 2]
  lappend sides [output $mux X "eco_${side}_clear"]
}

# FLAG
# Bit 3 next = (bit 3 and no status read) or a lane event, as the other bits.
lassign [take $control {flop nand2 a21oi inv mux2}] flop nand aoi inverter mux
set flag [new_net "u_control.status\\\[3\\\]"]
set set_flag [output $nand Y "eco_status3_set"]
connect $nand A [lindex $sides 0]
connect $nand B [lindex $sides 1]
connect $aoi A1 $flag
connect $aoi A2 $not_read
connect $aoi B1 $set_flag
set hold_n [output $aoi Y "eco_status3_next_n"]
connect $inverter A $hold_n
set next [output $inverter Y "eco_status3_next"]
connect $flop D $next
connect $flop Q $flag
connect $flop RESET_B $status_reset

# CLOCK
# The flag takes the status flops' own leaf. Liberty allows eight loads on
# it and the leaf has eight, so response bit 2, with margin both ways, moves
# to the nearest ungated clk_core leaf of registers that has a free place
# (doc/plan.rst gives its latency).
set moved [register "u_control.response_data\\\[2\\\]"]
set target_leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
  set sinks 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
    }
  }
  if {!$registers || $sinks >= 8} continue
  set far [distance [center $moved] [center [[$net getFirstOutput] getInst]]]
  if {$target_leaf eq "" || $far < $target_far} {
    set target_leaf $net
    set target_far $far
  }
}
connect $moved CLK $target_leaf
connect $flop CLK $status_clock

# READ-BACK
# Response bit 3 takes the flag when the status is read, else its old value.
connect $mux A0 $flag
connect $mux A1 $response3_next
connect $mux S $not_read
connect $response3 D [output $mux X "eco_response3_next"]

# SCAN
# The flop joins the chain of status bit 0, right after it.
set chain_in [pin_net $status0 Q]
set successor ""
foreach iterm [$chain_in getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set successor [$iterm getInst]
  }
}
if {$successor eq ""} {
  error "ECO: status bit 0 has no scan successor"
}
connect $flop SCE $status_scan_enable
connect $flop SCD $chain_in
connect $successor SCD $flag

foreach object $protected {
  $object setDoNotTouch 1
}

# CHAIN TABLE
# The chain that now holds the flag is traced back through flops and
# buffers to its scan_in port, and grows by one in the table of 1.0.
set inst $flop
set chain ""
while {$chain eq ""} {
  set net [[$inst findITerm [expr {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] ? "SCD" : "A"}]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach port [$net getBTerms] {
      regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain
    }
    if {$chain eq ""} {
      error "ECO: the flag's chain does not start at a scan input"
    }
  } else {
    set inst [$driver getInst]
  }
}
set table [open $::env(BLFF_CHAINS_IN)]
set lengths [split [string trim [read $table]] \n]
close $table
set table [open $::env(BLFF_ECO_DIR)/scan_chains.txt w]
foreach line $lengths {
  lassign $line number length
  puts $table "$number [expr {$number == $chain ? $length + 1 : $length}]"
}
close $table

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(BLFF_ECO_DIR)/droute_drc.rpt

# RECORD
set list [open $::env(BLFF_ECO_DIR)/eco_changes.tsv w]
puts $list "instance\tmaster\tpin\told_net\tnew_net"
foreach change $changes {
  puts $list [join $change \t]
}
close $list
set list [open $::env(BLFF_ECO_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "ECO: [llength $changes] pin changes, [dict size $touched] nets rerouted, [dict size $used] spare cells used"
puts "ECO: flag flop [$flop getName] on scan chain $chain before [$successor getName], [$moved getName] moved to [$target_leaf getName]"
write_db $::env(BLFF_ECO_DB)
