# REDUCED REVISION
# The reduced revision gives the strip along the south edge of the west leg to
# a neighbour. It starts from the base's placed database with the same netlist,
# so it has no synthesis or global placement of its own. reduced-floorplan
# writes the placed database, and the stages after it are the base's. Repairs
# are held to buffering and sizing. The base's placement is the start, and not
# its final database, so that the reduced revision carries none of the base's
# route-stage repairs, which its own stages make again for its own layout, and
# so that it can run beside the base's stages after placement.
REDUCED_BASE ?= $(BASE_OF_REDUCED)
REDUCED_BASE_ODB ?= $(REDUCED_BASE)/results/ihp-sg13g2/gcr_top/base/3_place.odb
REDUCED_STAGES = reduced-floorplan reduced-cts reduced-grt reduced-grt-clock reduced-route reduced-eco reduced-trim reduced-clock reduced-finish

.PHONY: $(REDUCED_STAGES)

ifneq ($(VARIANT),reduced)
$(REDUCED_STAGES):
	$(MAKE) --no-print-directory VARIANT=reduced $@
else

REDUCED_RESULTS_BASE = $(REDUCED_BASE)/results/ihp-sg13g2/gcr_top/base
REDUCED_ORFS = REDUCED_BASE_ODB=$(abspath $(REDUCED_BASE_ODB)) \
               REDUCED_BASE_FLOORPLAN=$(abspath $(REDUCED_BASE)/floorplan) \
               $(ORFS) SKIP_GATE_CLONING=1 SKIP_PIN_SWAP=1 SKIP_BUFFER_REMOVAL=1 PRE_DETAIL_PLACE_TCL=

# Hash of the files given, then the stage's own rule, as in flow.mk. The own
# stamps carry a reduced- prefix.
# $(1) stage, $(2) input files, $(3) commands
define reduced_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (cat $(2); echo "$(STREAMS) $(STUBS) $(VARIANT)") | sha256sum | cut -c1-16 ); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/reduced-$(1) 2>/dev/null)" ]; then \
	  echo "reduced-$(1): inputs unchanged ($$hash)"; \
	else \
	  start=$$(date +%s); \
	  rm -f $(FLOW_STAMPS)/reduced-$(1) && $(3) && echo $$hash > $(FLOW_STAMPS)/reduced-$(1); status=$$?; \
	  $(call stage_time,reduced-$(1),$$start,$$status); \
	  exit $$status; \
	fi
endef

# FLOW.MK STAMPS
# Each stage also writes the stamp that flow.mk's stage of the same name would
# write, so that `make finish VARIANT=reduced` finds them current and never
# runs synthesis, floorplan or placement in the reduced folder.
FLOW_INPUTS_synth = $(SYNTH_INPUTS)
FLOW_INPUTS_floorplan = $(FLOORPLAN_INPUTS)
FLOW_INPUTS_place = $(PLACE_INPUTS)
FLOW_INPUTS_cts = $(CTS_INPUTS)
FLOW_INPUTS_grt = $(GRT_INPUTS)
FLOW_INPUTS_grt-clock = $(GRT_CLOCK_INPUTS)
FLOW_INPUTS_route = $(ROUTE_INPUTS)
FLOW_INPUTS_eco = $(ECO_INPUTS)
FLOW_INPUTS_trim = $(TRIM_INPUTS)
FLOW_INPUTS_clock = $(CLOCK_INPUTS)
FLOW_INPUTS_finish = $(FINISH_INPUTS)
flow_claim = @(cat $(FLOW_INPUTS_$(1)); echo "$(STREAMS) $(STUBS) $(VARIANT) $(STUB_FILES)") | sha256sum | cut -c1-16 > $(FLOW_STAMPS)/$(1)

synth: reduced-floorplan
cts: reduced-cts
grt: reduced-grt
grt-clock: reduced-grt-clock
route: reduced-route
eco: reduced-eco
trim: reduced-trim
clock: reduced-clock
finish: reduced-finish

# FLOORPLAN AND PLACEMENT FROM THE BASE
REDUCED_FLOORPLAN_INPUTS = $(REDUCED_BASE_ODB) $(REDUCED_BASE)/floorplan/outline.tcl flow/pdn.tcl \
                           flow/reduced/floorplan.tcl flow/reduced/legalize.py flow/reduced/place.tcl
