# PASS-THROUGH ROUTES
# Follows each pass-through bit from its stage-1 to its stage-2 flip-flop,
# through any buffers, and reads its global route guides (BLFF_GUIDES). Over
# a kernel only Metal5 is open, so a bit whose row crosses a kernel either
# takes Metal5 there or detours round it. The report gives, for each kind,
# the number of bits, the largest distance of a guide from the bit's own row
# and the guide length against the straight distance.
read_db $::env(BLFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GUIDES BY NET
set guides {}
set file [open $::env(BLFF_GUIDES)]
set net ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" } continue
  if {$line eq ")"} {
    set net ""
  } elseif {$net eq ""} {
    set net $line
  } else {
    dict lappend guides $net $line
  }
}
close $file

# Kernel outlines less one gcell on each side, so that guides that only touch
# an edge do not count as crossing.
set inset [expr {round(7.2 * $dbu)}]
set kernels [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_kernel* [$inst getName]]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
}]

# The nets from a flip-flop's Q to the D pin of the next flip-flop.
proc path_nets {flop} {
  set nets {}
  set net [[$flop findITerm Q] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return $nets
}

set kinds {}
foreach inst [$block getInsts] {
  if {![regexp {^u_passthru\.stage1_(data\\?\[\d+\\?\]|valid)} [$inst getName]]} continue
  set box [$inst getBBox]
  set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_x [expr {[$box xMin]}]
  set faces_kernel 0
  foreach kernel $kernels {
    lassign $kernel kx0 ky0 kx1 ky1
    if {$row_y > $ky0 && $row_y < $ky1} {
      set faces_kernel 1
    }
  }
  set over_kernel {}
  set detour 0
  set length 0
  set far_x $row_x
  foreach net [path_nets $inst] {
    if {![dict exists $guides [$net getName]]} continue
    foreach guide [dict get $guides [$net getName]] {
      lassign $guide x0 y0 x1 y1 layer
      set far_x [expr {max($far_x, $x1)}]
      set detour [expr {max($detour, abs(($y0 + $y1) / 2 - $row_y))}]
      if {$layer in {Metal3 Metal5}} {
        set length [expr {$length + $x1 - $x0}]
      }
      foreach kernel $kernels {
        lassign $kernel kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
          lappend over_kernel $layer
        }
      }
    }
  }
  set over_kernel [lsort -unique $over_kernel]
  if {!$faces_kernel} {
    set kind "row clear of the kernels"
  } elseif {$over_kernel eq "Metal5"} {
    set kind "row over a kernel, crossed on Metal5"
  } elseif {$over_kernel eq ""} {
    set kind "row over a kernel, detoured round it"
  } else {
    set kind "row over a kernel, crossed on $over_kernel"
  }
  dict lappend kinds $kind [list [expr {$detour / double($dbu)}] [expr {$length / double($far_x - $row_x)}]]
}

dict for {kind bits} $kinds {
  set detours [lmap bit $bits {lindex $bit 0}]
  set ratios [lmap bit $bits {lindex $bit 1}]
  set strays 0
  foreach detour $detours {
    if {$detour > 10.0} {
      incr strays
    }
  }
  puts [format "Pass-through: %-40s %3d bits, %3d leave the row by over 10 um (at most %.1f um), horizontal guides %.2f to %.2f of the span" \
    $kind [llength $bits] $strays [tcl::mathfunc::max {*}$detours] [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
}
