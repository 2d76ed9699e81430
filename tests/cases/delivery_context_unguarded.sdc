# Functional context without its library guard, and with a port that the block lacks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
