# INPUTS
# The layout's DEF and a sign-off output folder of the power check, whose
# activity, typical parasitics and macro models are read as that check read
# them. Sign-off's copies of the macro models time A_DOUT as a combinational
# arc, which gives the read data its slew and switching power; the kit's own
# models leave both out.
proc fail {message} {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

proc is_block {inst} {
  return [expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"}]
}

foreach name {BLFF_DEF BLFF_SIGNOFF BLFF_POWER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set signoff_dir $::env(BLFF_SIGNOFF)
set out_dir $::env(BLFF_POWER)
set activity_file $signoff_dir/activity/activity.tcl
set spef_file $signoff_dir/parasitics/typ_1p20V_25C.spef
set macro_libs [list $signoff_dir/power/macro0.lib $signoff_dir/power/macro1.lib]
foreach file [list $::env(BLFF_DEF) $activity_file $spef_file {*}$macro_libs] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
file mkdir $out_dir

# DESIGN AT THE TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $macro_libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[catch {read_def $::env(BLFF_DEF)} message]} {
  fail "$::env(BLFF_DEF): $message"
}
if {[catch {read_spef $spef_file} message]} {
  fail "$spef_file: $message"
}

# CLOCK NETWORK
# The functional constraints give port loads, drivers and the clocks. The
# clock network is followed from each clock source through every instance
# whose output carries a clock, up to the registers and macros. It is walked
# and not taken from the clocked pins alone, because the macros' combinational
# read arcs carry the clock on into the read data.
read_sdc $::env(BLFF_PERIOD_SDC)
read_sdc constraints/blff_func.sdc
set_propagated_clock [all_clocks]
set registers [all_registers -cells]
set group {}
foreach inst $registers {
  dict set group [get_full_name $inst] sequential
}
set queue {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      fail "no net at the clock source [get_full_name $source]"
    }
    lappend queue $net
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $group $name] || [is_block $inst]} continue
    foreach output [get_pins -of_objects $inst -filter {direction == output}] {
      if {[llength [get_property $output clocks]]} {
        dict set group $name clock
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}

# The clocks are deleted before any power is computed. Left in, they would
# replace the simulated activity of every clock net with the clock's own,
# which ignores the gates (66.9 mW instead of 61.5 mW on the whole run).
delete_clock [all_clocks]

# ACTIVITY
# The file fills ::so::activity, keyed by pin name with dots for slashes,
# and applies it. The values are applied again here, so that a file cut
# short fails on its count and not inside the timer, which crashes on the
# first activity query when no pin is annotated.
namespace eval ::so {}
if {[catch {source $activity_file} message]} {
  fail "$activity_file: $message"
}
set pins [get_pins -hierarchical *]
set counted 0
foreach pin $pins {
  if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [[$pin instance] liberty_cell] ne "NULL"} {
    incr counted
  }
}
set entries [expr {[array exists ::so::activity] ? [array size ::so::activity] : 0}]
if {$entries < 0.95 * $counted} {
  fail "$activity_file gives $entries activities for $counted pins"
}
foreach {objects setter} [list $pins sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set key [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($key)]} {
      $setter $object {*}$::so::activity($key)
    }
  }
}
set annotated 0
foreach pin $pins {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
puts [format "Activity: %d of %d pins annotated from %s" $annotated $counted $activity_file]
if {$annotated < 0.95 * $counted} {
  fail "the activity file annotates $annotated of $counted pins"
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set group_count {}
set group_power {}
set rows {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $group [get_full_name $inst]]} {
    set kind [dict get $group [get_full_name $inst]]
  } elseif {[is_block $inst]} {
    set kind macro
  } else {
    set kind combinational
  }
  set power [sta::instance_power $inst $scene]
  foreach key {internal switching leakage total} value $power {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
  dict incr group_count $kind
  dict set group_power $kind [expr {([dict exists $group_power $kind] ? [dict get $group_power $kind] : 0.0) + [lindex $power 3]}]
  dict set rows $name [list [get_property $inst ref_name] $kind {*}$power]
}
puts [format "Total: %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
  [expr {1e3 * [dict get $totals total]}] [expr {1e3 * [dict get $totals internal]}] \
  [expr {1e3 * [dict get $totals switching]}] [expr {1e3 * [dict get $totals leakage]}]]
foreach kind {clock sequential combinational macro} {
  puts [format "Group %s: %d instances, %.4f mW" $kind [dict get $group_count $kind] [expr {1e3 * [dict get $group_power $kind]}]]
}

# NETS
# The driver, the driver's activity (transitions a second and duty) and every
# load, for the unit and clock tree tables.
set table [open $out_dir/nets.tsv w]
puts $table "net\tdriver\tdensity\tduty\tloads"
foreach net [get_nets *] {
  set driver ""
  set activity {0 0}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_pwr_gnd]} continue
    set pin_name [string map {\\ {}} [get_full_name $pin]]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin_name
      set activity [get_property $pin activity]
    } else {
      lappend loads $pin_name
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port eq "NULL"} continue
    if {[get_property $port direction] eq "input"} {
      set driver port/[get_full_name $port]
      set activity [get_property $port activity]
    } else {
      lappend loads port/[get_full_name $port]
    }
  }
  if {$driver eq "" && [llength $loads] == 0} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $net]] $driver {*}[lrange $activity 0 1] [join $loads " "]] \t]
}
close $table

# CLOCK PINS OF THE REGISTERS
# With every other pin of a register still, what is left of its internal
# power is spent by the clock pin alone.
# The duties are read first, since each change of activity makes the next
# read propagate the activity again.
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power {}
foreach inst $registers {
  dict set clock_pin_power [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name row} $rows {
  set clock_pin [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0.0}]
  puts $table [join [list $name {*}$row $clock_pin] \t]
}
close $table

puts "Written: $out_dir/instances.tsv, $out_dir/nets.tsv"
