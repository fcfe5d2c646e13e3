# GATE-LEVEL SIMULATION
# NETLIST is a Verilog netlist or an OpenROAD database, which is written out
# to Verilog in the run folder first.
NETLIST ?= build/gcr/$(VARIANT)/results/ihp-sg13g2/gcr_top/base/6_final.v
GATESIM = build/gatesim/$(VARIANT)
GATESIM_TIMEOUT ?= 300

CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GATE_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(foreach macro,$(GATE_MACROS),$(SRAM_VERILOG)/$(macro).v) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift scan-shift-selftest x-check x-check-rtl x-check-selftest

# Netlist as simulated in run folder $(1)
gate_netlist = $(if $(filter %.odb,$(NETLIST)),$(1)/netlist.v,$(NETLIST))

# RUN STEPS
# $(1) run folder, $(2) result name, $(3) testbench, $(4) file of plusargs.
# Every step that cannot complete ends the run with a FAIL line.
define gate_prepare
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; echo "$(2) FAIL"; exit 1; }
	@$(if $(filter %.odb,$(NETLIST)),NETLIST_ODB=$(NETLIST) NETLIST_OUT=$(1)/netlist.v \
	  openroad -exit -no_splash tests/gate/write_netlist.tcl > $(1)/netlist.log 2>&1 && test -s $(1)/netlist.v \
	  || { cat $(1)/netlist.log; echo "$(2) FAIL"; exit 1; },true)
	@$(PYTHON) tests/gate/cell_models.py $(CELL_VERILOG)/sg13g2_stdcell.v $(1)/sg13g2_stdcell.v \
	  || { echo "$(2) FAIL"; exit 1; }
endef

# The kit's models use ifnone on edge paths, which Icarus reports and skips.
# Timing checks are not simulated, so those messages are not shown.
define gate_compile
	@iverilog -g2012 -o $(1)/sim -s $(3) -I $(SRAM_VERILOG) tests/gate/$(3).sv $(call gate_netlist,$(1)) \
	  $(1)/sg13g2_stdcell.v $(GATE_MODELS) > $(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/compile.log; echo "compile failed"; echo "$(2) FAIL"; exit 1; }
endef

define gate_run
	@start=$$(date +%s); \
	timeout $(GATESIM_TIMEOUT) vvp -n $(1)/sim $(if $(4),$$(cat $(4))) > $(1)/sim.log 2>&1; status=$$?; \
	head -n -1 $(1)/sim.log; \
	if [ $$status -ne 0 ]; then \
	  tail -n 1 $(1)/sim.log; \
	  if [ $$status -eq 124 ]; then echo "timed out after $(GATESIM_TIMEOUT) s"; fi; \
	  echo "simulator exit status $$status"; echo "$(2) FAIL"; exit 1; \
	fi; \
	echo "simulated in $$(( $$(date +%s) - start )) s"; \
	tail -n 1 $(1)/sim.log; \
	tail -n 1 $(1)/sim.log | grep -qx "$(2) PASS" && exit 0; \
	tail -n 1 $(1)/sim.log | grep -qx "$(2) FAIL" || echo "$(2) FAIL"; \
	exit 1
endef

# SCAN SHIFT
CHAINS ?= build/gcr/$(VARIANT)/scan_chains.txt
SHIFT_RUN ?= $(GATESIM)/scan-shift

scan-shift:
	$(call gate_prepare,$(SHIFT_RUN),SCAN SHIFT)
	@test -f $(CHAINS) || { echo "no chain report at $(CHAINS)"; echo "SCAN SHIFT FAIL"; exit 1; }
	@$(PYTHON) tests/gate/scan_chains.py $(CHAINS) $(call gate_netlist,$(SHIFT_RUN)) --plusargs $(SHIFT_RUN)/plusargs \
	  || { echo "SCAN SHIFT FAIL"; exit 1; }
	$(call gate_compile,$(SHIFT_RUN),SCAN SHIFT,scan_shift_tb)
	$(call gate_run,$(SHIFT_RUN),SCAN SHIFT,scan_shift_tb,$(SHIFT_RUN)/plusargs)

