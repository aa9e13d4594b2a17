set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(BLFF_MODE)
set sdc [expr {[info exists ::env(BLFF_SDC)] ? $::env(BLFF_SDC) : "constraints/blff_$mode.sdc"}]
set proofs [expr {[info exists ::env(BLFF_PROOFS)] ? $::env(BLFF_PROOFS) : "scripts/exception_proofs.tcl"}]
set functional_modes {func}
set functional_clocks {clk_core clk_tl}
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc words {text} {
  return [regsub -all {\s+} [string trim $text] " "]
}

# LISTED REASONS AND PROOFS
# An entry is keyed by the SDC line as written. paths holds {startpoint
# endpoint} patterns of the covered paths that its proof is about, held
# {port pin value} a constant on a port that must reach that pin of each
# covered register, and pins the pins that a constant may hold.
set listed {}
proc exception {text args} {
  set entry [dict merge {modes {} reason {} proof {} paths {} pins {} held {}} $args]
  foreach key [dict keys $entry] {
    if {$key ni {modes reason proof paths pins held}} {
      error "unknown key $key in the listed reason for $text"
    }
  }
  if {[llength [split [dict get $entry reason]]] < 3} {
    error "no reason listed for $text"
  }
  dict set entry reason [words [dict get $entry reason]]
  dict set entry proof [words [dict get $entry proof]]
  dict lappend ::listed [words $text] $entry
}
source $proofs

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(BLFF_DB)

# EXCEPTIONS AS READ
# Path exceptions are recorded and held back, so that the paths which they
# cover can still be found; constants take effect at once. Each call is keyed
# by its line as written in the SDC, where the listed reasons find it. Clocks
# stay ideal, since no count depends on latency.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing set_sense
                    set_clock_sense set_data_check set_max_time_borrow set_min_pulse_width}
set calls {}

proc site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [string map [list [pwd]/ ""] [dict get $frame file]]
      return [list $file:[dict get $frame line] [words [dict get $frame cmd]]]
    }
  }
  error "no SDC line found for an exception"
}

proc record {command held args} {
  lassign [site] place text
  lappend ::calls [dict create command $command site $place text $text arguments $args]
  if {!$held} {
    real_$command {*}$args
  }
}

foreach command $path_commands {
  rename $command real_$command
  interp alias {} $command {} record $command 1
}
foreach command $other_commands {
  if {[info commands $command] eq ""} continue
  rename $command real_$command
  interp alias {} $command {} record $command 0
}

source $::env(BLFF_PERIOD_SDC)
source $sdc

foreach command [concat $path_commands $other_commands] {
  if {[info commands real_$command] eq ""} continue
  rename $command {}
  rename real_$command $command
}

# FILTERS
# Each path exception becomes the from, through and to lists that find its
# paths. An option that is not understood here stops the count.
proc filters {call} {
  set command [dict get $call command]
  set arguments [dict get $call arguments]
  set filter {}
  set groups {}
  set values 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-(from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through)$} {
        lappend filter $word [lindex $arguments [incr at]]
      }
      {^-(setup|hold|ignore_clock_latency|start|end|asynchronous)$} {}
      {^-(comment|name)$} {
        incr at
      }
      {^-group$} {
        lappend groups [lindex $arguments [incr at]]
      }
      {^-} {
        error "cannot read option $word of [dict get $call text] ([dict get $call site])"
      }
      default {
        if {$command eq "set_false_path" || ![string is double -strict $word] || [incr values] > 1} {
          error "cannot read $word in [dict get $call text] ([dict get $call site])"
        }
      }
    }
  }
  if {$command ne "set_clock_groups"} {
    if {![llength $filter]} {
      error "[dict get $call text] ([dict get $call site]) names no from, through or to"
    }
    return [list $filter]
  }
  if {[llength $groups] < 2} {
    error "[dict get $call text] ([dict get $call site]) names fewer than two groups"
  }
  set pairs {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend pairs [list -from $one -to $other]
      }
    }
  }
  return $pairs
}

