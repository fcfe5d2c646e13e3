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
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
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
export HOLD_SLACK_MARGIN = 0.10
export SETUP_SLACK_MARGIN = 0.0
export POST_GLOBAL_PLACE_TCL = $(GCR_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(GCR_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(GCR_FLOW)/detail_place_post.tcl

# CLOCK TREE
# Liberty allows a fanout of 8 on every net, clock nets included, so leaves
# take 8 sinks at most. The tree gets no spacing rule, because under
# congestion the router drops it a net at a time and restarts its iterations.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 200 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(GCR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(GCR_FLOW)/cts_post.tcl
export GCR_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# About 300 tracks of upright overflow stay over the descriptor table, which is
# 784 um wide and blocks Metal2 to Metal4, after 30 iterations. The global
# route passes them on, and detailed routing takes those nets round it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The incremental reroute after repair at global route reran the congestion
# iterations and had not ended after 35 minutes. Repair is left to the ECO
# stage, against extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# The per-layer adjustments are set only here, because the placer reads
# FASTROUTE_TCL too and would inflate the cells by them.
export PRE_GLOBAL_ROUTE_TCL = $(GCR_FLOW)/global_route_pre.tcl

# DETAILED ROUTE
# Nets that global route left over the descriptor table keep about 340
# violations from the twelfth iteration on, and later iterations take three
# minutes each without clearing them. The route stops after 15, and the rest
# stands in the violation report.
export DETAILED_ROUTE_END_ITERATION = 15

# ANTENNAS
# One round of diodes after detailed routing. Each round reroutes with the
# same 15 iterations, because the violations over the descriptor table stay.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# FINISHING
# Decap cells break Metal1 spacing (M1.b) on this kit.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
