# Core and control clocks with the port budgets of the functional and capture modes

# Core clock
# A grade's own mode file sets core_period first, and every budget below is the same fraction of it in each grade.
if {![info exists core_period]} {
  set core_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]

# Control clock
# The control clock gate passes every other core pulse, so ctrl_clk rises with every second rising edge of clk and
# falls half a core period later, which is edges 1, 2 and 5 of clk. It is named on the gate cell's own output pin because
# sign-off reads the layout flat.
set control_gate u_ctrl_clock_gate.u_gate
create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} [get_pins $control_gate/GCLK]

source [file join [file dirname [info script]] latina_lsu_common.tcl]

# Budgets from the mean clock arrival at the registers: 40% of the core period west, 50% east, 44.8% north,
# half a core period south, and 45% of the control period on the configuration port
set west_budget [expr {$core_period * 2 / 5.0}]
set east_budget [expr {$core_period / 2.0}]
set north_budget [expr {$core_period * 448 / 1000.0}]
set config_budget [expr {$core_period * 9 / 10.0}]
set south_budget [expr {$core_period / 2.0}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# West: load, store and retirement
set_input_delay {*}$core -max $west_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_budget $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East: load results and ordering replays
set_output_delay {*}$core -max $east_budget $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North: L2 and snoop channels
set_input_delay {*}$core -max $north_budget $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max $north_budget $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South: configuration port on the control clock
set_input_delay {*}$control -max $config_budget $config_inputs
set_input_delay {*}$control -min 0 $config_inputs
set_output_delay {*}$control -max $config_budget $config_outputs
set_output_delay {*}$control -min 0 $config_outputs

# South: control phase and test ports, half a core period
set_input_delay {*}$core -max $south_budget [concat $phase_input $test_inputs]
set_input_delay {*}$core -min 0 [concat $phase_input $test_inputs]
set_output_delay {*}$core -max $south_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