set parsed {}
foreach call $calls {
  set command [dict get $call command]
  if {$command in $path_commands} {
    dict set call filters [filters $call]
  } elseif {$command ne "set_case_analysis" || [llength [dict get $call arguments]] != 2} {
    error "cannot count [dict get $call text] ([dict get $call site])"
  }
  lappend parsed $call
}
set calls $parsed

proc ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 10000000 {*}$args]
}

proc end_pins {found} {
  set pins {}
  foreach end $found {
    dict set pins [get_full_name [$end pin]] 1
  }
  return $pins
}

proc listed_entry {call} {
  set key [dict get $call text]
  if {[dict exists $::listed $key]} {
    foreach entry [dict get $::listed $key] {
      if {![llength [dict get $entry modes]] || $::mode in [dict get $entry modes]} {
        return $entry
      }
    }
  }
  return {}
}

set rows {}
foreach call $calls {
  set entry [listed_entry $call]
  if {![llength $entry]} {
    fault "[dict get $call command] at [dict get $call site] has no listed reason in $mode: [dict get $call text]"
    set entry {reason {} proof {} paths {} pins {} held {}}
  }
  dict set rows [dict get $call site] [dict create mode $mode site [dict get $call site] \
    command [dict get $call command] text [dict get $call text] endpoints 0 \
    inside 0 port 0 between 0 output 0 other 0 unproved 0 \
    reason [dict get $entry reason] proof [dict get $entry proof]]
}

# DELAY BOUNDS
# A set_max_delay or set_min_delay cuts no path, and it times some that had no
# clock, so the bounds are applied before anything is counted.
foreach call $calls {
  if {[dict get $call command] in {set_max_delay set_min_delay}} {
    [dict get $call command] {*}[dict get $call arguments]
  }
}
set timed_before [dict size [end_pins [ends max]]]
set early_before [dict size [end_pins [ends min]]]

