source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AT PLACEMENT
# The chains add a load to every flop output and put scan_en on every flop, so
# the design is repaired again before the setup repair. Both run against the
# placement parasitics before legalization, and hold waits for the tree.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_passes 500
