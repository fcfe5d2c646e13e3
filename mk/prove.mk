# READ-VALID REGISTER WITHOUT ITS RESET
# A miter of the descriptor table against a copy whose rvalid_q has lost its
# reset, behind the core reset synchronizer, proved by k-induction with
# test_mode low. The self-test frees test_mode and must see rvalid differ.
PROVE_RVALID_DIR = build/prove-rvalid
PROVE_RVALID_COPY = $(PROVE_RVALID_DIR)/gcr_descriptor_table_lost_reset.sv
PROVE_RVALID_FILES = tests/formal/rvalid.sby tests/formal/rvalid_miter.sv tests/formal/rvalid_macro_stub.sv

.PHONY: prove-rvalid prove-rvalid-selftest

$(PROVE_RVALID_COPY): rtl/gcr_descriptor_table.sv scripts/rvalid_lost_reset.py
	@mkdir -p $(PROVE_RVALID_DIR)
	$(PYTHON) scripts/rvalid_lost_reset.py $< $@

# sby's own verdict is read from its status file, so that an error, a time-out
# or an undecided induction fails the target.
prove-rvalid: $(PROVE_RVALID_COPY) $(PROVE_RVALID_FILES)
	@sby -f -d $(PROVE_RVALID_DIR)/functional tests/formal/rvalid.sby functional \
	  > $(PROVE_RVALID_DIR)/functional.log 2>&1; result=$$?; \
	grep -E '\] (summary|DONE)' $(PROVE_RVALID_DIR)/functional.log; \
	status=$$(cut -d ' ' -f 1 $(PROVE_RVALID_DIR)/functional/status 2>/dev/null); \
	if [ $$result -ne 0 ] || [ "$$status" != PASS ] \
	  || ! grep -q 'summary: successful proof by k-induction' $(PROVE_RVALID_DIR)/functional.log; then \
	  echo "sby gave exit code $$result and status '$$status'"; echo "PROVE RVALID FAIL"; exit 1; fi; \
	echo "PROVE RVALID PASS"

prove-rvalid-selftest: $(PROVE_RVALID_COPY) $(PROVE_RVALID_FILES)
	@sby -f -d $(PROVE_RVALID_DIR)/scan tests/formal/rvalid.sby scan \
	  > $(PROVE_RVALID_DIR)/scan.log 2>&1; result=$$?; \
	grep -E '\] (summary|DONE)' $(PROVE_RVALID_DIR)/scan.log; \
	status=$$(cut -d ' ' -f 1 $(PROVE_RVALID_DIR)/scan/status 2>/dev/null); \
	if [ $$result -ne 2 ] || [ "$$status" != FAIL ]; then \
	  echo "sby gave exit code $$result and status '$$status', not a failed proof"; \
	  echo "PROVE RVALID SELFTEST FAIL"; exit 1; fi; \
	failed=$$(grep -o 'failed assertion [^ ]*' $(PROVE_RVALID_DIR)/scan.log | sort -u); \
	if [ "$$failed" != "failed assertion rvalid_miter.rvalid_equal" ]; then \
	  echo "expected only rvalid_equal to fail, got: $$failed"; echo "PROVE RVALID SELFTEST FAIL"; exit 1; fi; \
	echo "PROVE RVALID SELFTEST PASS"
