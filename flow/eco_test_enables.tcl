read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(BLFF_THREADS)
set folder $::env(BLFF_ECO_DIR)
file mkdir $folder

# QUERIES
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {length} {
  return [format %.1f [expr {double($length) / $::dbu}]]
}

# near(point, net) is the distance from a point to the nearest pin of a net,
# driver or load, with that pin's place.
proc near {point net} {
  set best ""
  foreach iterm [$net getITerms] {
    set place [pin_point $iterm]
    set far [distance $point $place]
    if {$best eq "" || $far < $best} {
      set best $far
      set best_place $place
    }
  }
  return [list $best $best_place]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# PASSAGES
# The router's overflowing passages of the 3.0 layout (run groute-9), as
# x1 y1 x2 y2 in um. A new connection whose box crosses one is taken only
# where nothing outside them serves.
set passages {{2138 302 2201 338} {1562 605 1778 720}}

proc crosses {a b} {
  set x1 [expr {min([lindex $a 0], [lindex $b 0]) / double($::dbu)}]
  set x2 [expr {max([lindex $a 0], [lindex $b 0]) / double($::dbu)}]
  set y1 [expr {min([lindex $a 1], [lindex $b 1]) / double($::dbu)}]
  set y2 [expr {max([lindex $a 1], [lindex $b 1]) / double($::dbu)}]
  foreach box $::passages {
    lassign $box px1 py1 px2 py2
    if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
      return 1
    }
  }
  return 0
}

# NETWORKS OF THE TEST PORTS
# Each network is traced from its port through buffers and inverters. A net
# is true where it carries the port's value and inverted where it carries
# its complement; repair left pairs of inverters in both trees.
proc trace {port} {
  set nets {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    dict set nets $net $polarity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$kind eq "inv" ? !$polarity : $polarity}]]
      }
    }
  }
  return $nets
}

proc is_gate_enable {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"}]
}

set test_nets [trace test_mode]
set scan_nets [trace scan_en]

# A test_mode buffer or inverter belongs to the gates alone when every load
# of its output is a gate's SCE pin or another such cell.
proc gates_only {net} {
  if {[dict exists $::gates_only $net]} {
    return [dict get $::gates_only $net]
  }
  set only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_gate_enable $iterm]} continue
    set next [output_net [$iterm getInst]]
    if {$next eq "NULL" || ![dict exists $::test_nets $next] || ![gates_only $next]} {
      set only 0
    }
  }
  dict set ::gates_only $net $only
  return $only
}
set gates_only {}

# Every load of test_mode that stays: the reset synchronizers' bypass muxes,
# the scan_out gates and anything else that is not a gate's test enable.
set kept {}
set gate_count 0
foreach net [dict keys $test_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate_enable $iterm]} {
      incr gate_count
    } elseif {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend kept [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
set total_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr total_gates
  }
}
puts "ECO: test_mode reaches $gate_count of $total_gates clock gates and [llength $kept] other pins"
foreach entry $kept {
  puts "ECO: test_mode keeps [join $entry { }]"
}
if {$gate_count != $total_gates} {
  error "ECO: test_mode reaches $gate_count clock gates, not all $total_gates"
}

# MOVES
# A move takes one input pin off its test_mode net. It is either the input
# of the topmost cell of a part of the tree that serves gates alone, or the
# SCE pin of a gate whose net has other loads.
set moves {}
foreach net [dict keys $test_nets] {
  if {[gates_only $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate_enable $iterm]} {
      lappend moves [list $iterm [dict get $test_nets $net] 1]
      continue
    }
    set next [output_net [$iterm getInst]]
    if {$next ne "NULL" && [dict exists $test_nets $next] && [gates_only $next]} {
      lappend moves [list $iterm [dict get $test_nets $net] 0]
    }
  }
}

# gates_below(net) counts the gates that a net reaches.
proc gates_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate_enable $iterm]} {
      incr count
    } else {
      set next [output_net [$iterm getInst]]
      if {$next ne "NULL"} {
        incr count [gates_below $next]
      }
    }
  }
  return $count
}

# BRANCHES OF SCAN_EN
# Any net of the scan_en tree but the port's own can take loads up to
# Liberty's fanout limit of 8.
set room {}
foreach net [dict keys $scan_nets] {
  if {[$net getFirstOutput] eq "NULL"} continue
  dict set room $net [expr {8 - [loads $net]}]
}

