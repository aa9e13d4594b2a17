# gatesyn tools/synth.tcl OUT_DIR SOURCES..
lassign $argv out_dir
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Every register maps to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 is
# swapped in after the floorplan. Latches are not wanted anywhere.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold}

# DESIGN
set_thread_count 8
read_rtl -top blff $sources

# Registers keep their source names and values, so that the slice placement,
# the equivalence check and the register checks of sign-off find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A second run for the report keeps the modules that the top instantiates, so
# that cells and area can be told by instance.
set by_module [expr {[info exists ::env(BLFF_SYNTH_HIERARCHY)] && $::env(BLFF_SYNTH_HIERARCHY)}]
if {$by_module} {
  set file [open [lsearch -inline -glob $sources */blff.sv]]
  set found [regexp -all -inline -line {^\s*(blff_\w+)\s*(?:#|\w)} [read $file]]
  close $file
  set_keep_hierarchy [lsort -unique [lmap {line module} $found {set module}]]
}
link_design blff

# The clock gates are instantiated cells; keep them even where always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff -read_dir constraints constraints/blff_flow.sdc

# SYNTHESIS
file mkdir $out_dir
if {$by_module} {
  synthesize
  report_cell_usage > $out_dir/cell_usage.txt
  exit
}
synthesize -stages $out_dir/stages
write_netlist $out_dir/blff.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -fields {fanout} > $out_dir/paths.txt
