# LAYOUT FLOW
# Each stage stamps a hash of its inputs in the work folder and is redone only
# when that hash changes, because checkouts and copies reset file dates.
FLOW_CORES ?= 8
STREAMS ?= 4
STUBS ?= 0
FLOW_WORK = build/gcr/$(VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/gcr_top/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

# Stand-ins for units that are not written yet, for trial runs only (STUBS=1).
# Each replaces the RTL file of the same name.
STUB_FILES = $(if $(filter 1,$(STUBS)),$(sort $(wildcard $(CURDIR)/build/flow-stubs/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       STREAMS=$(STREAMS) \
       EXTRA_VERILOG_FILES="$(STUB_FILES)"

SYNTH_INPUTS = scripts/sram_antenna_lef.py $(filter-out $(addprefix %/,$(notdir $(STUB_FILES))),$(sort $(wildcard rtl/*.sv))) $(STUB_FILES) flow/config.mk $(sort $(wildcard flow/constraints/*.sdc))
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/floorplan.py flow/floorplan_post.tcl flow/pdn.tcl \
                   flow/make_tracks.tcl flow/fastroute.tcl flow/layer_rc.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/global_place_post.tcl flow/detail_place_pre.tcl flow/detail_place_post.tcl \
               flow/scan_stitch.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place flow/cts_pre.tcl flow/clock_gate_place.tcl flow/cts_post.tcl flow/clock_tree_sizes.tcl flow/clock_gate_balance.tcl
GRT_INPUTS = $(FLOW_STAMPS)/cts flow/global_route_pre.tcl flow/global_route.tcl flow/grt_clock_first.tcl flow/antenna_margin.tcl
GRT_CLOCK_INPUTS = $(FLOW_STAMPS)/grt flow/grt_clock_last.tcl flow/grt_clock_first.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/grt-clock
ECO_INPUTS = $(FLOW_STAMPS)/route flow/eco.tcl flow/eco_procs.tcl flow/cell_sizes.tcl flow/antenna_margin.tcl
TRIM_INPUTS = $(FLOW_STAMPS)/eco flow/hold_trim.tcl flow/eco_procs.tcl
CLOCK_INPUTS = $(FLOW_STAMPS)/trim flow/clock_ports.tcl flow/clock_slew.tcl flow/eco_procs.tcl flow/antenna_margin.tcl
FINISH_INPUTS = $(FLOW_STAMPS)/clock

# STAGE TIMES
# Each stage that runs appends its revision, name, start, seconds and exit
# status to build/stage-times.txt, which the run records quote.
STAGE_TIMES = build/stage-times.txt
# $(1) stage, $(2) start in seconds since the epoch, $(3) exit status
stage_time = mkdir -p $(dir $(STAGE_TIMES)) && \
  echo "$(VARIANT) $(1) $$(date -u -d @$(2) +%FT%TZ) $$(( $$(date +%s) - $(2) )) s exit $(3)" >> $(STAGE_TIMES)

# Hash of the files and settings given, then the stage's own rule. The stub
# files are named relative to the checkout, so that a checkout at another path
# finds the same hash.
# $(1) stage, $(2) input files, $(3) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (cat $(2); echo "$(STREAMS) $(STUBS) $(VARIANT) $(patsubst $(CURDIR)/%,%,$(STUB_FILES))") | sha256sum | cut -c1-16 ); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged ($$hash)"; \
	else \
	  start=$$(date +%s); \
	  rm -f $(FLOW_STAMPS)/$(1) && $(3) && echo $$hash > $(FLOW_STAMPS)/$(1); status=$$?; \
	  $(call stage_time,$(1),$$start,$$status); \
	  exit $$status; \
	fi
endef

.PHONY: synth floorplan place cts grt grt-clock route eco trim clock finish gds check-placement route-check flow-clean synth-units sram-lefs \
        clock-tree-report tree-power

# SRAM ABSTRACTS FOR THE FLOW
SRAM_LEF_SOURCE = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEF_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

sram-lefs:
	@mkdir -p build/sram-lef
	@for name in $(SRAM_LEF_NAMES); do \
	  $(PYTHON) scripts/sram_antenna_lef.py $(SRAM_LEF_SOURCE)/$$name.lef build/sram-lef/$$name.lef || exit 1; \
	done

synth: sram-lefs
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(ORFS) clean_synth clean_floorplan clean_place && $(ORFS) synth)

# The floorplan is generated from the synthesized database before ORFS
# initializes its own floorplan stage from it. The do- targets skip ORFS's own
# date checks, which the stamps replace.
floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),\
	  $(ORFS) clean_floorplan clean_place && \
	  openroad -python -exit flow/floorplan.py --odb $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan \
	    > $(FLOW_WORK)/floorplan.log 2>&1 && \
	  $(ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(ORFS) clean_place && $(ORFS) do-place)

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(ORFS) clean_cts clean_route && $(ORFS) do-cts)

# The stage keeps its database as 5_1_grt_repair.odb, from which grt-clock
# writes the 5_1_grt.odb that detailed routing reads, so that grt-clock can be
# redone alone.
grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),$(ORFS) clean_route && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_repair.odb)

# Clock nets that the repairs' reroutes left over the slew limit, routed again
# (flow/grt_clock_last.tcl).
grt-clock: grt
	$(call flow_stage,grt-clock,$(GRT_CLOCK_INPUTS),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_clock_last.tcl RUN_LOG_NAME_STEM=5_1_grt_clock)

# Detailed route and filler cells, then the final report and the GDS. The
# routed database is written before the final report's extraction.
route: grt-clock
	$(call flow_stage,route,$(ROUTE_INPUTS),$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO starts from the filled database of the route stage, so it can be
# redone without stacking on an earlier one.
eco: route
	$(call flow_stage,eco,$(ECO_INPUTS),\
	  ECO_ROUND=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round1 && \
	  ECO_ROUND=2 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round2 && \
	  ECO_ROUND=3 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round3 && \
	  ECO_ROUND=4 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round4 && \
	  ECO_ROUND=5 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round5 && \
	  ECO_ROUND=6 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# Hold buffers stepped down where they cost setup (flow/hold_trim.tcl), from
# the ECO stage's database.
trim: eco
	$(call flow_stage,trim,$(TRIM_INPUTS),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_4_trim)

# Clock pins over the typical corner's slew limit, split on the routed block
# (flow/clock_slew.tcl), from the trim stage's database.
clock: trim
	$(call flow_stage,clock,$(CLOCK_INPUTS),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_ports.tcl RUN_LOG_NAME_STEM=5_5_clock_ports && \
	  CLOCK_ROUND=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_5_clock_round1 && \
	  CLOCK_ROUND=2 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_5_clock)

finish: clock
	$(call flow_stage,finish,$(FINISH_INPUTS),$(ORFS) do-finish && $(ORFS) do-gds)

gds: finish

# CELLS BY UNIT
# A synthesis with the hierarchy kept, for the split by unit only. Module
# boundaries cost about a quarter more cells than the flat build.
synth-units:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/build/gcr/units NUM_CORES=$(FLOW_CORES) STREAMS=$(STREAMS) \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	grep -E '^=== |cells$$|sg13g2_buf_1$$|sg13g2_dfrbpq_1$$' \
	  build/gcr/units/reports/ihp-sg13g2/gcr_top/base/synth_stat.txt

# PLACED DATABASE CHECK
check-placement: place
	PLACED_ODB=$(abspath $(PLACED_ODB)) $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_placement.tcl RUN_LOG_NAME_STEM=3_6_check_placement

# Capped global route of the CTS database, for congestion alone.
route-check: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=5_0_route_check

# CLOCK TREE FIGURES
# TREE_SPEF is the slow corner's extraction of TREE_ODB and TREE_POWER is
# sign-off's power/instances.tsv for it. Without a SPEF the report estimates
# parasitics from placement, and without the table it gives no power.
TREE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
TREE_SPEF ?=
TREE_POWER ?=
TREE_REPORT ?= build/reports/clock_tree_$(VARIANT)_$(basename $(notdir $(TREE_ODB))).txt

clock-tree-report:
	mkdir -p $(dir $(TREE_REPORT))
	TREE_ODB=$(abspath $(TREE_ODB)) TREE_SPEF=$(if $(TREE_SPEF),$(abspath $(TREE_SPEF))) \
	  TREE_POWER=$(if $(TREE_POWER),$(abspath $(TREE_POWER))) TREE_REPORT=$(abspath $(TREE_REPORT)) \
	  openroad -exit -no_splash -threads 4 scripts/clock_tree_report.tcl > $(basename $(TREE_REPORT)).log 2>&1 || \
	  { tail -5 $(basename $(TREE_REPORT)).log >&2; exit 1; }
	cat $(TREE_REPORT)

# TREE-STAGE POWER
# TREE_ODB's power and clock-pin slew with a sign-off run's activity
# (SIGNOFF_DIR), for judging a tree before routing.
tree-power:
	test -n "$(SIGNOFF_DIR)" || { echo "tree-power: give SIGNOFF_DIR" >&2; exit 1; }
	TREE_ODB=$(abspath $(TREE_ODB)) SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) \
	  openroad -exit -no_splash -threads 2 scripts/tree_power.tcl 2>&1 | grep -E "^tree-power|Error"; \
	  test $${PIPESTATUS[0]} -eq 0

flow-clean:
	rm -rf $(FLOW_WORK)
