# CLEAR_ERRORS ECO
# The released rtl/ and tb/ stay frozen. eco-copy rebuilds build/eco/ from them
# and applies the patch there, and eco-bench runs the released bench checks on
# that copy through signoff/gcr-base-eco.toml.
ECO_PATCH ?= eco/clear_errors.patch
ECO_DIR = build/eco
ECO_CONFIG = signoff/gcr-base-eco.toml

.PHONY: eco-copy eco-bench eco-design-bench eco-mutants eco-coverage

# patch --dry-run first so that a patch that does not apply leaves no half-patched copy.
eco-copy:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 --dry-run --batch --forward -d $(ECO_DIR) < $(ECO_PATCH) || { echo "eco-copy: $(ECO_PATCH) does not apply"; rm -rf $(ECO_DIR); exit 1; }
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	! find $(ECO_DIR) -name '*.rej' -o -name '*.orig' | grep .

eco-design-bench: eco-copy
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench

eco-mutants: eco-copy
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco-mutants

eco-coverage: eco-copy
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage

eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco-mutants
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage

# LAYOUT OF THE ECO
# The ECO revision base-eco starts from the release's final database of the
# base. Its stages stamp their inputs as flow.mk's do, and only the finish
# stage is ORFS's own. reduced-eco is the reduced revision's flow run from
# base-eco's final database.
ECO_RELEASE = build/gcr/base
ECO_RELEASE_RESULTS = $(ECO_RELEASE)/results/ihp-sg13g2/gcr_top/base
ECO_PREFIX = eco_clear
ECO_STAGES = eco-synth eco-registers eco-patch eco-route eco-finish

.PHONY: $(ECO_STAGES) eco-signoff eco-signoff-both eco-base-checks eco-reduced eco-views eco-except eco-except-check

ifneq ($(VARIANT),base-eco)
$(ECO_STAGES):
	$(MAKE) --no-print-directory VARIANT=base-eco $@
else

# Synthesis reads the patched copy of each RTL file that the patch changes,
# with the release's settings.
STUB_FILES = $(shell for file in $(ECO_DIR)/rtl/*.sv; do cmp -s $$file rtl/$$(basename $$file) || echo $(CURDIR)/$$file; done)

eco-synth: eco-copy sram-lefs
	@test -n "$(STUB_FILES)" || { echo "eco-synth: the patch changes no RTL file"; exit 1; }
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(ORFS) clean_synth && $(ORFS) synth)

# Registers whose next state differs between the released and the patched
# RTL, found by Yosys's equivalence passes on the two elaborations.
eco-registers: eco-synth
	@test -f $(ECO_RELEASE_RESULTS)/6_final.odb || { echo "eco-registers: no release database in $(ECO_RELEASE)"; exit 1; }
	$(call flow_stage,registers,$(FLOW_STAMPS)/synth $(ECO_RELEASE_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  flow/functional_eco/registers.py,\
	  $(PYTHON) flow/functional_eco/registers.py --released $(ECO_RELEASE_RESULTS)/1_1_yosys_canonicalize.rtlil \
	    --patched $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	    --out $(FLOW_WORK)/changed_registers.txt)

# The release's final database, its constraints, floorplan and scan chains
# are copied in, and patch.py writes the edits as a Tcl script.
eco-patch: eco-registers
	$(call flow_stage,patch,$(FLOW_STAMPS)/registers $(ECO_RELEASE_RESULTS)/6_final.odb flow/functional_eco/patch.py,\
	  cp $(ECO_RELEASE_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_4_eco_start.odb && \
	  cp $(ECO_RELEASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc && \
	  cp $(ECO_RELEASE_RESULTS)/3_place.sdc $(FLOW_RESULTS)/3_place.sdc && \
	  cp $(ECO_RELEASE)/scan_chains.txt $(FLOW_WORK)/ && \
	  rm -rf $(FLOW_WORK)/floorplan && cp -r $(ECO_RELEASE)/floorplan $(FLOW_WORK)/ && \
	  ECO_START_ODB=$(abspath $(ECO_RELEASE_RESULTS))/6_final.odb ECO_SYNTH_ODB=$(abspath $(FLOW_RESULTS))/1_synth.odb \
	  ECO_REGISTERS=$(abspath $(FLOW_WORK))/changed_registers.txt ECO_PREFIX=$(ECO_PREFIX) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco/patch.py RUN_LOG_NAME_STEM=5_4_eco_patch)

eco-route: eco-patch
	$(call flow_stage,route,$(FLOW_STAMPS)/patch flow/functional_eco/route.tcl flow/functional_eco/procs.tcl flow/antenna_margin.tcl,\
	  ECO_ROUND=1 ECO_PREFIX=$(ECO_PREFIX) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco/route.tcl RUN_LOG_NAME_STEM=5_4_eco_round1 && \
	  ECO_ROUND=2 ECO_PREFIX=$(ECO_PREFIX) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco/route.tcl RUN_LOG_NAME_STEM=5_4_eco_round2 && \
	  ECO_ROUND=3 ECO_PREFIX=$(ECO_PREFIX) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco/route.tcl RUN_LOG_NAME_STEM=5_4_eco)

eco-finish: eco-route
	$(call flow_stage,finish,$(FLOW_STAMPS)/route,$(ORFS) do-finish && $(ORFS) do-gds)

endif

# ECO SIGN-OFF
# The release is built first, which does nothing when its stamps are current.
# Then base-eco is built and checked beside the reduced ECO revision's flow, as
# make signoff does for the release.
eco-signoff:
	$(MAKE) --no-print-directory finish VARIANT=base
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory -j 2 eco-signoff-both

eco-signoff-both: eco-base-checks eco-reduced

eco-base-checks: eco-except-check
	$(MAKE) --no-print-directory signoff-checks VARIANT=base-eco

# REMOVED CELLS
# gcr-base-eco.toml lists the cells that the patch removed under [frozen]
# except. eco-except writes the list from the patch record, and
# eco-except-check fails while the committed list differs from it.
ECO_RECORD = build/gcr/base-eco/results/ihp-sg13g2/gcr_top/base/5_4_eco_patch.json

eco-except:
	$(PYTHON) flow/functional_eco/except_list.py --record $(ECO_RECORD) --config signoff/gcr-base-eco.toml --write

eco-except-check:
	$(PYTHON) flow/functional_eco/except_list.py --record $(ECO_RECORD) --config signoff/gcr-base-eco.toml

eco-reduced:
	$(MAKE) --no-print-directory -j 1 finish VARIANT=reduced-eco FLOW_CORES=$(REDUCED_FLOW_CORES)
	$(MAKE) --no-print-directory signoff-checks VARIANT=reduced-eco

eco-views:
	$(MAKE) --no-print-directory views VARIANT=base-eco
	$(MAKE) --no-print-directory views VARIANT=reduced-eco
