# Stage reports of the ECO round's database
# They are written in a session of their own: in a session that has edited the netlist, the timer lost the
# registers that drive the macros after a port buffer went in.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
load_corners $::env(ECO_INPUT)
read_built_constraints
set reports [stage_dir eco]

use_extraction_rules $platform/rcx_patterns.rules
extract_for_timing
read_built_constraints
write_stage_reports $reports [hold_buffer_kinds {} hold*]