# X CHECK
X_RUN ?= $(GATESIM)/x-check

x-check:
	$(call gate_prepare,$(X_RUN),X CHECK)
	$(call gate_compile,$(X_RUN),X CHECK,x_check_tb)
	$(call gate_run,$(X_RUN),X CHECK,x_check_tb)

# Icarus cannot read the package's packed array parameters, so the RTL is
# elaborated by Yosys first and simulated with the same testbench. The
# macros and the clock gate cell stay as instances of the kit's models.
RTL_ELABORATED = $(GATESIM)/rtl/gcr_top.v
GATE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(GATE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
GATE_RTL = rtl/gcr_pkg.sv $(filter-out rtl/gcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

x-check-rtl:
	@rm -rf $(dir $(RTL_ELABORATED)) && mkdir -p $(dir $(RTL_ELABORATED))
	@yosys -m slang -q -l $(dir $(RTL_ELABORATED))yosys.log -p "\
	  $(foreach lib,$(GATE_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top gcr_top -G STREAMS=$(or $(STREAMS),4) $(GATE_RTL) \
	    $(addprefix --blackboxed-module ,$(GATE_MACROS) sg13g2_slgcp_1); \
	  proc; bwmuxmap; opt_clean; write_verilog -noattr $(RTL_ELABORATED)" \
	  || { echo "RTL elaboration failed"; echo "X CHECK FAIL"; exit 1; }
	@$(MAKE) --no-print-directory x-check NETLIST=$(RTL_ELABORATED) X_RUN=$(GATESIM)/x-check-rtl

# SELF-TESTS
# Each bad input must be reported as FAIL, with the fault at the place where
# it was made and nowhere else.
SELFTEST_RUN = $(GATESIM)/selftest
SELFTEST_CHAIN ?= 3

scan-shift-selftest:
	@rm -rf $(SELFTEST_RUN)/scan && mkdir -p $(SELFTEST_RUN)/scan
	@test -f $(CHAINS) || { echo "no chain report at $(CHAINS)"; echo "SCAN SHIFT SELFTEST FAIL"; exit 1; }
	@$(if $(filter %.odb,$(NETLIST)),NETLIST_ODB=$(NETLIST) NETLIST_OUT=$(SELFTEST_RUN)/scan/netlist.v \
	  openroad -exit -no_splash tests/gate/write_netlist.tcl > $(SELFTEST_RUN)/scan/netlist.log 2>&1,true) \
	  && $(PYTHON) tests/gate/netlist_faults.py cut-chain --netlist $(call gate_netlist,$(SELFTEST_RUN)/scan) \
	    --chains $(CHAINS) --chain $(SELFTEST_CHAIN) --out $(SELFTEST_RUN)/scan/cut.v \
	  || { echo "SCAN SHIFT SELFTEST FAIL"; exit 1; }
	@awk '$$1 == "chain" && $$2 == 8 { $$4 = $$4 + 1 } { print }' $(CHAINS) > $(SELFTEST_RUN)/scan/long.txt
	@awk '$$1 == "chain" && $$2 == 5 { NF = 5 } { print }' $(CHAINS) > $(SELFTEST_RUN)/scan/short_line.txt
	@failed=0; \
	expect() { \
	  name=$$1; chain=$$2; shift 2; \
	  if $(MAKE) --no-print-directory scan-shift SHIFT_RUN=$(SELFTEST_RUN)/scan/$$name "$$@" > $(SELFTEST_RUN)/scan/$$name.log 2>&1; then \
	    echo "$$name: the check passed"; failed=1; return; fi; \
	  grep -qx 'SCAN SHIFT FAIL' $(SELFTEST_RUN)/scan/$$name.log || { echo "$$name: no FAIL line"; failed=1; return; }; \
	  if [ -n "$$chain" ]; then \
	    bad=$$(grep -E '^chain [0-9] .*FAIL$$' $(SELFTEST_RUN)/scan/$$name.log | awk '{ print $$2 }' | tr '\n' ' '); \
	    [ "$$bad" = "$$chain " ] || { echo "$$name: chains failing are '$$bad', not $$chain"; failed=1; return; }; \
	  fi; \
	  echo "$$name: reported FAIL as expected"; \
	  grep -E '^chain [0-9] .*FAIL$$|not understood|^no chain report|^timed out' $(SELFTEST_RUN)/scan/$$name.log \
	    | sed 's/^/  /'; \
	}; \
	expect cut $(SELFTEST_CHAIN) NETLIST=$(SELFTEST_RUN)/scan/cut.v; \
	expect long 8 CHAINS=$(SELFTEST_RUN)/scan/long.txt; \
	expect short_line "" CHAINS=$(SELFTEST_RUN)/scan/short_line.txt; \
	expect no_report "" CHAINS=$(SELFTEST_RUN)/scan/absent.txt; \
	expect timeout "" GATESIM_TIMEOUT=2; \
	if [ $$failed -eq 0 ]; then echo "SCAN SHIFT SELFTEST PASS"; else echo "SCAN SHIFT SELFTEST FAIL"; exit 1; fi

x-check-selftest:
	@rm -rf $(SELFTEST_RUN)/x && mkdir -p $(SELFTEST_RUN)/x
	@test -f $(NETLIST) || { echo "no netlist at $(NETLIST)"; echo "X CHECK SELFTEST FAIL"; exit 1; }
	@$(if $(filter %.odb,$(NETLIST)),NETLIST_ODB=$(NETLIST) NETLIST_OUT=$(SELFTEST_RUN)/x/netlist.v \
	  openroad -exit -no_splash tests/gate/write_netlist.tcl > $(SELFTEST_RUN)/x/netlist.log 2>&1,true) \
	  && $(PYTHON) tests/gate/netlist_faults.py unknown-output --netlist $(call gate_netlist,$(SELFTEST_RUN)/x) \
	    --port rec_valid --clock clk --out $(SELFTEST_RUN)/x/step.v \
	  && $(PYTHON) tests/gate/netlist_faults.py unknown-output --netlist $(SELFTEST_RUN)/x/step.v \
	    --port irq --clock hclk --out $(SELFTEST_RUN)/x/unknown.v \
	  || { echo "X CHECK SELFTEST FAIL"; exit 1; }
	@failed=0; \
	expect() { \
	  name=$$1; outputs=$$2; shift 2; log=$(SELFTEST_RUN)/x/$$name.log; \
	  if $(MAKE) --no-print-directory x-check X_RUN=$(SELFTEST_RUN)/x/$$name "$$@" > $$log 2>&1; then \
	    echo "$$name: the check passed"; failed=1; return; fi; \
	  grep -qx 'X CHECK FAIL' $$log || { echo "$$name: no FAIL line"; failed=1; return; }; \
	  if [ -n "$$outputs" ]; then \
	    bad=$$(awk 'NF == 4 && $$2 ~ /^h?clk$$/ && $$4 > 0 { print $$1 }' $$log | tr '\n' ' '); \
	    [ "$$bad" = "$$outputs " ] || { echo "$$name: outputs judged unknown are '$$bad', not '$$outputs'"; \
	      failed=1; return; }; \
	  fi; \
	  echo "$$name: reported FAIL as expected"; \
	  grep -E '^timed out' $$log | sed 's/^/  /'; \
	  awk 'NF == 4 && $$2 ~ /^h?clk$$/ { print "  " $$0 }' $$log; \
	}; \
	expect unknown "rec_valid irq" NETLIST=$(SELFTEST_RUN)/x/unknown.v; \
	expect timeout "" GATESIM_TIMEOUT=0.5; \
	if [ $$failed -eq 0 ]; then echo "X CHECK SELFTEST PASS"; else echo "X CHECK SELFTEST FAIL"; exit 1; fi
