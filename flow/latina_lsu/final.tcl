# Final layout of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
load_corners route
read_built_constraints
set block [ord::get_db_block]
set reports [stage_dir final]

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold flavour, with no metal beyond the
# rails. Decap cells are left out, because added after routing they can break spacing to the wires.
filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Checks of the filled design
detailed_route -check_only -output_drc $reports/drc.rpt
set violations [marker_count $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set opens [check_wiring]
puts "final: $violations violations, $antennas antenna violations, $opens wiring faults"
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  error "final: the filled design has violations, antenna faults or wiring faults"
}

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches
save_stage final

# Timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_stage_reports $reports [hold_buffer_kinds {} hold*]
