# Scan capture mode

# Functional paths at speed with the test logic in place: the root clock mux stays on clk, scan flops take D and
# every clock gate follows its enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] latina_lsu_functional.tcl]
