# FLOORPLAN AND SCAN CHECK
# Holds the placed database and the flow's settings to the floorplan and scan
# targets, and exits with 1 on any miss.
read_db $::env(BLFF_DB)
set ::env(BLFF_FLOW) flow
source flow/scan_rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# FLOW SETTINGS
set settings {}
set file [open flow/config.mk]
foreach line [split [read $file] \n] {
  if {[regexp {^export (\w+) \??= (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach {name target} {BLFF_UTILIZATION 0.53 BLFF_ASPECT_RATIO 2.0 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $target} {
    fault "setting $name is not $target"
  }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[dict get $settings MIN_ROUTING_LAYER] ni $signal_layers} {
  fault "signals may start on [dict get $settings MIN_ROUTING_LAYER]"
}
set file [open flow/routing_layers.tcl]
set text [read $file]
close $file
if {![regexp {set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)} $text -> low high clock_low clock_high]} {
  fault "the routing layers are not set"
} else {
  foreach layer [list $low $high $clock_low $clock_high] {
    if {$layer ni $signal_layers} {
      fault "signals or clocks are routed up to $layer"
    }
  }
}
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# OUTLINE AND UTILIZATION
# The starting utilization of 53 % grows only by the cells that placement adds.
# The outline is frozen in config.mk, and the database has it.
foreach {name box} [list CORE_AREA $core DIE_AREA $die] {
  if {![dict exists $settings $name]} {
    fault "$name is not frozen in config.mk"
    continue
  }
  set drawn [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set frozen [format "%.2f %.2f %.2f %.2f" {*}[dict get $settings $name]]
  if {$drawn ne $frozen} {
    fault "$name is $drawn in the database, $frozen in config.mk"
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.01} {
  fault [format "core aspect ratio %.3f, not 2" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 0.525 || $utilization > [dict get $settings PLACE_DENSITY]} {
  fault [format "utilization %.3f, outside 0.53 to the placement density" $utilization]
}
puts [format "Floorplan: core %.2f x %.2f um, utilization %.3f" [um [$core dx]] [um [$core dy]] $utilization]

# MACROS
set kernels {}
set history ""
set lookahead ""
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {^(.*)\.u_kernel\.} $name -> lane] && [regexp {(\d+)\D*$} $lane -> index]} {
    dict set kernels $index $inst
  } elseif {[string match *u_history* $name]} {
    set history $inst
  } elseif {[string match *u_lookahead* $name]} {
    set lookahead $inst
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[lsort -integer [dict keys $kernels]] ne {0 1 2 3 4 5} || $history eq "" || $lookahead eq ""} {
  fault "macros: kernels [dict keys $kernels], history '$history', lookahead '$lookahead'"
} else {
  # Lanes 0 to 2 stand west and 3 to 5 east: top kernel pins down, middle
  # kernel pins up, bottom kernel pins down against the middle one's back.
  dict for {lane inst} $kernels {
    set orientation [lindex {R0 MX R0} [expr {$lane % 3}]]
    if {[$inst getOrient] ne $orientation} {
      fault "[$inst getName] is [$inst getOrient], not $orientation"
    }
    set west [expr {[[$inst getBBox] xMax] < $middle}]
    if {$west != ($lane < 3)} {
      fault "[$inst getName] stands in the wrong column"
    }
  }
  # The back-to-back kernels stand one row height apart (flow/macros.tcl):
  # the kit's SRAM draws NWell and Metal2 at its top edge.
  set row_height [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight]
  foreach {upper lower} {1 2 4 5} {
    set gap [expr {[[[dict get $kernels $upper] getBBox] yMin] - [[[dict get $kernels $lower] getBBox] yMax]}]
    if {$gap != $row_height} {
      fault "kernels $upper and $lower stand [um $gap] um apart, not one row height ([um $row_height] um)"
    }
  }
  foreach {inst orientation} [list $history MX $lookahead MX] {
    if {[$inst getOrient] ne $orientation} {
      fault "[$inst getName] is [$inst getOrient], not $orientation"
    }
  }
  if {[[$history getBBox] yMin] != [$core yMin]} {
    fault "the history does not lie in the south band"
  }
}
foreach inst $macros {
  if {![$inst isFixed]} {
    fault "[$inst getName] is not fixed"
  }
}

# KEEP-OUTS
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
proc overlaps {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepouts]} {
    fault "row [$row getName] reaches into a macro halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $keepouts]} {
    incr intruders
  }
}
if {$intruders} {
  fault "$intruders cells stand in macro halos"
}

# PINS
set sides {
  pt_in_* west pt_out_* east res_in_* east cor_out_* east tl_* north
  clk_* south rst_* south scan_* south test_mode south
}
set heights {}
set places {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          fault "supply pin $name on $layer"
        }
        continue
      }
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fault "pin $name on $layer"
      }
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      set wanted ""
      foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$side ne $wanted} {
        fault "pin $name on the $side edge, not $wanted"
      }
      dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set places $name [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# BIT ORDER
# Every bus runs in bit order along its edge: upwards on the west and east
# edges, eastwards on the north and south edges.
set buses {}
dict for {name place} $places {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit {*}$place]
  }
}
dict for {bus bits} $buses {
  set last ""
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit index side x y
    set position [expr {$side in {west east} ? $y : $x}]
    if {$last ne "" && $position <= $last} {
      fault "bit order: $bus\[$index\] does not follow bit [expr {$index - 1}] along the $side edge"
    }
    set last $position
  }
}
for {set bit 0} {$bit <= 256} {incr bit} {
  set suffix [expr {$bit < 256 ? "_data\[$bit\]" : "_valid"}]
  if {![dict exists $heights pt_in$suffix] || ![dict exists $heights pt_out$suffix] ||
      [dict get $heights pt_in$suffix] != [dict get $heights pt_out$suffix]} {
    fault "pass-through pins pt_in$suffix and pt_out$suffix are not level"
  }
}

