export PLATFORM = ihp-sg13g2
export DESIGN_NAME = gcr_top
export DESIGN_NICKNAME = gcr

GCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GCR_FLOW := $(GCR_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export WORK_HOME ?= $(GCR_ROOT)/build/gcr
export FLOW_VARIANT ?= base
export NUM_CORES ?= 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(GCR_ROOT)/rtl/gcr_pkg.sv \
                        $(filter-out %/gcr_pkg.sv,$(sort $(wildcard $(GCR_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = STREAMS 4
export SDC_FILE ?= $(GCR_FLOW)/constraints/gcr_func.sdc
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
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps against the slow corner; OpenROAD loads both and repairs the worst.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export GCR_FLOORPLAN ?= $(WORK_HOME)/floorplan
ifeq ($(wildcard $(GCR_FLOORPLAN)/floorplan.mk),)
  $(error $(GCR_FLOORPLAN)/floorplan.mk is missing, run flow/floorplan.py first)
endif
include $(GCR_FLOORPLAN)/floorplan.mk

export MAKE_TRACKS = $(GCR_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(GCR_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(GCR_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(GCR_FLOORPLAN)/macros.tcl
export PDN_TCL = $(GCR_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# FINISHING
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
