# FULL RUN AND SIGN-OFF
# make signoff rebuilds both revisions from their committed files to GDS and
# runs the sign-off command and the project's own checks on each. The base is
# placed first, because the reduced revision starts from its placed database.
# Then the two flows run side by side, and after both the checks of both
# revisions, because the reduced revision's pin check reads the base's final
# database. In each revision the own checks run beside the sign-off command,
# since they need only the final database. Each own check runs even when
# another fails, and the target fails if any of them did. Thread counts:
# FLOW_CORES for the base's flow, REDUCED_FLOW_CORES for the reduced
# revision's, SIGNOFF_CORES for each sign-off command; the own checks take one
# thread each.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT = build/signoff/gcr-$(VARIANT)
SIGNOFF_CORES ?= 8
REDUCED_FLOW_CORES ?= $(FLOW_CORES)
SIGNOFF_CONFIG = $(if $(filter base,$(VARIANT)),$(CONFIG),signoff/gcr-$(VARIANT).toml)

OUTLINE_REVISION = $(if $(filter reduced,$(VARIANT)),reduced,base)
SOURCES_TOML = $(if $(filter base,$(OUTLINE_REVISION)),signoff/gcr.sources.toml,signoff/gcr-reduced.sources.toml)
FINAL_OUTLINE = $(if $(filter base,$(OUTLINE_REVISION)),freeze,reduced)
BASE_OF_REDUCED = build/gcr/base
BASE_FINAL_ODB = $(BASE_OF_REDUCED)/results/ihp-sg13g2/gcr_top/base/6_final.odb
OWN_CHECKS = scan-shift x-check check-final antenna-strict $(if $(filter reduced,$(OUTLINE_REVISION)),pin-match)

.PHONY: signoff finish-both finish-base finish-reduced signoff-both signoff-base-checks signoff-reduced-checks signoff-variant signoff-checks signoff-run \
        own-checks $(addprefix timed-,signoff-run scan-shift x-check check-final antenna-strict pin-match) \
        power-sources check-sources check-final antenna-strict pin-match

signoff:
	$(MAKE) --no-print-directory place VARIANT=base
	$(MAKE) --no-print-directory -j 2 finish-both
	$(MAKE) --no-print-directory -j 2 signoff-both

finish-both: finish-base finish-reduced

finish-base:
	$(MAKE) --no-print-directory -j 1 finish VARIANT=base

finish-reduced:
	$(MAKE) --no-print-directory -j 1 finish VARIANT=reduced FLOW_CORES=$(REDUCED_FLOW_CORES)

signoff-both: signoff-base-checks signoff-reduced-checks

signoff-base-checks:
	$(MAKE) --no-print-directory signoff-checks VARIANT=base

signoff-reduced-checks:
	$(MAKE) --no-print-directory signoff-checks VARIANT=reduced

# One revision alone: its flow, then its checks.
signoff-variant: finish
	$(MAKE) --no-print-directory signoff-checks

# The sign-off command's verdict stands in its report, and its exit status
# does not stop the own checks.
signoff-checks:
	$(MAKE) --no-print-directory check-sources
	$(MAKE) --no-print-directory -k -j $(words timed-signoff-run $(OWN_CHECKS)) \
	  timed-signoff-run $(addprefix timed-,$(OWN_CHECKS))

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)

timed-signoff-run:
	-@mkdir -p $(dir $(SIGNOFF_OUT)); start=$$(date +%s); $(MAKE) --no-print-directory signoff-run > $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	  $(call stage_time,signoff-run,$$start,$$status); tail -n 40 $(SIGNOFF_OUT).log; exit $$status

# Each own check writes its output to build/own-checks/VARIANT/NAME.log and
# prints it when it ends, so that parallel checks do not interleave.
OWN_LOGS = build/own-checks/$(VARIANT)

$(addprefix timed-,scan-shift x-check check-final antenna-strict pin-match): timed-%:
	@mkdir -p $(OWN_LOGS) $(dir $(SIGNOFF_OUT)); start=$$(date +%s); \
	  $(MAKE) --no-print-directory $* > $(OWN_LOGS)/$*.log 2>&1; status=$$?; \
	  $(call stage_time,$*,$$start,$$status); \
	  echo "== $(VARIANT) $* (exit $$status)"; cat $(OWN_LOGS)/$*.log; exit $$status

own-checks: $(OWN_CHECKS)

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
