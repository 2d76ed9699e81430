# Functional mode

# The root clock mux selects scan_clk only for test_mode and scan_en together, so test_mode alone holds it on clk
# and scan_en stays free. Its tree to every scan enable and clock-gate test pin is then timed on the core clock.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] latina_lsu_functional.tcl]
