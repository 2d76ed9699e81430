# Final layout of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
load_corners route
read_built_constraints
set block [ord::get_db_block]
set reports [stage_dir final]

fill_and_check final $reports

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches
save_stage final

# Timing on extracted wires
use_extraction_rules $platform/rcx_patterns.rules
extract_for_timing
read_built_constraints
write_stage_reports $reports [hold_buffer_kinds {} hold*]
