# FANOUT TREES
# Scan enable and the reset nets each reach thousands of pins
# spread over the whole die. Left to repair, such a net becomes a chain of
# buffers several nanoseconds deep, so each net with more sinks than a leaf
# takes gets a balanced tree here instead: sinks are split by place into
# groups of at most eight, each group gets a buffer at its centre, and the
# buffers are grouped the same way until the driver's own group remains. The
# trees are kept as they are through timing-driven placement, whose repair
# would string them into chains again, and freed for repair after it.
namespace eval fanout {
  variable leaf_size 8
  variable least_sinks 64
}

proc fanout::centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Splits {object x y} items by median cuts along the longer side.
proc fanout::groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]]
}

proc fanout::place_of {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the tree of net bottom up. Each level's buffer comes from masters
# (the last one serves every higher level), and the leaves are made within
# each class of sinks that sink_class gives, so that a class never shares a
# leaf with another.
proc fanout::buffer_tree {net masters prefix {sink_class ""}} {
  variable leaf_size
  set block [ord::get_db_block]
  set name [$net getName]
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set class [expr {$sink_class eq "" ? "all" : [$sink_class $iterm]}]
    dict lappend classes $class [list $iterm {*}[place_of $iterm]]
  }
  set level 0
  set buffers {}
  set groups {}
  dict for {class items} $classes {
    lappend groups {*}[groups $items $leaf_size]
  }
  while {[llength $groups] > 1 || [llength [lindex $groups 0]] > $leaf_size} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master "${prefix}_${level}_[llength $buffers]_[$net getId]"]
      lappend buffers $buffer
      set output [odb::dbNet_create $block "[$buffer getName]_net"]
      lassign [centre $group] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set groups [groups $next $leaf_size]
    incr level
  }
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
  }
  puts "Fanout: $name gets [llength $buffers] buffers in $level levels"
}

# Nets with many sinks, most of them scan enable or reset pins.
proc fanout::control_nets {} {
  variable least_sinks
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    set controls 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      if {[[$iterm getMTerm] getName] in {SCE RESET_B}} {
        incr controls
      }
    }
    if {$sinks > $least_sinks && 2 * $controls > $sinks} {
      lappend nets $net
    }
  }
  return $nets
}

# CORE RESET TREE
# The core reset leaves the synchronizer through the test mux and clears
# every core register, and it reaches the SRAM pins through the clears of the
# registers that drive them. Its tree is sized by level and stays as built
# through every repair, which would otherwise string it into chains several
# nanoseconds deep. Those registers get leaves of their own, next to the
# macro pins they drive.
proc fanout::core_reset_net {} {
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} continue
    set source [[[$driver getInst] findITerm A0] getNet]
    if {$source ne "NULL" && [$source getName] eq "u_core_reset.stage3"} {
      return $net
    }
  }
  error "Fanout: no core reset net behind u_core_reset.stage3"
}

proc fanout::drives_macro {iterm} {
  set output [[$iterm getInst] findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return register
  }
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
      return macro
    }
  }
  return register
}

set core_reset [fanout::core_reset_net]
set core_reset_masters [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {[ord::get_db] findMaster $name}]
fanout::buffer_tree $core_reset $core_reset_masters reset_tree fanout::drives_macro

set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [fanout::control_nets] {
  if {$net eq $core_reset} continue
  fanout::buffer_tree $net [list $fanout_master] fanout
}
