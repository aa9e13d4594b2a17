set mode $::env(BLFF_MODE)
set corner $::env(BLFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $::env(BLFF_DB)
if {![file readable $::env(BLFF_SPEF)]} { error "no parasitics at $::env(BLFF_SPEF)" }
read_spef $::env(BLFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_$mode.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# PLANTED FAULT
# The fault target slows the core reset's first net by this much.
if {[info exists ::env(BLFF_RESET_DELAY)]} {
  set source [get_pins {u_core_reset.stage3$_DFF_P_/Q}]
  foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction==input"] {
    set_assigned_delay -net -from $source -to $load $::env(BLFF_RESET_DELAY)
  }
  puts "planted: $::env(BLFF_RESET_DELAY) ns on the core reset's first net"
}

# LISTED OTHERS
# Endpoints that no rule of the specification covers, each with the fix that
# it waits for. Any other endpoint in that class fails the check.
set listed {}
set channel [open $::env(BLFF_RESET_OTHERS)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\t(.+)$} $line -> name reason]} {
    error "$::env(BLFF_RESET_OTHERS) line $number: expected an endpoint and a reason, got '$line'"
  }
  dict set listed $name $reason
}
close $channel

# RESET SOURCES
# Walks back from a pin through buffers, inverters and muxes whose select is
# held constant by the mode, to the pin that drives the net, and returns that
# pin with the number of inversions on the way.
proc reset_source {object} {
  set inversions 0
  while 1 {
    set net [get_nets -of_objects $object]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {[llength $driver] != 1} { error "[get_full_name $object]: no single driver" }
      return [list [get_full_name $driver] $inversions]
    }
    if {[llength $driver] != 1} { error "[get_full_name $object]: [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[get_property $master is_buffer]} {
      set object $inputs
    } elseif {[get_property $master is_inverter]} {
      set object $inputs
      incr inversions
    } elseif {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
      set select [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/S]]
      if {$select ni {0 1}} { return [list [get_full_name $driver] $inversions] }
      set object [get_pins [get_full_name $cell]/A$select]
    } else {
      return [list [get_full_name $driver] $inversions]
    }
  }
}

proc clear_pin {cell} {
  foreach name {RESET_B SET_B} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

proc cell_of {name} {
  return [get_cells -of_objects [get_pins $name]]
}

# A register that drives a port or a macro pin through buffers only.
proc driving_register {object} {
  lassign [reset_source $object] driver inversions
  if {[get_ports -quiet $driver] ne ""} { return "" }
  set cell [cell_of $driver]
  if {[clear_pin $cell] eq ""} { return "" }
  return $cell
}

# FAILING ENDPOINTS
# A session that finds no path through a clear has not timed the arcs.
set clears [get_pins -of_objects [all_registers] -filter "lib_pin_name==RESET_B || lib_pin_name==SET_B"]
if {[llength [find_timing_paths -path_delay max -through $clears]] == 0} { error "no path through a clear is timed" }
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
set core_period [get_property [get_clocks clk_core] period]
set link_period [get_property [get_clocks clk_tl] period]

set failing {}
foreach path $paths {
  dict set failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# LAUNCH OF EACH PATH
# The late event leaves the last clear on the path. Its source is the
# synchronizer output that the start register's tree hangs from, or the start
# register's own output where that register is a synchronizer stage.
set synchronizers {
  {u_core_reset.stage3*/Q}
  {u_link_in.u_tl_reset_sync.stage2*/Q} {u_link_in.u_core_reset_sync.stage3*/Q}
  {u_link_out.u_tl_reset_sync.stage2*/Q} {u_link_out.u_core_reset_sync.stage3*/Q}
}

proc launch {path} {
  global synchronizers
  set clear ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} { set clear $pin }
  }
  if {$clear eq ""} { return {} }
  set start [get_full_name [get_cells -of_objects $clear]]/Q
  set source [lindex [reset_source $clear] 0]
  foreach pattern $synchronizers {
    if {[string match $pattern $start]} { set source $start }
  }
  set known 0
  foreach pattern $synchronizers {
    if {[string match $pattern $source]} { set known 1 }
  }
  if {!$known} { error "reset tree of [get_full_name $clear] hangs from $source, which is no reset synchronizer" }
  return [list $source $start]
}

