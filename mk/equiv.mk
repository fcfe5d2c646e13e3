# SEQUENTIAL EQUIVALENCE OF THE CLOCK GATING
# The working rtl/ is proved equal to the reference commit's, with every clock
# gate read as a load enable on its input clock. The reference files come from
# git show, so the check needs the history back to that commit. The reference
# is release 1.2.2's ungated RTL with the later functional repairs ported to it
# line for line, on a side branch merged into main without its tree.
EQUIV_REFERENCE ?= b386158
EQUIV_DIR = build/equiv-gating
EQUIV_SEQ ?= 1
EQUIV_TIMEOUT ?= 3600
EQUIV_HOLD ?= scan_en
EQUIV_UNMATCHED ?=
EQUIV_FAULT_FILE ?= rtl/gcr_packer.sv
EQUIV_FAULT ?= s/assign crc_enable = take | pad_active | /assign crc_enable = take | /
EQUIV_FAULT_REGISTER ?= gen_stream\[[0-9]\]\.u_packer\.crc
EQUIV_OPTIONS = --reference $(EQUIV_REFERENCE) --seq $(EQUIV_SEQ) --timeout $(EQUIV_TIMEOUT) --hold $(EQUIV_HOLD) \
  $(if $(EQUIV_UNMATCHED),--unmatched $(EQUIV_UNMATCHED))

.PHONY: equiv-gating equiv-gating-selftest

equiv-gating:
	@mkdir -p $(EQUIV_DIR)
	$(PYTHON) scripts/equiv_gating.py $(EQUIV_OPTIONS) --working . --out $(EQUIV_DIR)/proof 2>&1 | tee $(EQUIV_DIR)/proof.txt; \
	  exit $${PIPESTATUS[0]}

# The fault is applied to a copy of the working RTL, and the proof must fail on
# it with the faulty registers unproved. A crash or a time-out is no pass.
equiv-gating-selftest:
	@rm -rf $(EQUIV_DIR)/selftest-rtl && mkdir -p $(EQUIV_DIR)/selftest-rtl
	@cp -r rtl design.json $(EQUIV_DIR)/selftest-rtl/
	@sed -i '$(EQUIV_FAULT)' $(EQUIV_DIR)/selftest-rtl/$(EQUIV_FAULT_FILE)
	@! cmp -s $(EQUIV_FAULT_FILE) $(EQUIV_DIR)/selftest-rtl/$(EQUIV_FAULT_FILE) \
	  || { echo "the fault '$(EQUIV_FAULT)' changes nothing in $(EQUIV_FAULT_FILE)"; echo "EQUIV GATING SELFTEST FAIL"; exit 1; }
	@$(PYTHON) scripts/equiv_gating.py $(EQUIV_OPTIONS) --working $(EQUIV_DIR)/selftest-rtl --out $(EQUIV_DIR)/selftest \
	  > $(EQUIV_DIR)/selftest.txt 2>&1; result=$$?; \
	cat $(EQUIV_DIR)/selftest.txt; \
	if [ $$result -ne 1 ]; then echo "the proof gave exit code $$result, not a failed proof"; echo "EQUIV GATING SELFTEST FAIL"; exit 1; fi; \
	grep -Eq '^equiv-gating: unproved register $(EQUIV_FAULT_REGISTER) ' $(EQUIV_DIR)/selftest.txt \
	  || { echo "no unproved register matches $(EQUIV_FAULT_REGISTER)"; echo "EQUIV GATING SELFTEST FAIL"; exit 1; }; \
	echo "EQUIV GATING SELFTEST PASS"
