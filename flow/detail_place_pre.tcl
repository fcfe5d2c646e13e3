# SETUP REPAIR AT PLACEMENT
# Sizing and buffering against the placement parasitics before legalization,
# so that the placed database is judged after the repair that the flow would
# otherwise leave to the clock tree stage. Hold is repaired after the tree.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 500