# POWER GRID LAYERS
# No signal is routed yet; the grid must leave TopMetal2 to the chip.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fault "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# SCAN CHAINS
# Eight chains from scan_in to scan_out through the SCD pins, with buffers and
# inverters allowed between stages: chain 0 on clk_tl, the others on clk_core, every
# scan flip-flop but the spares on one of them, none ending on a synchronizer's
# first stage, and each scan_out gated by test_mode.
proc next_stages {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          lappend found $iterm
        } elseif {[string match sg13g2_and2_* $master]} {
          lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverter pairs.
proc reaches_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return [expr {!$inverted}]
    }
    set stages [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} continue
      $iterm getInst
    }]
    if {[llength $stages] != 1} {
      return 0
    }
    set stage [lindex $stages 0]
    if {[string match sg13g2_inv_* [[$stage getMaster] getName]]} {
      set inverted [expr {!$inverted}]
      set net [[$stage findITerm Y] getNet]
    } else {
      set net [[$stage findITerm X] getNet]
    }
  }
  return 0
}

# Whether a port drives a net, through buffers and inverter pairs. Repair
# puts inverter pairs on test_mode's tree.
proc driven_by_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return [expr {!$inverted}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set stage [$driver getInst]
    switch -glob -- [[$stage getMaster] getName] {
      sg13g2_buf_* {}
      sg13g2_inv_* { set inverted [expr {!$inverted}] }
      default { return 0 }
    }
    set net [[$stage findITerm A] getNet]
  }
  return 0
}
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {1} {
    set stages [lmap iterm [next_stages $net] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set iterm
    }]
    if {[llength $stages] != 1} {
      break
    }
    set flop [[lindex $stages 0] getInst]
    if {[dict exists $chained $flop]} {
      fault "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  # The chain's last flop can also feed functional AND gates, so the gate is
  # the one whose output reaches the chain's scan_out.
  set gate ""
  foreach iterm [next_stages $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_and2_* [[$inst getMaster] getName]] &&
        [reaches_port [[$inst findITerm X] getNet] "scan_out\[$chain\]"]} {
      set gate $inst
    }
  }
  if {$gate eq "" || ![driven_by_port [[$gate findITerm B] getNet] test_mode]} {
    fault "chain $chain does not reach scan_out\[$chain\] through an AND gate with test_mode"
  }
  if {![llength $flops]} {
    fault "chain $chain is empty"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {scan_clock [[$flop findITerm CLK] getNet]}]]
  set wanted [expr {$chain ? "clk_core" : "clk_tl"}]
  if {$clocks ne $wanted} {
    fault "chain $chain runs on $clocks, not $wanted"
  }
  if {[first_stage [lindex $flops end]]} {
    fault "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  puts "Floorplan: scan chain $chain, [llength $flops] flip-flops on $clocks"
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  if {[spare_cell $inst]} {
    if {[dict exists $chained $inst]} {
      fault "spare [$inst getName] is on scan chain [dict get $chained $inst]"
    }
    continue
  }
  incr flops
  if {![string match sg13g2_sdf* $master]} {
    fault "[$inst getName] is $master, which has no scan input"
  } elseif {![dict exists $chained $inst]} {
    fault "[$inst getName] is on no scan chain"
  }
}
if {$flops != [dict size $chained]} {
  fault "[dict size $chained] of $flops flip-flops are on the chains"
}

# SPARE CELLS
# Every spare cell is fixed, and each of its inputs is driven by a tie cell.
set spares 0
set tied 0
foreach inst [$block getInsts] {
  if {![spare_cell $inst]} continue
  incr spares
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      fault "spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied"
    } else {
      incr tied
    }
  }
}
if {!$spares} {
  fault "no spare cells"
}
puts "Floorplan: $spares spare and tie cells, $tied inputs tied"

foreach text $faults {
  puts "Floorplan: $text"
}
if {[llength $faults]} {
  puts "Floorplan: [llength $faults] faults"
  exit 1
}
puts "Floorplan: every check passed"
