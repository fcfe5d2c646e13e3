# POWER BASELINE AND REGISTER-BANK ACTIVITY
SIGNOFF_DIR ?= build/signoff/gcr-base-eco
POWER_RELEASE ?= 1.2.2
POWER_WORK = build/power
POWER_OUT = doc/generated/power-$(POWER_RELEASE)
BANK_WORK = build/banks
BANK_OUT = doc/generated/banks-$(POWER_RELEASE)

.PHONY: power-tables bank-activity

power-tables:
	mkdir -p $(POWER_WORK) doc/generated
	openroad -python -exit -no_splash scripts/power_units.py --odb $(SIGNOFF_DIR)/layout/final.odb --out $(POWER_WORK)/units.tsv
	$(PYTHON) scripts/power_tables.py --signoff $(SIGNOFF_DIR) --units $(POWER_WORK)/units.tsv \
	  --release $(POWER_RELEASE) --tsv $(POWER_OUT).tsv --rst $(POWER_OUT).rst

# DESIGN AND BENCH SOURCES
BANK_DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BANK_BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BANK_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_MODELS = $(foreach macro,$(BANK_MACROS),$(SRAM_MODELS)/$(macro).v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CURDIR)/tests/sg13g2_slgcp_1.sv $(CURDIR)/scripts/bank_trace.sv

# RTL REGISTERS
# The macros and the gating cell are read as black boxes from their Liberty
# models. drivers.json keeps the front end's register names, one cell for each
# variable or array element written on its own. opt_dff then turns the hold
# multiplexers into load enables for enables.json. opt_merge is left out, so
# that the copied registers keep their own names.
BANK_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(BANK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

$(BANK_WORK)/enables.json: $(BANK_DESIGN_FILES)
	mkdir -p $(BANK_WORK)
	yosys -q -l $(BANK_WORK)/yosys.log -p "$(foreach lib,$(BANK_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --top gcr_top --compat vcs --ignore-timing --ignore-assertions $(BANK_DESIGN_FILES); \
	  setattr -unset keep; proc; opt_expr; opt_clean; write_json $(BANK_WORK)/drivers.json; \
	  opt_dff; opt_clean; write_json $@"

# WORKLOAD SIMULATION
# The trace is limited to the design by bank_trace.vlt.
$(BANK_WORK)/obj/bench: $(BANK_DESIGN_FILES) $(BANK_BENCH_FILES) tests/sg13g2_slgcp_1.sv scripts/bank_trace.sv scripts/bank_trace.vlt
	mkdir -p $(BANK_WORK)
	verilator --binary --trace --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 3 --Mdir $(BANK_WORK)/obj --top-module gcr_tb -o bench \
	  scripts/bank_trace.vlt $(BANK_MODELS) $(addprefix $(CURDIR)/,$(BANK_DESIGN_FILES) $(BANK_BENCH_FILES)) \
	  > $(BANK_WORK)/build.log 2>&1 || { tail -20 $(BANK_WORK)/build.log; exit 1; }

$(BANK_WORK)/workload.vcd: $(BANK_WORK)/obj/bench $(wildcard tests/cases/workload.*)
	$(BANK_WORK)/obj/bench +test=workload +vcd=$@ | tee $(BANK_WORK)/workload.log
	grep -q '^BENCH PASS' $(BANK_WORK)/workload.log || { rm -f $@; exit 1; }

bank-activity: $(BANK_WORK)/enables.json $(BANK_WORK)/workload.vcd
	mkdir -p doc/generated
	$(PYTHON) scripts/bank_activity.py --drivers $(BANK_WORK)/drivers.json --enables $(BANK_WORK)/enables.json \
	  --vcd $(BANK_WORK)/workload.vcd --release $(POWER_RELEASE) --tsv $(BANK_OUT).tsv --rst $(BANK_OUT).rst

# BEFORE AND AFTER
# POWER_BEFORE's and POWER_RELEASE's tables side by side.
POWER_BEFORE ?= 1.2.2
POWER_COMPARE = doc/generated/power-$(POWER_RELEASE)-against-$(POWER_BEFORE).rst

.PHONY: power-compare

power-compare:
	$(PYTHON) scripts/power_compare.py --before doc/generated/power-$(POWER_BEFORE).tsv \
	  --after $(POWER_OUT).tsv --before-name $(POWER_BEFORE) --after-name $(POWER_RELEASE) --rst $(POWER_COMPARE)
