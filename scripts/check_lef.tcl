# LEF ABSTRACT CHECK
# Holds the hand-off abstract to the final database and exits with 1 on any
# miss. A line that the reader does not know is a miss too.
read_db $::env(BLFF_DB)
set lef_file $::env(BLFF_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc dbu {text line_number} {
  if {![string is double -strict $text]} {
    error "LEF: line $line_number gives $text where a length in um belongs"
  }
  set value [expr {$text * $::dbu}]
  if {abs($value - round($value)) > 1e-6} {
    error "LEF: line $line_number gives $text um, off the database grid"
  }
  return [expr {round($value)}]
}

proc box_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return [format "%s (%.3f %.3f %.3f %.3f)" $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($::dbu)}}]]
}

# READ THE ABSTRACT
set file [open $lef_file]
set lines [split [read $file] \n]
close $file

set context top
set macro ""
set size {}
set pins {}
set shapes {}
set gate_areas {}
set diff_areas {}
set obstructions {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set unread 0
  switch $context {
    top {
      if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .*;$} $line]} {
      } elseif {$line eq "UNITS"} {
        set context units
      } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
        set context macro
      } elseif {$line eq "END LIBRARY"} {
        set context end
      } else {
        set unread 1
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS (\d+) ;$} $line]} {
      } elseif {$line eq "END UNITS"} {
        set context top
      } else {
        set unread 1
      }
    }
    macro {
      if {[regexp {^CLASS (\S+) ;$} $line -> class]} {
        if {$class ne "BLOCK"} {
          fault "the macro is of class $class, not BLOCK"
        }
      } elseif {[regexp {^FOREIGN \S+ (\S+) (\S+) ;$} $line -> x y] || [regexp {^ORIGIN (\S+) (\S+) ;$} $line -> x y]} {
        if {[dbu $x $line_number] != [$die xMin] || [dbu $y $line_number] != [$die yMin]} {
          fault "line $line_number puts the origin at $x $y, the die starts at [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]"
        }
      } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
        set size [list [dbu $width $line_number] [dbu $height $line_number]]
      } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
        if {[dict exists $pins $pin]} {
          fault "pin $pin is given twice"
        }
        dict set pins $pin [dict create direction "" use ""]
        set context pin
      } elseif {$line eq "OBS"} {
        set context obstruction
      } elseif {$line eq "END $macro"} {
        set context top
      } else {
        set unread 1
      }
    }
    pin {
      if {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
        dict set pins $pin direction $direction
      } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
        dict set pins $pin use $use
      } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA (\S+)(?: LAYER (\S+))? ;$} $line -> kind value layer]} {
        if {![string is double -strict $value]} {
          set unread 1
        } else {
          dict lappend [string tolower $kind]_areas $pin [list $value $layer]
        }
      } elseif {[regexp {^ANTENNA\w+ \S+( LAYER \S+)? ;$} $line] || $line eq "ANTENNAMODEL OXIDE1 ;"} {
      } elseif {$line eq "PORT"} {
        set context port
        set layer ""
      } elseif {$line eq "END $pin"} {
        set context macro
      } else {
        set unread 1
      }
    }
    port {
      if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
        dict lappend shapes $pin [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {dbu $value $line_number}]]
      } elseif {$line eq "END"} {
        set context pin
      } else {
        set unread 1
      }
    }
    obstruction {
      if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
        dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] {dbu $value $line_number}]
      } elseif {$line eq "END"} {
        set context macro
      } else {
        set unread 1
      }
    }
    end {
      set unread 1
    }
  }
  if {$unread} {
    error "LEF: line $line_number cannot be read: $line"
  }
}
if {$context ne "end"} {
  error "LEF: the file ends inside $context"
}

# OUTLINE
if {$macro ne [$block getName]} {
  fault "the macro is $macro, the block [$block getName]"
}
if {$size ne [list [$die dx] [$die dy]]} {
  fault "the size is [lmap value $size {expr {$value / double($dbu)}}] um, the die [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"
}

# PINS
set supply_uses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fault "port $name is missing"
    continue
  }
  set pin [dict get $pins $name]
  dict unset pins $name
  if {[dict get $pin direction] ne [$bterm getIoType]} {
    fault "$name is [dict get $pin direction], the database [$bterm getIoType]"
  }
  if {[dict get $pin use] ne [$bterm getSigType]} {
    fault "$name is used as [dict get $pin use], the database [$bterm getSigType]"
  }
  set db_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend db_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_shapes [expr {[dict exists $shapes $name] ? [lsort [dict get $shapes $name]] : {}}]
  set db_shapes [lsort $db_shapes]
  if {$lef_shapes ne $db_shapes} {
    set extra {}
    foreach shape $lef_shapes {
      if {$shape ni $db_shapes} {
        lappend extra [box_text $shape]
      }
    }
    set missing {}
    foreach shape $db_shapes {
      if {$shape ni $lef_shapes} {
        lappend missing [box_text $shape]
      }
    }
    fault "$name has [join $extra {, }] where the database has [join $missing {, }]"
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    dict lappend supply_uses [$bterm getSigType] $name
    foreach shape $lef_shapes {
      if {[lindex $shape 0] ne "TopMetal1"} {
        fault "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
    continue
  }

  # Antenna data
  set pin_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  set gate_on_pin 0
  foreach entry [expr {[dict exists $gate_areas $name] ? [dict get $gate_areas $name] : {}}] {
    lassign $entry value layer
    if {$value > 0 && ($layer eq "" || $layer in $pin_layers)} {
      set gate_on_pin 1
    }
  }
  set diff 0.0
  foreach entry [expr {[dict exists $diff_areas $name] ? [dict get $diff_areas $name] : {}}] {
    set diff [expr {max($diff, [lindex $entry 0])}]
  }
  if {[$bterm getIoType] eq "INPUT" && !$gate_on_pin} {
    fault "input $name has no gate area on its pin layer"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diff <= 0} {
    fault "output $name has no diffusion area"
  }
}
dict for {name pin} $pins {
  fault "pin $name is no port of the database"
}
foreach use {POWER GROUND} {
  if {![dict exists $supply_uses $use]} {
    fault "no supply pin is used as $use"
  }
}

# OBSTRUCTIONS
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set whole_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
dict for {layer boxes} $obstructions {
  if {$layer ni $blocked} {
    fault "the abstract blocks $layer"
  }
}
foreach layer $blocked {
  if {![dict exists $obstructions $layer] || $whole_die ni [dict get $obstructions $layer]} {
    fault "$layer is not blocked over the whole die"
  }
}

foreach text $faults {
  puts "LEF: $text"
}
if {[llength $faults]} {
  puts "LEF: [llength $faults] faults in $lef_file"
  exit 1
}
set shape_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    incr shape_count [llength [$bpin getBoxes]]
  }
}
puts "LEF: [llength [$block getBTerms]] pins with $shape_count shapes, the outline and [llength $blocked] blocked layers agree with the database"
