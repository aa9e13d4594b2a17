# SLICE SITES
# slice_sites returns {instance x y orientation} in database units for every
# register that has a scripted site. Each lane's datapath runs away from its
# kernel's pin edge: the operand registers in the first row, right under the
# A_DOUT pin that feeds them, the charge beside them in the next row, then the
# product, accumulator and rounding registers two or one rows each, I under
# the kernel half that holds I and Q under the other. A register spans the
# half of the kernel in bit order, 17 bits to a row. The pass-through
# flip-flops stand one to a row at the west (stage 1) and east (stage 2) core
# edges, in the row of their pins.
namespace eval slice {
  variable stage_rows {operand 0 charge 1 product 8 accumulator 18 rounded 27}
  variable bits_per_row 17
}

proc slice::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The row that holds point (x, y), or the nearest one on the given side.
proc slice::row_at {x y {side below}} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    if {$side eq "below" && [$box yMax] > $y} continue
    if {$side eq "above" && [$box yMin] < $y} continue
    if {$side eq "in" && ($y < [$box yMin] || $y >= [$box yMax])} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "Slices: no row at [um $x] [um $y] ($side)"
  }
  return [lindex $best 1]
}

# The row that lies count rows further from the kernel than row.
proc slice::row_step {row count direction x} {
  set box [$row getBBox]
  set height [$box dy]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $direction * $count * $height}]
  return [row_at $x $y in]
}

# The site nearest x in the row of row, in whichever piece of it holds x.
proc slice::site {row x width} {
  set box [$row getBBox]
  set row [row_at $x [expr {([$box yMin] + [$box yMax]) / 2}] in]
  set box [$row getBBox]
  set pitch [$row getSpacing]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
  set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
  return [list $x [$box yMin] [$row getOrient]]
}

# Register bits of one name below a hierarchy prefix: a dict of bit to
# instance. A single-bit register counts as bit 0.
proc slice::bits {insts prefix name} {
  set found {}
  foreach inst $insts {
    set full [$inst getName]
    if {[string first "$prefix." $full] != 0} continue
    set rest [string range $full [string length "$prefix."] end]
    if {[regexp [format {(^|\.)%s\\?\[(\d+)\\?\](\$|$)} $name] $rest -> - bit]} {
      dict set found $bit $inst
    } elseif {[regexp [format {(^|\.)%s(\$|$)} $name] $rest]} {
      dict set found 0 $inst
    }
  }
  return $found
}

# The A_DOUT bit of the kernel that reaches a register, within a few cells.
proc slice::source_pin {inst macro} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getInst] eq $macro && [regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
          return $bit
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc slice::pin_x {macro bit} {
  set mterm [[$macro getMaster] findMTerm "A_DOUT\[$bit\]"]
  set box [$mterm getBBox]
  set transform [odb::dbTransform]
  $transform setOrient [$macro getOrient]
  $transform setOffset [$macro getOrigin]
  $transform apply $box
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc slice::lane_sites {insts macro prefix} {
  variable stage_rows
  variable bits_per_row
  set sites {}
  set box [$macro getBBox]
  set width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$macro getOrient] eq "MX"} {
    set direction 1
    set first [row_at $middle [$box yMax] above]
  } else {
    set direction -1
    set first [row_at $middle [$box yMin] below]
  }

  # Operand registers under their read data pins; the half that feeds the I
  # operand decides where the I datapath runs.
  set i_x {}
  foreach part {i q} {
    dict for {bit inst} [bits $insts $prefix operand_tap_$part] {
      set pin [source_pin $inst $macro]
      if {$pin eq ""} {
        set pin [expr {$part eq "i" ? $bit + 16 : $bit}]
      }
      set x [pin_x $macro $pin]
      if {$part eq "i"} {
        lappend i_x $x
      }
      lappend sites [list $inst {*}[site $first [expr {$x - $width / 2}] $width]]
    }
  }
  set i_low [expr {[llength $i_x] && [tcl::mathop::+ {*}$i_x] / [llength $i_x] < $middle}]

  set charge [bits $insts $prefix operand_charge]
  set row [row_step $first [dict get $stage_rows charge] $direction $middle]
  set start [expr {$middle - [dict size $charge] * $width / 2}]
  dict for {bit inst} $charge {
    lappend sites [list $inst {*}[site $row [expr {$start + $bit * $width}] $width]]
  }

  # Bit slices: each half of the kernel holds one datapath.
  set half [expr {[$box dx] / 2}]
  set pitch [expr {$half / $bits_per_row}]
  foreach part {i q} {
    set low [expr {($part eq "i") == $i_low}]
    set left [expr {$low ? [$box xMin] : $middle}]
    foreach {name stage} {product product accumulator accumulator rounded rounded} {
      dict for {bit inst} [bits $insts $prefix ${name}_$part] {
        set row [row_step $first [expr {[dict get $stage_rows $stage] + $bit / $bits_per_row}] $direction $middle]
        set x [expr {$left + ($bit % $bits_per_row) * $pitch}]
        lappend sites [list $inst {*}[site $row $x $width]]
      }
    }
  }
  return $sites
}

