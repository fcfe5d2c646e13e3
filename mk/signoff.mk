# FULL RUN AND SIGN-OFF
# make signoff rebuilds the level from its committed files to GDS, then runs
# the sign-off command and the project's own checks. Each own check runs even
# when an earlier one fails, and the target fails if any of them did.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT = build/signoff/gcr-$(VARIANT)
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-run own-checks power-sources check-sources check-final antenna-strict

signoff: finish
	$(MAKE) --no-print-directory check-sources
	-$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory -k own-checks

signoff-run:
	signoff run $(CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)

own-checks: scan-shift x-check check-final antenna-strict

# SUPPLY FEED POINTS
power-sources:
	openroad -python -exit -no_splash scripts/power_sources.py --odb $(FINAL_ODB) --out signoff/gcr.sources.toml

check-sources:
	openroad -python -exit -no_splash scripts/power_sources.py --odb $(FINAL_ODB) --out signoff/gcr.sources.toml --check

# FLOORPLAN, UTILIZATION AND SCAN ON THE FINAL DATABASE
check-final:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(FINAL_ODB) --stage final \
	  --outline freeze --require-chains

# STRICT ANTENNA DECK
antenna-strict:
	scripts/antenna_strict.sh $(FINAL_GDS) build/antenna-strict
