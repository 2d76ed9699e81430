# Core and control clocks with the port budgets of the functional and capture modes

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Control clock
# The control clock gate passes every other core pulse, so ctrl_clk rises with every second rising edge of clk and
# falls half a core period later, which is edges 1, 2 and 5 of clk. It is named on the gate cell's own output pin because
# sign-off reads the layout flat.
set control_gate u_ctrl_clock_gate.u_gate
create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} [get_pins $control_gate/GCLK]

source [file join [file dirname [info script]] latina_lsu_common.tcl]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# West: load, store and retirement
set_input_delay {*}$core -max 500 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 500 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East: load results and ordering replays
set_output_delay {*}$core -max 625 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North: L2 and snoop channels
set_input_delay {*}$core -max 560 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 560 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South: configuration port on the control clock
set_input_delay {*}$control -max 1125 $config_inputs
set_input_delay {*}$control -min 0 $config_inputs
set_output_delay {*}$control -max 1125 $config_outputs
set_output_delay {*}$control -min 0 $config_outputs

# South: control phase and test ports, half a core period
set_input_delay {*}$core -max 625 [concat $phase_input $test_inputs]
set_input_delay {*}$core -min 0 [concat $phase_input $test_inputs]
set_output_delay {*}$core -max 625 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
