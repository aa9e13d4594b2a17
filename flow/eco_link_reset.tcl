read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(BLFF_THREADS)
set folder $::env(BLFF_ECO_DIR)
file mkdir $folder

# QUERIES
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

proc driver_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# THE LINK RESET NET
# The port's input buffer drives the link-reset input of the AND that joins
# both reset pins, and nothing else.
set port_net [[$block findBTerm rst_tl_n] getNet]
if {[llength [$port_net getITerms]] != 1} {
  error "ECO: rst_tl_n has [llength [$port_net getITerms]] loads, not its input buffer alone"
}
set input_buffer [[lindex [$port_net getITerms] 0] getInst]
set link_net [pin_net $input_buffer X]
set and_gate ""
foreach iterm [$link_net getITerms] {
  if {![$iterm isOutputSignal] && [master [$iterm getInst]] eq "sg13g2_and2_1"} {
    set and_gate [$iterm getInst]
  }
}
if {$and_gate eq "" || [llength [$link_net getITerms]] != 2} {
  error "ECO: [$link_net getName] does not drive the reset AND alone"
}
set core_net [[$block findBTerm rst_core_n] getNet]
set core_buffer [[lindex [$core_net getITerms] 0] getInst]
set other_input [expr {[[$and_gate findITerm A] getNet] eq $link_net ? "B" : "A"}]
if {[pin_net $and_gate $other_input] ne [pin_net $core_buffer X]} {
  error "ECO: [$and_gate getName]/$other_input is not on rst_core_n's input net"
}
set joined_net [pin_net $and_gate X]
puts "ECO: rst_tl_n reaches [$and_gate getName] through [$input_buffer getName] on [$link_net getName], which joins it with rst_core_n on [$joined_net getName]"

# SYNCHRONIZERS
# Each link side's synchronizer takes both flops' clears from the joined net,
# stage1 samples a tie-high and stage2 samples stage1.
set sides {u_link_in u_link_out}
set stages {}
foreach side $sides {
  set first [$block findInst "$side.u_tl_reset_sync.stage1\$_DFF_PN0_"]
  set second [$block findInst "$side.u_tl_reset_sync.stage2\$_DFF_PN0_"]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "ECO: $side has no link-side reset synchronizer"
  }
  set clear [pin_net $first RESET_B]
  if {[pin_net $second RESET_B] ne $clear} {
    error "ECO: the stages of $side clear from different nets"
  }
  set source $clear
  while {$source ne $joined_net} {
    set stage [driver_cell $source]
    if {![string match sg13g2_buf_* [master $stage]]} {
      error "ECO: [$clear getName] of $side is not a buffered copy of [$joined_net getName]"
    }
    set source [pin_net $stage A]
  }
  if {[master [driver_cell [pin_net $first D]]] ne "sg13g2_tiehi"} {
    error "ECO: $side stage1/D is not tied high"
  }
  if {[pin_net $second D] ne [pin_net $first Q]} {
    error "ECO: $side stage2/D is not on stage1/Q"
  }
  dict set stages $side [list $first $second $clear]
}

# SPARES
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set spares $group $kind $inst
  }
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  return [string match sg13g2_tie* [master [driver_cell $net]]]
}

proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    }
  }
  return 1
}

