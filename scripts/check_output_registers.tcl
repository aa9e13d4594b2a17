# OUTPUT REGISTER DISTANCE
# The register behind every functional output must stand within BLFF_LIMIT um
# of the output's pin, measured in a straight line from the pin's centre to
# the register's centre; the longest distance along x plus y is printed too.
# The trace back from the pin passes buffers and
# inverters only, so a gate or a missing register on the way fails the check.
read_db $::env(BLFF_DB)

set limit $::env(BLFF_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns {cor_out_* pt_out_* tl_out_*}

proc register_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

set ports 0
set worst 0.0
set worst_port ""
set worst_manhattan 0.0
set misses 0
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set functional 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set functional 1
    }
  }
  if {!$functional} continue
  incr ports

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set register [register_of [$bterm getNet]]
  if {$register eq ""} {
    puts "Output registers: $name is not driven by a register through buffers alone"
    incr misses
    continue
  }
  set box [$register getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
  set manhattan [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
  set worst_manhattan [expr {max($worst_manhattan, $manhattan)}]
  lappend rows [list $name [$register getName] $distance $manhattan]
  if {$distance > $worst} {
    set worst $distance
    set worst_port $name
  }
  if {$distance > $limit} {
    incr misses
    puts [format "Output registers: %s stands %.1f um from %s" [$register getName] $distance $name]
  }
}

if {[info exists ::env(BLFF_TABLE)]} {
  set file [open $::env(BLFF_TABLE) w]
  puts $file "port\tregister\tdistance_um\tx_plus_y_um"
  foreach row [lsort -index 2 -real -decreasing $rows] {
    puts $file [format "%s\t%s\t%.1f\t%.1f" {*}$row]
  }
  close $file
}

if {$ports != 488} {
  puts "Output registers: found $ports functional outputs, expected 488"
  exit 1
}
puts [format "Output registers: %d outputs, worst %.1f um (%s), %d beyond %.1f um; worst along x plus y %.1f um" \
  $ports $worst $worst_port $misses $limit $worst_manhattan]
if {$misses} {
  exit 1
}
