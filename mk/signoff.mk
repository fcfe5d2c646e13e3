# FULL RUN AND SIGN-OFF
# make signoff rebuilds both revisions from their committed files to GDS, the
# base first because the reduced revision starts from its final database, and
# runs the sign-off command and the project's own checks on each. Each own
# check runs even when an earlier one fails, and the target fails if any of
# them did.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT = build/signoff/gcr-$(VARIANT)
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIG = $(if $(filter base,$(VARIANT)),$(CONFIG),signoff/gcr-$(VARIANT).toml)
SOURCES_TOML = $(if $(filter base,$(VARIANT)),signoff/gcr.sources.toml,signoff/gcr-$(VARIANT).sources.toml)
FINAL_OUTLINE = $(if $(filter base,$(VARIANT)),freeze,$(VARIANT))
BASE_FINAL_ODB = build/gcr/base/results/ihp-sg13g2/gcr_top/base/6_final.odb

.PHONY: signoff signoff-variant signoff-run own-checks power-sources check-sources check-final antenna-strict pin-match

signoff:
	status=0; \
	for variant in base reduced; do \
	  $(MAKE) --no-print-directory signoff-variant VARIANT=$$variant || status=1; \
	done; \
	exit $$status

signoff-variant: finish
	$(MAKE) --no-print-directory check-sources
	-$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory -k own-checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)

own-checks: scan-shift x-check check-final antenna-strict $(if $(filter reduced,$(VARIANT)),pin-match)

# SUPPLY FEED POINTS
power-sources:
	openroad -python -exit -no_splash scripts/power_sources.py --odb $(FINAL_ODB) --out $(SOURCES_TOML)

check-sources:
	openroad -python -exit -no_splash scripts/power_sources.py --odb $(FINAL_ODB) --out $(SOURCES_TOML) --check

# FLOORPLAN, UTILIZATION AND SCAN ON THE FINAL DATABASE
check-final:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(FINAL_ODB) --stage final \
	  --outline $(FINAL_OUTLINE) --require-chains

# STRICT ANTENNA DECK
antenna-strict:
	scripts/antenna_strict.sh $(FINAL_GDS) build/antenna-strict/$(VARIANT)

# PINS AGAINST THE BASE
# Every kept pin must match the base's in layer, shape and place, and every
# south pin must sit exactly the strip's height higher. The self-test moves
# one pin by a database unit and must see it.
pin-match:
	openroad -python -exit -no_splash scripts/pin_match.py --base $(BASE_FINAL_ODB) --reduced $(FINAL_ODB)
	openroad -python -exit -no_splash scripts/pin_match.py --base $(BASE_FINAL_ODB) --reduced $(FINAL_ODB) --self-test