# CONSTANTS
# Each constant is lifted in turn to find the endpoints of the paths through
# its pins, timed or not.
set held_pins {}
foreach call $calls {
  if {[dict get $call command] ne "set_case_analysis"} continue
  lassign [dict get $call arguments] value objects
  set entry [listed_entry $call]
  foreach object $objects {
    set name [get_full_name $object]
    set named 0
    foreach pattern [expr {[llength $entry] ? [dict get $entry pins] : {}}] {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {[llength $entry] && !$named} {
      fault "set_case_analysis at [dict get $call site] holds $name, which its listed reason does not name"
    }
  }
  unset_case_analysis $objects
  set reached [end_pins [ends max -through $objects -unconstrained]]
  set_case_analysis $value $objects
  foreach object $objects {
    dict set held_pins [get_full_name $object] [list $value $reached]
  }
  dict set rows [dict get $call site] endpoints [dict size $reached]
}

# PATHS THAT EACH EXCEPTION COVERS
# An endpoint counts once for each exception with a matching path to it, late
# or early, whatever side the exception names. Every path to a covered
# endpoint is then read, up to the limit, so that each startpoint is seen and
# not only the worst. A path that starts at a register or an input port and
# ends at a register, both on clk_core or clk_tl, must lie inside the listed
# proof of its exception in the functional mode.
proc classify {end} {
  set launch [$end startpoint_clock]
  set capture [$end target_clk]
  set launch [expr {$launch eq "NULL" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "NULL" ? "" : [get_name $capture]}]
  if {$launch ni $::functional_clocks || $capture ni $::functional_clocks} {
    return other
  }
  if {[[$end pin] is_top_level_port]} {
    return output
  }
  if {[[get_property $end startpoint] is_top_level_port]} {
    return port
  }
  if {$launch eq $capture} {
    return inside
  }
  return between
}

# A listed proof names the paths that it covers by their startpoint and
# endpoint, and may rest on a port held by a constant that reaches a named
# pin of the same instance.
proc proved {entry start end} {
  set inside 0
  foreach pair [dict get $entry paths] {
    lassign $pair from to
    if {[string match $from $start] && [string match $to $end]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach {port pin value} [dict get $entry held] {
    if {![dict exists $::held_pins $port]} {
      return 0
    }
    lassign [dict get $::held_pins $port] held reached
    set sibling [regsub {/[^/]+$} $end /$pin]
    if {$held ne $value || ![dict exists $reached $sibling]} {
      return 0
    }
  }
  return 1
}

set path_limit 200
set covered_paths {}
set excepted {}
foreach call $calls {
  set command [dict get $call command]
  if {$command ni $path_commands} continue
  set site [dict get $call site]
  set entry [listed_entry $call]

  set pins {}
  foreach filter [dict get $call filters] {
    set pins [dict merge $pins [end_pins [ends min_max {*}$filter]]]
  }
  dict set rows $site endpoints [dict size $pins]
  set excepted [dict merge $excepted $pins]
  if {![dict size $pins]} {
    fault "$command at $site covers no endpoint in $mode"
  }

  set classes {}
  set unproved {}
  foreach filter [dict get $call filters] {
    set count {}
    foreach end [ends min_max {*}$filter -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
      set end_name [get_full_name [$end pin]]
      set start_name [get_full_name [get_property $end startpoint]]
      dict incr count [$end min_max],$end_name
      if {[dict get $count [$end min_max],$end_name] == $path_limit} {
        fault "$command at $site has $path_limit paths or more to $end_name, too many to classify"
      }
      set class [classify $end]
      dict set classes $class $end_name 1
      set proof [expr {[llength $entry] && [proved $entry $start_name $end_name]}]
      if {$class ni {other output} && !$proof} {
        dict set unproved $end_name "$start_name to $end_name ($class)"
      }
      dict set covered_paths [list $site [$end min_max] $start_name $end_name] [list $class $proof]
    }
  }
  foreach class {inside port between output other} {
    dict set rows $site $class [expr {[dict exists $classes $class] ? [dict size [dict get $classes $class]] : 0}]
  }
  dict set rows $site unproved [dict size $unproved]
  if {[dict size $unproved] && $mode in $functional_modes} {
    fault "$command at $site covers [dict size $unproved] endpoints of functional paths with no proof, such as [lindex [dict values $unproved] 0]"
  }
}

# ENDPOINTS AFTER THE PATH EXCEPTIONS
foreach call $calls {
  if {[dict get $call command] in {set_false_path set_multicycle_path set_clock_groups}} {
    [dict get $call command] {*}[dict get $call arguments]
  }
}
set timed_after [dict size [end_pins [ends max]]]
set early_after [dict size [end_pins [ends min]]]

# LISTED BUT UNUSED
set used {}
foreach call $calls {
  dict set used [dict get $call text] 1
}
dict for {text entries} $listed {
  foreach entry $entries {
    if {$mode in [dict get $entry modes] && ![dict exists $used $text]} {
      fault "a reason is listed for $text in $mode, which the constraints no longer hold"
    }
  }
}

# REPORT
set columns {mode site command endpoints inside port between output other unproved}
set covered 0
puts [format "%-6s %-34s %-18s %9s %7s %6s %8s %7s %6s %9s" {*}$columns]
dict for {site row} $rows {
  if {[dict get $row command] in $path_commands} {
    incr covered [dict get $row endpoints]
  }
  puts [format "%-6s %-34s %-18s %9d %7d %6d %8d %7d %6d %9d" {*}[lmap key $columns {dict get $row $key}]]
}
puts "Mode $mode: [llength $calls] exceptions; path exceptions cover $covered endpoints, [dict size $excepted] of them distinct; $timed_before endpoints timed late before them and $timed_after after, $early_before timed early before them and $early_after after"

if {[info exists ::env(BLFF_TABLE)]} {
  set file [open $::env(BLFF_TABLE) w]
  puts $file [join [concat $columns text reason proof] \t]
  dict for {site row} $rows {
    puts $file [join [lmap key [concat $columns text reason proof] {dict get $row $key}] \t]
  }
  puts $file [join [list total $mode covered $covered distinct [dict size $excepted] timed $timed_after] \t]
  close $file
}

if {[info exists ::env(BLFF_PATHS)]} {
  set file [open $::env(BLFF_PATHS) w]
  dict for {key value} $covered_paths {
    puts $file [join [concat $key $value] \t]
  }
  close $file
}

if {[llength $faults]} {
  puts "Exception check in $mode: [llength $faults] faults"
  exit 1
}
puts "Exception check in $mode: passed"
