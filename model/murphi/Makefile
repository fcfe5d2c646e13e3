# Murphi model checks, run by make model from the repository root
BUILD := ../../build/model-check
MODELS := messages groups
THREADS ?= 4
TIME_LIMIT ?= 300
CC := cc
CFLAGS := -O2 -mcx16

# FAULT=NAME turns on that fault switch in the build copies, and the run must then fail
FAULT ?=

.PHONY: all $(MODELS)

all: $(MODELS)

$(MODELS):
	mkdir -p $(BUILD)
	sed -e 's/^\(  $(or $(FAULT),NO_FAULT):.*\)false;/\1true; /' $@.m > $(BUILD)/$@.m
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A3 'error trace for' $(BUILD)/$@.log | head -4; \
	grep -E 'No error found|error\(s\) found|states, .* rules fired|^\s*cover' $(BUILD)/$@.log; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, verifier exit status $$status"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log; then echo "$@: FAIL, no verdict"; exit 1; fi; \
	echo "$@: PASS"