# branch(point, polarity) is the nearest scan_en net of that polarity with
# room for one more load, preferring one whose new wire stays out of the
# passages.
proc branch {point polarity} {
  set best ""
  foreach net [dict keys $::room] {
    if {[dict get $::room $net] < 1 || [dict get $::scan_nets $net] != $polarity} continue
    lassign [near $point $net] far place
    set cost [expr {$far + ([crosses $point $place] ? 1e12 : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "ECO: no scan_en net of polarity $polarity has room"
  }
  dict incr ::room $best -1
  return [list $best $best_far]
}

# EDITS
set touched {}
set changes {}
set connections {}
set protected {}

# The spares and their tie nets are dont_touch, which stops any edit, so the
# flag is lifted for the edit and put back after it.
proc connect {iterm net} {
  set inst [$iterm getInst]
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
  lappend ::changes [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  if {[string match spare_* [$inst getName]]} {
    lappend ::connections [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}

source [file dirname [info script]]/groute_layers.tcl
global_route -start_incremental

# MEMORY ENABLES
# MEN = enable and not scan_en, from a spare mux: A0 takes the old enable, A1
# stays on its group's tie-low net and S takes a true scan_en branch. The
# read enable of a two-port macro keeps the old net. Where a buffer drives
# the enable pin alone, the mux goes before the buffer, which keeps driving
# the pin. The mux is the free one that adds the least wire between the
# enable's driver and the gated pin, among those within 500 um of that pin.
# A one-drive mux gave a macro's pin a 0.70 ns transition through 393 um of
# wire at the slow corner, against the pin's limit of 0.60 ns, and 0.59 ns
# through 345 um, so a mux more than 200 um from its pin drives it through
# its group's spare buffer.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set spares $group $kind $inst
  }
}
# tied(pin) tells whether a pin is held by a tie cell, as a free spare's
# inputs are.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

set ports {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_MEN B_MEN} {
    set men [$inst findITerm $pin]
    if {$men eq "NULL"} continue
    set sink $men
    while {1} {
      set enable [$sink getNet]
      set driver [$enable getFirstOutput]
      if {$driver eq "NULL"} {
        error "ECO: [$inst getName]/$pin has no driver"
      }
      set stage [$driver getInst]
      if {![string match sg13g2_buf_* [[$stage getMaster] getName]] || [loads $enable] != 1} break
      set sink [$stage findITerm A]
    }
    set pin_place [pin_point $sink]
    set driver_place [pin_point $driver]
    set direct [distance $pin_place $driver_place]
    set costs {}
    foreach group [dict keys $spares] {
      if {![dict exists $spares $group mux2]} continue
      set place [pin_point [[dict get $spares $group mux2] findITerm X]]
      set passage [expr {[crosses $place $pin_place] || [crosses $place $driver_place]}]
      set added [expr {[distance $place $pin_place] + [distance $place $driver_place] - $direct}]
      set reach [expr {[distance $place $pin_place] > 500 * $::dbu}]
      dict set costs $group [list [expr {$added + ($passage ? 1e12 : 0) + ($reach ? 1e13 : 0)}] $added $passage]
    }
    lappend ports [list $inst $pin $sink $enable $driver $pin_place $driver_place $costs]
  }
}

# Each port in turn takes its best free mux, the port that would lose most
# by waiting first.
set used {}
set choice {}
while {[dict size $choice] < [llength $ports]} {
  set pick ""
  for {set index 0} {$index < [llength $ports]} {incr index} {
    if {[dict exists $choice $index]} continue
    set costs [lindex $ports $index end]
    set first ""
    set second ""
    foreach group [lsort [dict keys $costs]] {
      if {[dict exists $used $group]} continue
      set cost [lindex [dict get $costs $group] 0]
      if {$first eq "" || $cost < $first_cost} {
        set second $first
        set second_cost [expr {$first eq "" ? 0 : $first_cost}]
        set first $group
        set first_cost $cost
      } elseif {$second eq "" || $cost < $second_cost} {
        set second $group
        set second_cost $cost
      }
    }
    if {$first eq ""} {
      error "ECO: no free spare mux for [[lindex $ports $index 0] getName]/[lindex $ports $index 1]"
    }
    set regret [expr {$second eq "" ? 1e15 : $second_cost - $first_cost}]
    if {$pick eq "" || $regret > $pick_regret} {
      set pick $index
      set pick_group $first
      set pick_regret $regret
    }
  }
  dict set choice $pick $pick_group
  dict set used $pick_group 1
}

set macro_table [open $folder/eco_memory_enables.tsv w]
puts $macro_table "macro\tpin\tgated_pin\tenable\tdriver\tspare\tgated_pin_um\tdriver_um\tadded_um\tscan_en_net\tscan_en_um\tpassage\tbuffer"
for {set index 0} {$index < [llength $ports]} {incr index} {
  lassign [lindex $ports $index] inst pin sink enable driver pin_place driver_place costs
  set best [dict get $choice $index]
  lassign [dict get $costs $best] best_cost best_added best_passage
  set mux [dict get $spares $best mux2]
  foreach input {A0 S} {
    if {![tied [$mux findITerm $input]]} {
      error "ECO: [$mux getName]/$input is not tied, so the mux is not free"
    }
  }
  set tie [[$mux findITerm A1] getNet]
  if {$tie eq "NULL" || [$tie getFirstOutput] eq "NULL" ||
      [[[[$tie getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "ECO: [$mux getName]/A1 is not on a tie-low net"
  }
  set tie_cell [[$tie getFirstOutput] getInst]
  lassign [branch [pin_point [$mux findITerm S]] 1] select select_far
  set name "eco_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[string tolower $pin]"
  set gated [odb::dbNet_create $block $name]
  $gated setSigType SIGNAL
  connect [$mux findITerm A0] $enable
  connect [$mux findITerm S] $select
  set far [expr {[distance [pin_point [$mux findITerm X]] $pin_place] > 200 * $::dbu}]
  if {$far} {
    set buffer [dict get $spares $best buf]
    if {![tied [$buffer findITerm A]]} {
      error "ECO: [$buffer getName]/A is not tied, so the buffer is not free"
    }
    set muxed [odb::dbNet_create $block "${name}_mux"]
    $muxed setSigType SIGNAL
    connect [$mux findITerm X] $muxed
    connect [$buffer findITerm A] $muxed
    connect [$buffer findITerm X] $gated
  } else {
    connect [$mux findITerm X] $gated
  }
  connect $sink $gated
  dict set touched [$tie getName] $tie
  lappend connections [list [$tie_cell getName] [[$tie_cell getMaster] getName] L_LO [$tie getName]]
  lappend connections [list [$mux getName] sg13g2_mux2_1 A1 [$tie getName]]
  set gated_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  set line [list [$inst getName] $pin $gated_pin [$enable getName] [[$driver getInst] getName] [$mux getName] \
    [um [distance [pin_point [$mux findITerm X]] $pin_place]] [um [distance [pin_point [$mux findITerm A0]] $driver_place]] \
    [um $best_added] [$select getName] [um $select_far] $best_passage [expr {$far ? [$buffer getName] : "-"}]]
  puts $macro_table [join $line \t]
  puts "ECO: [$inst getName]/$pin from [$mux getName] at $gated_pin, [lindex $line 6] um from it, [lindex $line 7] um from [lindex $line 4], [lindex $line 8] um added, S on [$select getName] at [um $select_far] um[expr {$far ? ", through [$buffer getName]" : ""}]"
}
close $macro_table

# CLOCK GATES
set gate_table [open $folder/eco_gates.tsv w]
puts $gate_table "pin\tgates\told_net\tpolarity\tnew_net\tdistance_um\tpassage"
set moved_gates 0
foreach move $moves {
  lassign $move iterm polarity single
  set old [$iterm getNet]
  set point [pin_point $iterm]
  lassign [branch $point $polarity] net far
  set gates [expr {$single ? 1 : [gates_below [output_net [$iterm getInst]]]}]
  incr moved_gates $gates
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $gate_table [join [list $name $gates [$old getName] $polarity [$net getName] [um $far] [crosses $point [lindex [near $point $net] 1]]] \t]
  connect $iterm $net
}
close $gate_table

foreach object $protected {
  $object setDoNotTouch 1
}

# CHECK OF THE NEW NETWORKS
# Every gate's SCE must now lie on a true scan_en net, and test_mode must
# reach no gate and keep every other load.
set scan_nets [trace scan_en]
set on_scan 0
foreach net [dict keys $scan_nets] {
  foreach iterm [$net getITerms] {
    if {[is_gate_enable $iterm]} {
      if {![dict get $scan_nets $net]} {
        error "ECO: [[$iterm getInst] getName]/SCE is on inverted scan_en net [$net getName]"
      }
      incr on_scan
    }
  }
}
set test_nets [trace test_mode]
set still 0
set kept_after 0
foreach net [dict keys $test_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate_enable $iterm]} {
      incr still
    } elseif {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr kept_after
    }
  }
}
if {$on_scan != $total_gates || $still != 0 || $kept_after != [llength $kept]} {
  error "ECO: after the edits $on_scan gates are on scan_en, $still on test_mode, and test_mode keeps $kept_after of [llength $kept] other pins"
}

# An unrouted database is enough for estimates before routing.
if {[info exists ::env(BLFF_ECO_UNROUTED)] && $::env(BLFF_ECO_UNROUTED)} {
  write_db $::env(BLFF_ECO_DB)
  puts "ECO: written unrouted, [llength $changes] pin changes"
  exit
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The database keeps the overflow markers of the base layout's route, which are
# dropped so that only this route's own count.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "ECO: global route left [$markers getMarkerCount] overflowing edges, see $folder/congestion.rpt"
}
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $folder/droute_drc.rpt
set antennas [check_antennas -report_file $folder/antennas.rpt]
if {$antennas > 0} {
  error "ECO: $antennas nets break the antenna rules"
}
if {[file exists $folder/droute_drc.rpt] && [file size $folder/droute_drc.rpt] > 0} {
  error "ECO: the router left violations, see $folder/droute_drc.rpt"
}

# RECORD
set list [open $folder/eco_changes.tsv w]
puts $list "instance\tpin\told_net\tnew_net"
foreach change $changes {
  puts $list [join $change \t]
}
close $list
set list [open $folder/eco_connections.tsv w]
puts $list "instance\tmaster\tpin\tnet"
foreach connection $connections {
  puts $list [join $connection \t]
}
close $list
set list [open $folder/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "ECO: $moved_gates gates moved to scan_en by [llength $moves] pin moves, [dict size $used] memory enables gated"
puts "ECO: [llength $changes] pin changes, [dict size $touched] nets rerouted, [llength [lsort -unique [lmap entry $connections {lindex $entry 0}]]] spare and tie cells used"
write_db $::env(BLFF_ECO_DB)