set taken {}
proc nearest {kind point} {
  set best ""
  foreach group [lsort [dict keys $::spares]] {
    if {![dict exists $::spares $group $kind]} continue
    set inst [dict get $::spares $group $kind]
    if {[dict exists $::taken [$inst getName]] || ![free $inst]} continue
    set box [$inst getBBox]
    set far [distance $point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $kind"
  }
  dict set ::taken [$best getName] 1
  return $best
}

# EDITS
set touched {}
set changes {}
set connections {}
set protected {}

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
    lappend ::connections [list [$inst getName] [master $inst] [[$iterm getMTerm] getName] [$net getName]]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc record_tie {iterm} {
  set tie [$iterm getNet]
  set cell [driver_cell $tie]
  dict set ::touched [$tie getName] $tie
  lappend ::connections [list [$cell getName] [master $cell] L_LO [$tie getName]]
  lappend ::connections [list [[$iterm getInst] getName] [master [$iterm getInst]] [[$iterm getMTerm] getName] [$tie getName]]
}

source [file dirname [info script]]/groute_layers.tcl
global_route -start_incremental

# LINK RESET TREE
# The clears of both synchronizers now take rst_tl_n alone, which reaches
# only the AND at the south edge, so a branch of it goes north. The input
# buffer is a one-drive cell, and the branch runs some 1.2 mm to four clear
# pins, so two spare buffers repeat it: one beside the AND and one beside
# the input side's synchronizer.
set south [nearest buf [pin_point [$and_gate findITerm $other_input]]]
lassign [dict get $stages u_link_in] first
set north [nearest buf [pin_point [$first findITerm RESET_B]]]
foreach buffer [list $south $north] {
  if {![tied [$buffer findITerm A]]} {
    error "ECO: [$buffer getName]/A is not tied"
  }
}
set branch [new_net eco_rst_tl_n_south]
set clears [new_net eco_rst_tl_n]
connect [$south findITerm A] $link_net
connect [$south findITerm X] $branch
connect [$north findITerm A] $branch
connect [$north findITerm X] $clears
puts "ECO: rst_tl_n branches at [$south getName], [um [distance [pin_point [$south findITerm A]] [pin_point [$input_buffer findITerm X]]]] um from [$input_buffer getName], and is repeated at [$north getName], [um [distance [pin_point [$south findITerm X]] [pin_point [$north findITerm A]]]] um on"

# SYNCHRONIZER EDITS
# stage1 samples the joined reset, stage2 samples stage1 AND the joined
# reset through a spare mux (A0 on its tie-low, S on stage1, A1 on the joined
# net), and both clear from rst_tl_n alone.
set table [open $folder/eco_synchronizers.tsv w]
puts $table "side\tstage\tpin\told_net\tnew_net\tspare\tdistance_um"
foreach side $sides {
  lassign [dict get $stages $side] first second clear
  set sampled [pin_net $first Q]
  set mux [nearest mux2 [pin_point [$second findITerm D]]]
  set muxed [new_net "eco_${side}_tl_reset_sync_stage2_d"]
  connect [$mux findITerm S] $sampled
  connect [$mux findITerm A1] $clear
  connect [$mux findITerm X] $muxed
  record_tie [$mux findITerm A0]
  set old_d [[$first findITerm D] getNet]
  connect [$first findITerm D] $clear
  connect [$second findITerm D] $muxed
  connect [$first findITerm RESET_B] $clears
  connect [$second findITerm RESET_B] $clears
  set far [um [distance [pin_point [$mux findITerm X]] [pin_point [$second findITerm D]]]]
  puts $table [join [list $side stage1 D [$old_d getName] [$clear getName] - -] \t]
  puts $table [join [list $side stage2 D [$sampled getName] [$muxed getName] [$mux getName] $far] \t]
  puts $table [join [list $side stage1 RESET_B [$clear getName] [$clears getName] [$north getName] [um [distance [pin_point [$north findITerm X]] [pin_point [$first findITerm RESET_B]]]]] \t]
  puts $table [join [list $side stage2 RESET_B [$clear getName] [$clears getName] [$north getName] [um [distance [pin_point [$north findITerm X]] [pin_point [$second findITerm RESET_B]]]]] \t]
  puts "ECO: $side stage2/D from [$mux getName], $far um away"
}
close $table

foreach object $protected {
  $object setDoNotTouch 1
}

# CHECK OF THE NEW NETWORK
foreach side $sides {
  lassign [dict get $stages $side] first second clear
  foreach stage [list $first $second] {
    if {[pin_net $stage RESET_B] ne $clears} {
      error "ECO: [$stage getName]/RESET_B is not on [$clears getName]"
    }
  }
  if {[pin_net $first D] ne $clear || [master [driver_cell [pin_net $second D]]] ne "sg13g2_mux2_1"} {
    error "ECO: $side stage D pins are not as meant"
  }
}

# ROUTING
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
puts "ECO: [llength $changes] pin changes, [dict size $touched] nets rerouted, [llength [lsort -unique [lmap entry $connections {lindex $entry 0}]]] spare and tie cells used"
write_db $::env(BLFF_ECO_DB)
