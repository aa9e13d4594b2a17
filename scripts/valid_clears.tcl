set corner slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib
read_db $::env(BLFF_DB)
read_spef $::env(BLFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_func.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# CLEAR OF EACH VALID OUTPUT
# The core reset's clear through each valid output's register to its port,
# against the output budget at edge F + 3, with the port's driver and
# transition.
set report [open $::env(BLFF_REPORT) w]
puts $report "port\tslack_ns\tdriver\tcell\ttransition_ns"
set clears [all_registers -async_pins]
set worst ""
foreach port [concat [get_ports {cor_out_valid[*]}] [get_ports pt_out_valid]] {
  set path [lindex [find_timing_paths -path_delay max -through $clears -to $port] 0]
  if {$path eq ""} {
    error "no timed clear reaches [get_full_name $port]"
  }
  set slack [get_property $path slack]
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
  set line [format "%s\t%.3f\t%s\t%s\t%.3f" [get_full_name $port] $slack [get_full_name [get_property $driver instance]] \
    [get_property [get_property $driver instance] ref_name] [get_property $port actual_rise_transition_max]]
  puts $report $line
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $report
puts [format "Valid clears: period %s ns, worst %+.3f ns" $core_period $worst]
