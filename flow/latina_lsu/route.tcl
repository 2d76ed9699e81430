# Routing of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
load_corners cts
read_built_constraints
set block [ord::get_db_block]
set reports [stage_dir route]
set platform_rules $platform/rcx_patterns.rules

# Layers
# Signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry the supply straps alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Global route
# M2 and M3 keep a share of their tracks for the pin access of the dense queue rows. A placement that
# overflows those shares by a few edges is routed again with smaller ones, since the edges still have
# free tracks. Overflow at the smallest shares stops the run here.
set_global_routing_layer_adjustment M4-M7 0.0
foreach {m2_share m3_share} {0.25 0.1 0.15 0.05 0.1 0.0 0.05 0.0 0.0 0.0} {
  drop_route_markers
  file delete $reports/congestion.rpt
  set_global_routing_layer_adjustment M2 $m2_share
  set_global_routing_layer_adjustment M3 $m3_share
  global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
  set overflow [marker_count $reports/congestion.rpt]
  puts "route: global route overflow on $overflow gcell edges, M2 share $m2_share, M3 share $m3_share"
  if {$overflow == 0} break
}
if {$overflow > 0} {
  error "route: the global route overflows"
}

# Repair on global routes
estimate_parasitics -global_routing
read_built_constraints
global_route -start_incremental
repair_design
# Ends that already miss hold are mended before the setup repair, which is taken back as a whole when it
# costs hold slack at ends that it cannot mend
repair_timing -hold -hold_margin 0 -setup_margin [hold_repair_setup_margin]
repair_timing -setup -skip_pin_swap -skip_last_gasp
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
# Hold is repaired at every corner, with 10 ps in hand for what detailed routing takes from the
# global-route estimate. Per endpoint at FF, run 07 lost 0.4 ps in the median, 8.8 ps at the 99th
# percentile and 15.6 ps at most between global route and sign-off. The few endpoints beyond the margin
# are repaired on the routed design below.
repair_timing -hold -hold_margin 10 -setup_margin [hold_repair_setup_margin]
set hold_buffers [hold_buffer_kinds $cells_before]
detailed_placement
check_placement -verbose
drop_route_markers
file delete $reports/congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
set overflow [marker_count $reports/congestion_repaired.rpt]
puts "route: global route overflow on $overflow gcell edges after repair"

# An incremental route that overflows gets one whole route again
if {$overflow > 0} {
  drop_route_markers
  file delete $reports/congestion_repaired.rpt
  global_route -congestion_report_file $reports/congestion_repaired.rpt -congestion_iterations 100
  set overflow [marker_count $reports/congestion_repaired.rpt]
  puts "route: global route overflow on $overflow gcell edges after a new route"
}
if {$overflow > 0} {
  error "route: the global route overflows after repair"
}
estimate_parasitics -global_routing
read_built_constraints

write_db $reports/${design}_global.odb
write_timing_summary $reports/global_summary.rpt
write_macro_clock_report $reports/global_macro_clock.tsv $reports/global_macro_hold.tsv $hold_buffers
puts "route: hold buffers $hold_buffers"

# Detailed routing only starts from a timing that is nearly met
set setup_floor -25.0
lassign [corner_slack slow max] setup_worst
set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {lindex [corner_slack $corner min] 0}]]
puts [format "route: on global routes setup %.1f ps at SS, hold %.1f ps at the worst corner" $setup_worst $hold_worst]
if {$setup_worst < $setup_floor || $hold_worst < 0.0} {
  error "route: timing on global routes is too far from met for detailed routing"
}

# Detailed route
# A run that does not converge in the time limit stops with its violations, which the checks below report.
detailed_route_within 4500 -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set violations [mend_route_markers]
puts "route: $violations violations left"

# Timing on extracted wires
# A miss is repaired on the routed design, which reroutes and extracts again. Hold keeps 4 ps here, because
# sign-off's hold at FF came within 3.5 ps of this extraction at 99% of run 07's endpoints.
use_extraction_rules $platform_rules
extract_for_timing
read_built_constraints
set routed_hold_margin 4.0
lassign [corner_slack slow max] setup_worst
set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {lindex [corner_slack $corner min] 0}]]
puts [format "route: on extracted wires setup %.1f ps at SS, hold %.1f ps at the worst corner" $setup_worst $hold_worst]
if {$setup_worst < 0.0 || $hold_worst < $routed_hold_margin} {
  repair_routed -rounds 3 -hold_margin $routed_hold_margin -repair_args {-skip_pin_swap} -extract_args [list -ext_model_file $platform_rules]
  set violations [mend_route_markers]
}

check_antennas -report_file $reports/antenna.rpt
set opens [wiring_faults]
detailed_route -check_only -output_drc $reports/drc_check.rpt
set violations [marker_count $reports/drc_check.rpt]
puts "route: $violations violations, $opens wiring faults"
if {$violations > 0 || $opens > 0} {
  error "route: the routed design has violations or wiring faults"
}

save_stage route

write_stage_reports $reports [hold_buffer_kinds {} hold*]
