# TEST PINS
# Capture runs at the functional periods with test_mode high, which passes
# rst_n around both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS, PORTS AND EXCEPTIONS
source [file join [file dirname [info script]] gcr_func.sdc]
