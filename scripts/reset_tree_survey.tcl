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
read_sdc constraints/blff_func.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc centre {name} {
  global block micron
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# TREE OF THE CORE RESET
# Each clear is followed back through buffers, inverters and the test mux to
# the pin that drives its tree. The buffers on the way give the depth.
set root [get_pins {u_core_reset.stage3*/Q}]
if {[llength $root] != 1} { error "core reset synchronizer not found" }
set root [get_full_name $root]

proc tree_walk {pin} {
  set depth 0
  set buffers {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return [list "" $depth $buffers] }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend buffers [get_full_name $cell]
      incr depth
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    } elseif {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
      set pin [get_pins [get_full_name $cell]/A[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/S]]]
    } else {
      return [list [get_full_name $driver] $depth $buffers]
    }
  }
}

proc unit {name} {
  if {[regexp {^(u_passthru)\.(stage[12])} $name -> top stage]} { return $top.$stage }
  if {[regexp {^(spare_[a-z]+)} $name -> spare]} { return spare }
  return [lindex [split $name .] 0]
}

set sinks {}
set tree_cells {}
foreach clear [get_pins -of_objects [all_registers] -filter "lib_pin_name==RESET_B"] {
  lassign [tree_walk $clear] source depth buffers
  if {$source ne $root} continue
  set cell [get_full_name [get_cells -of_objects $clear]]
  lassign [centre $cell] x y
  foreach buffer $buffers { dict set tree_cells $buffer 1 }
  dict lappend sinks [unit $cell] [list $x $y $depth [get_property $clear arrival_max_fall] [get_property $clear arrival_min_fall]]
}
if {[dict size $sinks] == 0} { error "no clear hangs from $root" }

set report [open $::env(BLFF_REPORT) w]
puts $report "unit\tsinks\tx_min\tx_max\ty_min\ty_max\tx_mean\ty_mean\tdepth_max\tclear_late_max\tclear_early_min"
set total 0
foreach name [lsort [dict keys $sinks]] {
  set rows [dict get $sinks $name]
  set xs [lmap row $rows { lindex $row 0 }]
  set ys [lmap row $rows { lindex $row 1 }]
  puts $report [format "%s\t%d\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%d\t%.3f\t%.3f" $name [llength $rows] \
                  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
                  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
                  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] \
                  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 4 }]]]
  incr total [llength $rows]
}
set masters {}
foreach buffer [dict keys $tree_cells] { dict incr masters [get_property [get_cells $buffer] ref_name] }
lassign [centre [get_full_name [get_cells -of_objects [get_pins $root]]]] x y
puts $report [format "# %d sinks, %d buffers and inverters (%s), root at %.0f %.0f um" $total [dict size $tree_cells] \
                [join [lmap {master number} $masters { string cat "$number $master" }] ", "] $x $y]
close $report

# MACRO PINS
# Without the enable condition: the worst setup and hold paths through a clear
# to each macro, and the window that they leave for the clear at the
# registers that drive its pins.
set clears [get_pins -of_objects [all_registers] -filter "lib_pin_name==RESET_B"]
set macros [get_cells -filter "ref_name=~RM_IHPSG13*"]
if {[llength $macros] != 8} { error "found [llength $macros] macros, expected 8" }
set report [open [file rootname $::env(BLFF_REPORT)]_macros.tsv w]
puts $report "macro\tx\ty\tpins\tregisters\tsetup_pin\tsetup_slack\tclear_latest\thold_pin\thold_slack\tclear_earliest"
set root_pin [get_pins $root]
puts $report [format "# root %s at %.3f ns late, %.3f ns early" $root [get_property $root_pin arrival_max_fall] [get_property $root_pin arrival_min_fall]]
foreach macro $macros {
  set inputs [get_pins -of_objects $macro -filter "direction==input"]
  set row {}
  set registers {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $clears -to $inputs -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} { error "no reset path reaches [get_full_name $macro]" }
    if {$delay eq "max"} { set reached [llength $paths] }
    set worst ""
    set limit ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "RESET_B"} {
          set clear_arrival [get_property $point arrival]
          dict set registers [get_full_name $pin] 1
        }
      }
      # Latest arrival of the clear that setup allows, or earliest that hold allows.
      if {$delay eq "max"} {
        set bound [expr {$clear_arrival + $slack}]
        if {$limit eq "" || $bound < $limit} { set limit $bound }
      } else {
        set bound [expr {$clear_arrival - $slack}]
        if {$limit eq "" || $bound > $limit} { set limit $bound }
      }
    }
    lappend row [regsub {^.*/} [get_full_name [get_property $worst endpoint]] {}] \
      [format %.3f [get_property $worst slack]] [format %.3f $limit]
  }
  lassign [centre [get_full_name $macro]] x y
  puts $report [join [concat [list [get_full_name $macro] [format %.0f $x] [format %.0f $y] $reached [dict size $registers]] $row] \t]
}
close $report
