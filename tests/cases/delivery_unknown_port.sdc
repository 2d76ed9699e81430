# Functional constraints that name a load port the netlist does not have
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 500 -clock clk [get_ports ld_req_valid]
