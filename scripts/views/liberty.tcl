# One corner a session, because with several loaded write_timing_model gives
# every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC has no set_driving_cell, because write_timing_model would add the
# clock port's driver to every arc.
read_sdc $::env(VIEWS_WORK)/liberty.sdc
read_spef $::env(VIEWS)/gcr_top_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gcr_top_$corner -cell_name gcr_top $::env(VIEWS)/gcr_top_$corner.lib