proc slice::pass_sites {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
  set sites {}
  foreach {stage pins x} [list 1 pt_in [$core xMin] 2 pt_out [expr {[$core xMax] - $width}]] {
    set data [bits $insts u_passthru stage${stage}_data]
    dict for {bit inst} [bits $insts u_passthru stage${stage}_valid] {
      dict set data 256 $inst
    }
    dict for {bit inst} $data {
      set pin [expr {$bit < 256 ? "${pins}_data\[$bit\]" : "${pins}_valid"}]
      set bterm [$block findBTerm $pin]
      set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set row [row_at $x $y in]
      lappend sites [list $inst {*}[site $row $x $width]]
    }
  }
  return $sites
}

# PASS-THROUGH REPEATERS
# Each pass-through bit runs about 2,180 um from its stage-1 flop to its
# stage-2 flop. Two inverters repeat it at the spine's edges, in the bit's own
# row: the west one just beyond the halo of the west kernels, the east one
# just short of that of the east kernels. A row over a kernel has no site
# nearer, and the three pieces stay under 800 um. In the south band, where
# the history's halo covers the spine's edge, the repeater moves outward to
# the nearest row.
namespace eval slice {
  variable repeater_gap 2.0
}

# The spine's edges are where the rows beside the kernels start again, one
# halo from the kernels.
proc slice::spine_edges {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set kernels [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_kernel* [$inst getName]]} continue
    $inst getBBox
  }]
  set west [tcl::mathfunc::max {*}[lmap box $kernels {expr {[$box xMax] < $middle ? [$box xMax] : [$core xMin]}}]]
  set east [tcl::mathfunc::min {*}[lmap box $kernels {expr {[$box xMin] > $middle ? [$box xMin] : [$core xMax]}}]]
  set west_rows {}
  set east_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMin] < $middle} {
      lappend west_rows [$box xMin]
    }
    if {[$box xMax] <= $east && [$box xMax] > $middle} {
      lappend east_rows [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$west_rows] [tcl::mathfunc::max {*}$east_rows]]
}

# Sites of the repeaters of one bit, {x y orientation} west then east, in the
# row of the bit's stage-1 flop.
proc slice::repeater_sites {stage1 master} {
  variable repeater_gap
  set block [ord::get_db_block]
  set width [$master getWidth]
  lassign [spine_edges] west east
  set gap [expr {round($repeater_gap * [$block getDbUnitsPerMicron])}]
  set box [$stage1 getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sites {}
  foreach x [list [expr {$west + $gap}] [expr {$east - $gap - $width}]] outward {-1 1} {
    set box [[row_piece $x $y $width $outward] getBBox]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    lappend sites [site [row_at $x $y in] $x $width]
  }
  return $sites
}

# The row piece at height y that holds x, or where a macro's halo covers x
# (the history's, in the south band), the nearest piece outward from it.
proc slice::row_piece {x y width outward} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
    set distance [expr {$outward < 0 ? $x - [$box xMax] : [$box xMin] - $x}]
    if {$distance > 0 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "Slices: no row for a repeater at [um $x] [um $y]"
  }
  return [lindex $best 1]
}

# Placed repeaters with the sites that their bit gives them now.
proc slice::repeater_placements {} {
  set block [ord::get_db_block]
  set placements {}
  foreach inst [$block getInsts] {
    if {![regexp {^passthru_repeater_west_(\d+)$} [$inst getName] -> bit]} continue
    set east [$block findInst "passthru_repeater_east_$bit"]
    set stage1 [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    lassign [repeater_sites $stage1 [$inst getMaster]] west_site east_site
    lappend placements [list $inst {*}$west_site] [list $east {*}$east_site]
  }
  return $placements
}

proc slice_sites {} {
  set block [ord::get_db_block]
  set insts [lmap inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set inst
  }]
  set sites {}
  foreach macro [$block getInsts] {
    if {[regexp {^(.*)\.u_kernel\.} [$macro getName] -> prefix] && [[$macro getMaster] isBlock]} {
      lappend sites {*}[slice::lane_sites $insts $macro $prefix]
    }
  }
  lappend sites {*}[slice::pass_sites $insts]
  lappend sites {*}[slice::repeater_placements]
  return $sites
}
