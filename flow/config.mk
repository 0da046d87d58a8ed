# Vostok-DCV flow settings

export DESIGN_NAME = vostok_dcv
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Sources
export VERILOG_FILES = rtl/vostok_pkg.sv $(filter-out rtl/vostok_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)
export SHIFT_SDC = constraints/shift.sdc

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
# Timing repair works on both corners, and synthesis maps against the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Outline
# The core area of the L is the one number to set. The bounding box is 1.3:1 and the notch at the
# lower left takes 40% of its width by 45% of its height.
export L_CORE_AREA_UM2 ?= 3561500
export BLOCK_ASPECT = 1.3
export NOTCH_WIDTH = 0.40
export NOTCH_HEIGHT = 0.45
export CORE_MARGIN = 10
OUTLINE := $(shell tclsh flow/outline.tcl $(L_CORE_AREA_UM2) $(BLOCK_ASPECT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT) $(CORE_MARGIN))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export NOTCH_AREA = $(wordlist 9,12,$(OUTLINE))

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export LAYER_PARASITICS_FILE = flow/parasitics.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export BLOCK_TOP_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export IO_CONSTRAINTS = flow/pins.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export SRAM_CHANNEL = 100

# Scan replacement and power grid
export PRE_PDN_TCL = flow/scan_replace.tcl
export PDN_TCL = flow/pdn.tcl

# Placement
# The read registers of the memories are placed at their output pins before global placement. Repair
# works to 80% of the Liberty slew and capacitance limits, because the estimated wires miss the
# detours round the memories' Metal4 blockage (run r08).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/memory_registers.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export PRE_RESIZE_TCL = flow/resize.tcl
export HOLD_SLACK_MARGIN = 0.03

# Clock tree
# The tree script copies every register clock gate for each group of up to eight registers within the
# leaf diameter, and places each domain's root gate where the tree starts. CTS_ARGS replaces the
# flow's other CTS variables, so every setting is given here: leaves of up to eight
# registers within 100 um on sg13g2_buf_4, under the Liberty fanout limit of 8, a trunk of sg13g2_buf_8
# with buffers 360 um apart, memory clock pins in fours within 150 um, and no dummy loads. The hook
# after the tree gives each register gate one leaf buffer in place of the builder's tree below it,
# gives far registers leaf buffers of their own, splits the nets over the fanout limit, and trims the
# builder's padding where it sets the insertion delay. The specification's clocking section derives
# the sizes. Timing is repaired in the hook, after the SDC has been read again against the built tree.
export PRE_CTS_TCL = flow/clock_tree.tcl
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CLOCK_LEAF_DIAMETER = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) -sink_clustering_size 8 \
  -sink_clustering_max_diameter $(CLOCK_LEAF_DIAMETER) -macro_clustering_size 4 \
  -macro_clustering_max_diameter 150 -distance_between_buffers 360 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts.tcl

# Global route
# The global route blocks the TopMetal1 tracks under the supply stripes, and detailed routing starts by
# removing those blockages (flow/stripe_blockages.tcl).
export PRE_GLOBAL_ROUTE_TCL = flow/route_blockages.tcl
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
