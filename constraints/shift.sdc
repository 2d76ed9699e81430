# Scan shift mode

# The root clock mux selects scan_clk, and every clock gate passes it through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source [file join [file dirname [info script]] latina_lsu_common.tcl]

# Every port, half a shift period
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set shifted_inputs [get_ports * -filter "direction == input && name != clk && name != scan_clk && name != rst_n && name != ctrl_rst_n"]
set_input_delay {*}$shift -max 5000 $shifted_inputs
set_input_delay {*}$shift -min 0 $shifted_inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
