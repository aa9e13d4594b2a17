# ANTENNA DATA OF THE ABSTRACT
# Every signal pin gets its gate and diffusion areas from the final database:
# an input the gate area of every cell and SRAM pin on its net up to the
# first driver, an output the diffusion area of its driver and of any antenna
# diode on its net. Values that the abstract writer gives must agree with
# these. The writer puts each area on the highest layer of the port's net,
# but a gate can join the pin on a lower one, so the gate area is also given
# on the pin's own layer, from where a checker that reads the layer then
# counts the chip's wires. Diffusion protects the chip's wires only once the
# highest layer joins it, so it stays there.
read_db $::env(BLFF_DB)
set lef_file $::env(BLFF_HANDOFF)/blff.lef
set block [ord::get_db_block]
set tolerance 0.0005

proc largest_area {entries} {
  set largest 0.0
  foreach entry $entries {
    set largest [expr {max($largest, [lindex $entry 0])}]
  }
  return $largest
}

# DATABASE AREAS
set faults {}
set areas {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend faults "$name has no routed net"
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set where "[[[$iterm getInst] getMaster] getName]/[$mterm getName]"
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      if {![$mterm hasDefaultAntennaModel] || [largest_area [[$mterm getDefaultAntennaModel] getGateArea]] <= 0} {
        lappend faults "$name reaches $where, which has no gate area"
        continue
      }
      set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
    }
    set diff [expr {$diff + [largest_area [$mterm getDiffArea]]}]
  }

  set pin_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      set pin_level [[$box getTechLayer] getRoutingLevel]
    }
  }
  set top_level 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  set top_layer [[[ord::get_db] getTech] findRoutingLayer $top_level]

  if {[$bterm getIoType] eq "INPUT" && $gate <= 0} {
    lappend faults "input $name reaches no gate"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diff <= 0} {
    lappend faults "output $name has no driver diffusion"
  }
  dict set areas $name [dict create direction [$bterm getIoType] gate $gate diff $diff \
    pin_layer $pin_layer pin_level $pin_level top_layer [$top_layer getName] top_level $top_level]
}

# ABSTRACT
set file [open $lef_file]
set lines [split [string trimright [read $file] \n] \n]
close $file

set tech [[ord::get_db] getTech]
set output {}
set pin ""
set given {}
set checked 0
set added_gate 0
set added_diff 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set given {}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\M} $line -> keyword]} {
    if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;\s*$} $line -> kind value layer]} {
      error "Antenna: cannot read the line of $pin: $line"
    }
    set kind [string tolower $kind]
    if {![dict exists $areas $pin]} {
      error "Antenna: the abstract gives $pin antenna data, but it is no signal port of the database"
    }
    # A gate area on a layer below the net's highest counts only the gates
    # that have joined the pin by that layer, so it may be smaller.
    set expected [dict get $areas $pin $kind]
    set partial [expr {$kind eq "gate" && $layer ne "" && $layer ne [dict get $areas $pin top_layer]}]
    if {$partial ? ($value <= 0 || $value > $expected + $tolerance) : abs($value - $expected) > $tolerance} {
      lappend faults [format "%s: the abstract gives %s area %.4f%s, the database %.4f" $pin $kind $value \
        [expr {$layer eq "" ? "" : " on $layer"}] $expected]
    }
    if {$layer ne ""} {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level < [dict get $areas $pin pin_level] || $level > [dict get $areas $pin top_level]} {
        lappend faults "$pin: $kind area on $layer, outside the layers of its net"
      }
    }
    dict set given $kind $layer 1
    incr checked
  } elseif {$pin ne "" && [regexp {^(\s*)PORT\s*$} $line] && [dict exists $areas $pin] && ![dict exists $given port]} {
    dict set given port 1
    set pin_area [dict get $areas $pin]
    set pin_layer [dict get $pin_area pin_layer]
    if {[dict get $pin_area gate] > 0 && ![dict exists $given gate $pin_layer] && ![dict exists $given gate ""]} {
      lappend output [format "    ANTENNAGATEAREA %.6f LAYER %s ;" [dict get $pin_area gate] $pin_layer]
      incr added_gate
    }
    if {[dict get $pin_area diff] > 0 && ![dict exists $given diff]} {
      lappend output [format "    ANTENNADIFFAREA %.6f LAYER %s ;" [dict get $pin_area diff] [dict get $pin_area top_layer]]
      incr added_diff
    }
  }
  lappend output $line
}

foreach text $faults {
  puts "Antenna: $text"
}
if {[llength $faults]} {
  puts "Antenna: [llength $faults] faults, the abstract is left as written"
  exit 1
}

set file [open $lef_file.new w]
puts $file [join $output \n]
close $file
file rename -force $lef_file.new $lef_file

set inputs [llength [lsearch -all [lmap {name area} $areas {dict get $area direction}] INPUT]]
puts "Antenna: [dict size $areas] signal pins ($inputs inputs), $checked values of the writer agree with the database"
puts "Antenna: added $added_gate gate areas on the pin layer and $added_diff diffusion areas"
