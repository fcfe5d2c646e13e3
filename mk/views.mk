# HAND-OFF VIEWS
# The views are written from the final database of FLOW_WORK as it stands. The
# target checks that the final results exist and never runs an earlier stage,
# because a changed input anywhere in the tree would otherwise start a rebuild.
VIEWS = $(abspath $(FLOW_WORK))/views
VIEWS_WORK = $(abspath $(FLOW_WORK))/views-work
VIEWS_FINAL = $(abspath $(FLOW_RESULTS))
VIEWS_SCRIPTS = $(CURDIR)/scripts/views
VIEW_MODES = func shift capture
VIEW_CORNERS = slow typ fast
VIEW_FILES = gcr_top.gds gcr_top.v gcr_top.lef gcr_top_pins.csv \
             $(foreach corner,$(VIEW_CORNERS),gcr_top_$(corner).spef) \
             $(foreach corner,$(VIEW_CORNERS),gcr_top_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),gcr_top_$(mode).sdc)

# WORK_HOME is given again after ORFS's own, so that an absolute FLOW_WORK
# (a scratch copy of a run) works too.
VIEWS_ORFS = VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEW_MODES="$(VIEW_MODES)" \
             $(ORFS) WORK_HOME=$(abspath $(FLOW_WORK)) run

.PHONY: views

views:
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -s $(VIEWS_FINAL)/$$file || { \
	    echo "views: $(VIEWS_FINAL)/$$file is missing, run make finish VARIANT=$(VARIANT) first" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)

# LAYOUT, NETLIST AND PARASITICS
# The platform has one set of extraction rules. As in sign-off, the slow and
# fast SPEF scale its capacitance by 1.12 and 0.88 through the unit line.
	cp $(VIEWS_FINAL)/6_final.gds $(VIEWS)/gcr_top.gds
	cp $(VIEWS_FINAL)/6_final.v $(VIEWS)/gcr_top.v
	for entry in slow:1.12 typ:1 fast:0.88; do \
	  sed -e "s/^\*C_UNIT 1 PF$$/*C_UNIT $${entry#*:} PF/" $(VIEWS_FINAL)/6_final.spef > $(VIEWS)/gcr_top_$${entry%:*}.spef; \
	  grep -q "^\*C_UNIT $${entry#*:} PF$$" $(VIEWS)/gcr_top_$${entry%:*}.spef || { echo "views: no C_UNIT line to scale" >&2; exit 1; }; \
	done

# CONSTRAINTS
	$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_SCRIPTS)/clocks.tcl RUN_LOG_NAME_STEM=7_1_views_clocks
	for mode in $(VIEW_MODES); do \
	  $(PYTHON) $(VIEWS_SCRIPTS)/flatten_sdc.py flow/constraints/gcr_$$mode.sdc --signoff-mode $$mode \
	    --references $(VIEWS_WORK)/reference_pins.txt --out $(VIEWS)/gcr_top_$$mode.sdc || exit 1; \
	done
	$(PYTHON) $(VIEWS_SCRIPTS)/flatten_sdc.py flow/constraints/gcr_func.sdc --drop-driving-cell \
	  --references $(VIEWS_WORK)/reference_pins.txt --out $(VIEWS_WORK)/liberty.sdc

# ABSTRACT AND PIN TABLE
	$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=7_2_views_abstract
	$(PYTHON) $(VIEWS_SCRIPTS)/abstract_lef.py $(VIEWS_WORK)/gcr_top.raw.lef \
	  --outline $(VIEWS_WORK)/outline.txt --out $(VIEWS)/gcr_top.lef
	$(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_lef.tcl RUN_LOG_NAME_STEM=7_3_views_check_lef

# TIMING MODELS
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(VIEWS_ORFS) RUN_SCRIPT=$(VIEWS_SCRIPTS)/liberty.tcl \
	    RUN_LOG_NAME_STEM=7_4_views_$$corner || exit 1; \
	done

# CHECK
	@for file in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "views: $$file is missing or empty" >&2; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"
