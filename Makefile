# Trailhead-GCR build, test and sign-off entry points
SHELL := /bin/bash
CONFIG ?= signoff/gcr.toml
VARIANT ?= base
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci ci-parts ci-flow lock lock-bench mutants coverage test-model test-scan-hold test-repairs cases model early check-floorplan signoff clean

# CI
# The parts run side by side, CI_JOBS at a time, each with its output kept
# together. The flow comes first because it takes longest. lock-bench runs the
# lock check too. The gating proof needs the history back to release 1.2.2.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: ci-flow lock-bench test-repairs mutants coverage test-model test-scan-hold equiv-gating \
  equiv-gating-selftest prove-rvalid prove-rvalid-selftest

# Placement with its own checks, then the early sign-off and the floorplan
# check on the placed database, in that order.
ci-flow:
	$(MAKE) --no-print-directory -j 1 place check-placement early check-floorplan

lock:
	signoff run $(CONFIG) --only lock --out build/signoff/ci-lock

lock-bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/ci-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/ci-mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/ci-coverage

test-model:
	$(PYTHON) -m pytest -q tests

# SRAM CONTENTS THROUGH SCAN SHIFT
# The +bare run hides scan_en from the wrappers and must report a failure.
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_HOLD_FILES = tests/sram_scan_hold_tb.sv rtl/gcr_sram_512x64.sv rtl/gcr_sram_64x64.sv rtl/gcr_sram_2p_256x32.sv \
  $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

test-scan-hold:
	mkdir -p build/scan-hold
	iverilog -g2012 -o build/scan-hold/sim -I $(SRAM_MODELS) $(SCAN_HOLD_FILES)
	vvp -n build/scan-hold/sim | tee build/scan-hold/hold.log
	grep -q '^SCAN HOLD PASS' build/scan-hold/hold.log
	vvp -n build/scan-hold/sim +bare | tee build/scan-hold/bare.log
	grep -q '^SCAN HOLD FAIL' build/scan-hold/bare.log

# EXTRA BENCH RUNS
# The sign-off command's bench check runs only design.json's twelve runs, so
# the runs of the [[extra_bench]] entries in CONFIG are built and run here.
# REPAIR_RTL may name a copy of another branch's rtl/, with its own REPAIR_WORK.
REPAIR_RTL ?= rtl
REPAIR_WORK ?= build/repairs
REPAIR_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  print(' '.join([f.replace('rtl/', '$(REPAIR_RTL)/', 1) for f in d['files']] + d['bench']['files']))")
REPAIR_RUNS := $(shell $(PYTHON) -c "import tomllib; c = tomllib.load(open('$(CONFIG)', 'rb')); \
  print(' '.join(a for b in c.get('extra_bench', []) for a in b['plusargs']))")
REPAIR_MODELS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_MODELS)/$(macro).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/sg13g2_slgcp_1.sv

$(REPAIR_WORK)/obj/bench: $(REPAIR_FILES) tests/sg13g2_slgcp_1.sv
	mkdir -p $(REPAIR_WORK)
	verilator --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups 2 --output-split-cfuncs 1000 -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(REPAIR_WORK)/obj --top-module gcr_tb -o bench $(REPAIR_MODELS) $(REPAIR_FILES) \
	  > $(REPAIR_WORK)/build.log 2>&1 || { tail -20 $(REPAIR_WORK)/build.log; exit 1; }

# A run passes when it exits cleanly, prints no BENCH FAIL and its last BENCH
# line is BENCH PASS. The design's own NOTE lines may follow it.
test-repairs: $(REPAIR_WORK)/obj/bench
	failed=0; \
	for run in $(REPAIR_RUNS); do \
	  log=$(REPAIR_WORK)/$${run#+test=}.log; \
	  $(REPAIR_WORK)/obj/bench +verilator+seed+1 $$run +period_ns=8.51 > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|^exit status' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/cases.py

model:
	$(MAKE) -C model/murphi all

# FLOORPLAN AND SCAN TARGETS
# The self-test applies known faults to the same database and must see each one.
PLACED_ODB ?= build/gcr/$(VARIANT)/results/ihp-sg13g2/gcr_top/base/3_place.odb

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(PLACED_ODB) --stage place --require-chains
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(PLACED_ODB) --stage place --self-test

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

-include mk/flow.mk
-include mk/gatesim.mk
-include mk/signoff.mk
-include mk/views.mk
-include mk/picture.mk
-include mk/reduced.mk
-include mk/equiv.mk
-include mk/prove.mk
-include mk/power.mk

clean:
	rm -rf build/gcr build/signoff