# Entry is asynchronous where the source flop is itself cleared.
proc asynchronous {source} {
  if {[get_ports -quiet $source] ne ""} { return 1 }
  set clear [clear_pin [cell_of $source]]
  return [expr {$clear ne "" && [sta::pin_sim_logic_value $clear] ne "1"}]
}

# CLEAR AGAINST CAPTURE
# Synchronous entry: the register's own clear must land before the edge that
# follows the one asserting the reset. Clock early, clear late.
proc capture_margin {cell} {
  global core_period
  set clock [get_pins [get_full_name $cell]/CLK]
  set clear [clear_pin $cell]
  return [expr {$core_period + [get_property $clock arrival_min_rise] - [get_property $clear arrival_max_fall]}]
}

# Asynchronous entry: no clock edge is safe, so the register's own clear must
# land before the earliest event that the tree's source causes at its D pin.
# Both are measured from the source on paths that it launches itself.
proc event_margin {cell source} {
  set from [cell_of $source]
  set clear [clear_pin $cell]
  set late [lindex [find_timing_paths -path_delay max -from $from -fall_through $clear -unconstrained] 0]
  set early [lindex [find_timing_paths -path_delay min -from $from -to [get_pins [get_full_name $cell]/D]] 0]
  if {$late eq "" || $early eq ""} { return "" }
  foreach name {late early} {
    set path [set $name]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $source} { set start [get_property $point arrival] }
      if {$name eq "late" && [get_full_name [get_property $point pin]] eq [get_full_name $clear]} { set at [get_property $point arrival] }
    }
    if {$name eq "early"} { set at [get_property $path arrival] }
    set $name [expr {$at - $start}]
  }
  return [expr {$early - $late}]
}

# QUALIFYING VALIDS
# From the port tables of the interface specification.
proc qualifier {port} {
  if {[regexp {^cor_out_data\[(\d+)\]$} $port -> bit]} { return "cor_out_valid\[[expr {$bit / 32}]\]" }
  if {[string match {pt_out_data\[*\]} $port]} { return pt_out_valid }
  if {[string match {tl_out_data\[*\]} $port]} { return tl_out_valid }
  return ""
}

# REGISTERS FREE AFTER RESET
set free_registers {
  {u_link_*.u_fifo.g_word*} "FIFO storage, read only through a select that the synchronized write pointer qualifies, and the flush leaves the FIFO empty (Interface specification, Timing link)"
  {u_link_out.tl_out_data*} "output word, read by the host only while tl_out_valid is high, which is low in either reset (Interface specification, Link reset)"
  {u_link_out.u_output_clock_gate.*} "clock gate of the output word alone, which is free while tl_out_valid is low (Interface specification, Link reset)"
}

# REGISTERS OF THE LINK HANDSHAKE
# These must fall within one clk_tl cycle of the reset pin, so an edge that
# captures the flush's first event is harmless if the register's own clear
# still lands within that cycle.
proc handshake_register {cell} {
  foreach port {tl_out_valid tl_in_ready} {
    if {[driving_register [get_ports $port]] eq $cell} { return $port }
  }
  return ""
}

# REGISTERS BEHIND A CLOCK GATE
# A gate's enable may change late at reset entry, which is harmless when every
# register that it clocks is held cleared by the same reset at that edge.
# Returns their count and the smallest margin of their clears before F + 3.
proc gated_registers_in_reset {gate source} {
  set count 0
  set margin ""
  set registers {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]
  while {[llength $nets] > 0} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend registers $cell
      }
    }
    set nets $next
  }
  foreach register $registers {
    set clear [clear_pin $register]
    if {$clear eq "" || [sta::pin_sim_logic_value $clear] eq "1"} { return {0 0} }
    lassign [reset_source $clear] own inversions
    if {$own ni [list $source] || $inversions % 2} { return {0 0} }
    set register_margin [capture_margin $register]
    if {$margin eq "" || $register_margin < $margin} { set margin $register_margin }
    incr count
  }
  return [list $count [expr {$margin eq "" ? 0 : $margin}]]
}

