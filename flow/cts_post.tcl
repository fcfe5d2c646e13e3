# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that at_mean_arrival gives the
# port delays against the mean register arrival. SDC_FILE is unset here.
set ::clock_tree_built 1
read_sdc $::env(GCR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# SUPPLIES
global_connect