reduced-floorplan: sram-lefs
	@test -f $(REDUCED_BASE_ODB) || { echo "reduced-floorplan: no base database $(REDUCED_BASE_ODB)"; exit 1; }
	$(call reduced_stage,floorplan,$(REDUCED_FLOORPLAN_INPUTS),\
	  $(REDUCED_ORFS) clean_floorplan clean_place && \
	  mkdir -p $(FLOW_RESULTS) && \
	  cp $(addprefix $(REDUCED_RESULTS_BASE)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) $(FLOW_RESULTS)/ && \
	  cp $(REDUCED_RESULTS_BASE)/3_place.sdc $(FLOW_RESULTS)/2_floorplan.sdc && \
	  cp $(REDUCED_RESULTS_BASE)/3_place.sdc $(FLOW_RESULTS)/3_place.sdc && \
	  cp $(REDUCED_BASE)/scan_chains.txt $(FLOW_WORK)/ && \
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/floorplan.tcl RUN_LOG_NAME_STEM=2_1_reduced_floorplan && \
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/legalize.py RUN_LOG_NAME_STEM=3_1_reduced_legalize && \
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/place.tcl RUN_LOG_NAME_STEM=3_2_reduced_place)
	$(call flow_claim,synth)
	$(call flow_claim,floorplan)
	$(call flow_claim,place)

# LATER STAGES
# The same ORFS steps and project scripts as flow.mk. The scan stitch hook is
# switched off, so the chains keep the base's order.
reduced-cts: reduced-floorplan
	$(call reduced_stage,cts,$(FLOW_STAMPS)/reduced-floorplan $(filter-out $(FLOW_STAMPS)/place,$(CTS_INPUTS)),\
	  $(REDUCED_ORFS) clean_cts clean_route && $(REDUCED_ORFS) do-cts)
	$(call flow_claim,cts)

reduced-grt: reduced-cts
	$(call reduced_stage,grt,$(FLOW_STAMPS)/reduced-cts flow/global_route_pre.tcl flow/global_route.tcl flow/grt_clock_first.tcl flow/antenna_margin.tcl,\
	  $(REDUCED_ORFS) clean_route && \
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_repair.odb)
	$(call flow_claim,grt)

reduced-grt-clock: reduced-grt
	$(call reduced_stage,grt-clock,$(FLOW_STAMPS)/reduced-grt flow/grt_clock_last.tcl flow/grt_clock_first.tcl,\
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_clock_last.tcl RUN_LOG_NAME_STEM=5_1_grt_clock)
	$(call flow_claim,grt-clock)

reduced-route: reduced-grt-clock
	$(call reduced_stage,route,$(FLOW_STAMPS)/reduced-grt-clock,\
	  $(REDUCED_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call flow_claim,route)

reduced-eco: reduced-route
	$(call reduced_stage,eco,$(FLOW_STAMPS)/reduced-route $(filter-out $(FLOW_STAMPS)/route,$(ECO_INPUTS)) flow/reduced/eco.tcl,\
	  ECO_ROUND=1 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round1 && \
	  ECO_ROUND=2 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round2 && \
	  ECO_ROUND=3 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round3 && \
	  ECO_ROUND=4 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round4 && \
	  ECO_ROUND=5 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_round5 && \
	  ECO_ROUND=6 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reduced/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call flow_claim,eco)

reduced-trim: reduced-eco
	$(call reduced_stage,trim,$(FLOW_STAMPS)/reduced-eco $(filter-out $(FLOW_STAMPS)/eco,$(TRIM_INPUTS)),\
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_4_trim)
	$(call flow_claim,trim)

reduced-clock: reduced-trim
	$(call reduced_stage,clock,$(FLOW_STAMPS)/reduced-trim flow/clock_ports.tcl flow/clock_slew.tcl flow/eco_procs.tcl flow/antenna_margin.tcl,\
	  $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_ports.tcl RUN_LOG_NAME_STEM=5_5_clock_ports && \
	  CLOCK_ROUND=1 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_5_clock_round1 && \
	  CLOCK_ROUND=2 $(REDUCED_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_5_clock)
	$(call flow_claim,clock)

reduced-finish: reduced-clock
	$(call reduced_stage,finish,$(FLOW_STAMPS)/reduced-clock,$(REDUCED_ORFS) do-finish && $(REDUCED_ORFS) do-gds)
	$(call flow_claim,finish)

endif
