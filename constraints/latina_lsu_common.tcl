# Settings shared by every mode, read after the mode's clocks and case analysis

# Port groups
set clock_ports [get_ports {clk scan_clk}]
set reset_ports [get_ports {rst_n ctrl_rst_n}]
set west_inputs [get_ports {ld_* st_* rob_*} -filter "direction == input"]
set west_outputs [get_ports {ld_* st_*} -filter "direction == output"]
set east_outputs [get_ports {ldr_* ord_*}]
set north_inputs [get_ports {l2_* snp_*} -filter "direction == input"]
set north_outputs [get_ports {l2_* snp_*} -filter "direction == output"]
set config_inputs [get_ports cfg_* -filter "direction == input"]
set config_outputs [get_ports cfg_* -filter "direction == output"]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]
set phase_input [get_ports ctrl_clk_phase]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports * -filter "direction == input && name != clk && name != scan_clk"]
set_load 10 $east_outputs
set_load 5 [concat $west_outputs $north_outputs $config_outputs $test_outputs]

# Uncertainty
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation, with more on the macros because they have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Reset inputs
# Both resets are asynchronous at the pins and pass two-flop synchronizers inside, so they get a bound of one
# core period to the first stage in place of a port budget, and no hold check.
if {![info exists core_period]} {
  set core_period 1250
}
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Macro clock lead before the tree
# The tree will clock every macro about 80 ps ahead of the registers that drive it (45 ps at FF), so that the
# macros' 50 ps input hold is met by skew. Synthesis and placement see that lead here as an ideal latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set_clock_latency -80 [get_pins -of_objects $macros -filter "name == clk"]
}
