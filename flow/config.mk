export BLFF_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export BLFF_FLOW = $(BLFF_ROOT)/flow
export BLFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export DESIGN_NAME = blff
export DESIGN_NICKNAME = blff
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(BLFF_ROOT)/build/flow
export NUM_CORES ?= 8

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(BLFF_ROOT)/build/synth/blff.v
export SDC_FILE = $(BLFF_ROOT)/constraints/blff_flow.sdc
export PLATFORM_TCL = $(BLFF_FLOW)/sdc_strict.tcl

# LIBRARIES
export ADDITIONAL_LEFS = $(BLFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(BLFF_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(BLFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(BLFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(BLFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(BLFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Only sg13g2_dfrbpq_1 and its scan twin may hold state, and repair must not
# trade one flip-flop for another.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                         sg13g2_sdfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# WIRE ESTIMATE
# Per-layer wire values fitted to sign-off's extraction of release 2.1 replace
# the platform's setRC.tcl in every stage that loads the design.
export LAYER_PARASITICS_FILE = $(BLFF_FLOW)/wire_rc.tcl

# FLOORPLAN
# The outline is frozen with the RTL: it is the one that 53 % starting
# utilization and a 2:1 core gave the synthesized netlist (standard cells
# 536,594 um2 with every flip-flop counted as its scan twin, macros
# 723,355 um2). outline.tcl prints what the netlist of the day would give.
export BLFF_UTILIZATION = 0.53
export BLFF_ASPECT_RATIO = 2.0
export BLFF_DIE_MARGIN = 10.08 11.34
export CORE_AREA = 10.08 11.34 2190.72 1099.98
export DIE_AREA = 0 0 2200.80 1111.32
export PRE_FLOORPLAN_TCL = $(BLFF_FLOW)/outline.tcl
export MAKE_TRACKS = $(BLFF_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BLFF_FLOW)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The floorplan strips the synthesis buffers instead of repairing timing, whose
# inverter pairs would string each reset net into a chain before its tree is
# built.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLFF_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(BLFF_FLOW)/pins.tcl

# MACROS
export MACRO_PLACE_HALO = 10.08 7.56
export MACRO_PLACEMENT_TCL = $(BLFF_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BLFF_FLOW)/check_macros.tcl
export TAPCELL_TCL = $(BLFF_FLOW)/rows.tcl
export POST_TAPCELL_TCL = $(BLFF_FLOW)/slices.tcl

# SPARE CELLS
# Placed and fixed after the slice sites, ahead of the grid, which connects
# their supplies.
export PRE_PDN_TCL = $(BLFF_FLOW)/spares.tcl

# POWER GRID
export PDN_TCL = $(BLFF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLFF_FLOW)/strap_stacks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
# The placer's routability mode swells cells where the estimated routes fill
# their gcells past this share of the adjusted capacity. At the default of 1.0
# the middle kernels' inner top corners were left with one track or two over
# (runs groute-5 to groute-7), while every other edge kept more than 5 % of
# its tracks free; at 0.9 the placement leaves that margin at the corners too
# (run groute-8).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLFF_FLOW)/spine_density.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLFF_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BLFF_FLOW)/release_trees.tcl
export PRE_DETAIL_PLACE_TCL = $(BLFF_FLOW)/spine_release.tcl
export POST_DETAIL_PLACE_TCL = $(BLFF_FLOW)/check_timing.tcl