# CLASSES
set rows {}
set count {}
set unlisted {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  set slack [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set class others
  set rule ""
  lassign [launch $path] source start_output

  if {$source eq ""} {
    set rule "no clear on the path"
  } elseif {[get_property $endpoint is_port]} {
    set valid [qualifier $name]
    if {$name in {tl_out_valid tl_in_ready}} {
      set delay [expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
      if {[asynchronous $source] && $delay <= $link_period} {
        set class link_handshake
        set rule [format "falls %.3f ns after the pin, within one clk_tl cycle (Interface specification, Core reset)" $delay]
      } else {
        set rule [format "falls %.3f ns after the pin" $delay]
      }
    } elseif {$valid eq ""} {
      set rule "valid late at F + 3, where it must be low (Interface specification, Core reset)"
    } else {
      set register [driving_register [get_ports $valid]]
      set valid_source [expr {$register eq "" ? "" : [lindex [reset_source [clear_pin $register]] 0]}]
      set valid_slack [expr {[dict exists $failing $valid] ? [dict get $failing $valid] : [get_property [get_ports $valid] slack_max]}]
      if {$valid_source eq "" || $valid_source ni [list $source $start_output]} {
        set rule "$valid is not cleared by the same reset"
      } elseif {[asynchronous $source]} {
        set rule "cleared asynchronously with $valid, so a host edge can see $valid high and the word partly cleared"
      } elseif {$valid_slack < 0} {
        set rule [format "%s is cleared but %.3f ns late at F + 3" $valid $valid_slack]
      } else {
        set class valid_low
        set rule [format "%s low from F + 2 with %+.3f ns (Interface specification, Core reset)" $valid $valid_slack]
      }
    }
  } elseif {[get_property [get_cells -of_objects $endpoint] is_memory]} {
    regexp {/([AB])_[A-Z]+(\[\d+\])?$} $name -> side
    set enable [regsub {/[^/]+$} $name /${side}_MEN]
    set register [driving_register [get_pins $enable]]
    set enable_slack [expr {[dict exists $failing $enable] ? [dict get $failing $enable] : [get_property [get_pins $enable] slack_max]}]
    if {[string match *_MEN $name]} {
      set rule "memory enable late"
    } elseif {$register eq "" || [lindex [reset_source [clear_pin $register]] 0] ni [list $source $start_output]} {
      set rule "${side}_MEN is not cleared by the same reset"
    } elseif {$enable_slack < 0} {
      set rule [format "%s_MEN late by %.3f ns" $side [expr {-$enable_slack}]]
    } else {
      set class macro_enable
      set rule [format "window applies only while %s_MEN is high, which is low in reset with %+.3f ns (macro Liberty, run reset-1)" $side $enable_slack]
    }
  } else {
    set cell [get_cells -of_objects $endpoint]
    set clear [clear_pin $cell]
    if {$clear eq "" || [sta::pin_sim_logic_value $clear] eq "1"} {
      set rule "no reset"
      foreach {pattern reason} $free_registers {
        if {[string match $pattern [get_full_name $cell]]} {
          set class no_reset_free
          set rule $reason
        }
      }
      if {$class eq "others" && [string match sg13g2_slgcp_* [get_property $cell ref_name]]} {
        lassign [gated_registers_in_reset $cell $source] gated gated_margin
        if {$gated > 0 && $gated_margin >= 0} {
          set class same_reset
          set rule [format "clock gate of %d registers that the same reset holds cleared, the latest %.3f ns before edge F + 3 (Interface specification, Core reset)" $gated $gated_margin]
        } elseif {$gated > 0} {
          set rule [format "clock gate whose registers are cleared %.3f ns after edge F + 3" [expr {-$gated_margin}]]
        }
      }
    } elseif {[string match {*_sync.stage1*} [get_full_name $cell]]} {
      set class synchronizer
      set rule "first stage of a synchronizer, whose input is asynchronous to its clock by design and whose crossing sign-off's crossings check holds"
    } else {
      lassign [reset_source $clear] own inversions
      if {$inversions % 2} {
        set rule "clear inverted from $own"
      } elseif {[string match {u_link_*.u_core_reset_sync.stage3*} $own] && [string match {u_core_reset.stage3*} $source]} {
        set margin [capture_margin $cell]
        if {$margin >= 0} {
          set class sibling_reset
          set rule [format "own synchronizer of rst_core_n enters within one edge of F + 2, own clear %.3f ns before its next edge, and a word in flight may be lost (Interface specification, Link reset)" $margin]
        } else {
          set rule [format "own clear %.3f ns after the edge that follows its launch" [expr {-$margin}]]
        }
      } elseif {[string match {u_core_reset.stage3*} $own] && [string match {u_link_*.u_core_reset_sync.stage3*} $source]} {
        set margin [capture_margin $cell]
        if {$margin >= 0} {
          set class sibling_reset
          set rule [format "the link's synchronizer of rst_core_n enters within one edge of F + 2, own clear %.3f ns before its next edge (Interface specification, Core reset)" $margin]
        } else {
          set rule [format "own clear %.3f ns after the edge that follows its launch" [expr {-$margin}]]
        }
      } elseif {$own ni [list $source $start_output]} {
        set rule "cleared by $own, not by $source"
      } elseif {[asynchronous $source] && [handshake_register $cell] ne ""} {
        set port [handshake_register $cell]
        set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_core_n] -fall_through $clear -unconstrained] 0]
        set delay [expr {$path eq "" ? "" : [get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
        if {$delay ne "" && $delay <= $link_period} {
          set class link_handshake
          set rule [format "drives %s, own clear %.3f ns after the pin, within one clk_tl cycle (Interface specification, Core reset)" $port $delay]
        } else {
          set rule "drives $port, own clear not within one clk_tl cycle of the pin"
        }
      } elseif {[asynchronous $source]} {
        set margin [event_margin $cell $own]
        if {$margin ne "" && $margin >= 0} {
          set class same_reset
          set rule [format "own clear %.3f ns before the first event at D, asynchronous entry (Interface specification, Link reset)" $margin]
        } else {
          set rule "own clear not before the first event at D"
        }
      } else {
        set margin [capture_margin $cell]
        if {$margin >= 0} {
          set class same_reset
          set rule [format "own clear %.3f ns before edge F + 3 (Interface specification, Core reset)" $margin]
        } else {
          set rule [format "own clear %.3f ns after edge F + 3" [expr {-$margin}]]
        }
      }
    }
  }

  if {$class eq "others"} {
    if {[dict exists $listed $name]} {
      set rule "$rule; listed: [dict get $listed $name]"
    } else {
      lappend unlisted $name
    }
  }
  dict incr count $class
  lappend rows [list $name [format %.3f $slack] $startpoint $class $rule]
}

# REPORT
set report [open $::env(BLFF_REPORT) w]
puts $report "endpoint\tslack\tstartpoint\tclass\trule"
foreach row [lsort -index 1 -real $rows] {
  puts $report [join $row \t]
}
close $report

set summary [open [file rootname $::env(BLFF_REPORT)]_count.tsv w]
puts $summary "class\tendpoints"
foreach class {same_reset sibling_reset no_reset_free synchronizer valid_low link_handshake macro_enable others} {
  set number [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
  puts $summary "$class\t$number"
  puts [format "%s %s: %-15s %5d" $mode $corner $class $number]
}
close $summary
puts [format "%s %s: %d endpoints miss setup with the clear arcs timed, %d in others not listed" \
        $mode $corner [llength $paths] [llength $unlisted]]
foreach name [dict keys $listed] {
  if {![dict exists $failing $name]} { puts "listed but not failing: $name" }
}
foreach name $unlisted { puts "unlisted: $name" }
if {[llength $unlisted]} { error "[llength $unlisted] endpoints fall in no class of the specification" }
