export PLATFORM = ihp-sg13g2
export DESIGN_NAME = gcr_top

GCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GCR_FLOW := $(GCR_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The sign-off configuration reads results/ihp-sg13g2/gcr_top/base, and the
# revision is told apart by WORK_HOME alone.
export WORK_HOME ?= $(GCR_ROOT)/build/gcr/base
export FLOW_VARIANT = base
export NUM_CORES ?= 8

# SYNTHESIS
STREAMS ?= 4
export SYNTH_HDL_FRONTEND = slang
# A file in EXTRA_VERILOG_FILES replaces the RTL file of the same name.
export VERILOG_FILES = $(GCR_ROOT)/rtl/gcr_pkg.sv \
                       $(filter-out %/gcr_pkg.sv $(addprefix %/,$(notdir $(EXTRA_VERILOG_FILES))), \
                         $(sort $(wildcard $(GCR_ROOT)/rtl/*.sv))) \
                       $(EXTRA_VERILOG_FILES)
export VERILOG_TOP_PARAMS = STREAMS $(STREAMS)
export SDC_FILE = $(GCR_FLOW)/constraints/gcr_func.sdc
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# MACROS
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist
# The flow reads copies of the SRAM abstracts whose gate areas count the
# SRAMs' own wiring in the antenna ratio (scripts/sram_antenna_lef.py, written
# by make sram-lefs). Sign-off's LVS, DRC and the GDS use the kit's views.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(GCR_ROOT)/build/sram-lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner. OpenROAD loads both corners and
# repairs setup and hold at the worse of the two.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# flow/floorplan.py writes the outline, macro places, pins and blockages here.
export GCR_FLOORPLAN ?= $(WORK_HOME)/floorplan
-include $(GCR_FLOORPLAN)/floorplan.mk

export MAKE_TRACKS = $(GCR_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(GCR_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(GCR_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(GCR_FLOORPLAN)/macros.tcl
export PDN_TCL = $(GCR_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Placement with scan flops has only been run on this kit without timing
# drive, so it stays off until the chains are stitched and checked.
export GPL_TIMING_DRIVEN = 0
# Sign-off scales all extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. flow/layer_rc.tcl gives the flow the same scaling, and
# the ECO reads its extraction so. Without it, run 19 closed setup at +0.42 ns
# by the flow's count and at -0.155 ns at sign-off, and hold at +0.005 ns.
# The margins cover the remaining gap between global routes and extraction.
export LAYER_PARASITICS_FILE = $(GCR_FLOW)/layer_rc.tcl
export HOLD_SLACK_MARGIN = 0.06
export SETUP_SLACK_MARGIN = 0.2
export CAP_MARGIN = 30
export SLEW_MARGIN = 30
export POST_GLOBAL_PLACE_TCL = $(GCR_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(GCR_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(GCR_FLOW)/detail_place_post.tcl

# CLOCK TREE
# Liberty allows a fanout of 8 on every net, clock nets included, so leaves
# take 8 sinks at most. The tree gets no spacing rule, because under
# congestion the router drops it a net at a time and restarts its iterations.
# The builder's obstruction handling treats the macro columns with their
# corridors as blockages and moved the capture gates' root buffers up to
# 718 um north of their registers in run 16, so it is off; the legalizer puts
# each buffer on the nearest free site instead.
# The builder makes every tree buffer a sg13g2_buf_16 (2,179 in run 38). A
# list of sg13g2_buf_4 and sg13g2_buf_8 with a sg13g2_buf_16 root cut the tree
# cells from 25.6 to 17.9 mW on run 38's placed database, but at global route
# that trial ended at -1.52 ns of setup and -0.24 ns of hold, so the list is
# left out while the clock power goal is deferred (runs/38-release-1.3.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -apply_ndr none -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(GCR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(GCR_FLOW)/cts_post.tcl
export GCR_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# flow/global_route.tcl replaces the flow's step, whose incremental reroutes
# stop on any overflow that the first route passes on (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The per-layer adjustments are set only here, because the placer reads
# FASTROUTE_TCL too and would inflate the cells by them.
export PRE_GLOBAL_ROUTE_TCL = $(GCR_FLOW)/global_route_pre.tcl

# ANTENNAS
# Diodes go in at global route, where a repair costs no detailed routing, and
# up to three rounds follow detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
# Decap cells break Metal1 spacing (M1.b) on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
