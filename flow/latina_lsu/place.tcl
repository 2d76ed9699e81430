# Placement of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
load_stage floorplan
set block [ord::get_db_block]
set reports [stage_dir place]

# First placement, for the scan chains
# A target density of 0.75 packs the tag engine and lock table closer than the stock 0.6, whose paths
# cross the tag pair; over three seeds of the first full netlist it gave -8 to -25 ps of setup slack,
# against -45 to -75 ps.
set density 0.75
global_placement -density $density -skip_io
stitch_scan_chains $reports/scan_chains.json
build_scan_enable_tree

# Timing-driven placement of the stitched netlist
hold_scan_enable_tree 1
global_placement -density $density -timing_driven -incremental
hold_scan_enable_tree 0
strip_scan_enable_tree
rehome_scan_enable_loads [ord::microns_to_dbu 40]

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
size_scan_enable_port_buffer 1
repair_design

# Legalization stretches a few nets past their slew limit, so repair runs once more on legal places.
# It can also carry scan enable loads far from their leaf: one flop 98 um away took 440 ps of insertion at
# 1 GHz behind a BUFx2 that repair gave it, against the 420 ps target. Such loads are hung on a nearer net
# of the tree, repair buffers included, before that repair.
detailed_placement
rehome_scan_enable_loads [ord::microns_to_dbu 40]
estimate_parasitics -placement
repair_design
detailed_placement
size_scan_enable_port_buffer 0
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage place

# Reports at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Worst slack at SS of each port class, to the registers from its inputs and from the registers to its outputs
set port_classes {
  west_inputs {ld_* st_* rob_*} input
  west_outputs {ld_* st_*} output
  east_outputs {ldr_* ord_*} output
  north_inputs {l2_* snp_*} input
  north_outputs {l2_* snp_*} output
  config_inputs cfg_* input
  config_outputs cfg_* output
  phase_and_test_inputs {ctrl_clk_phase test_mode scan_in[*]} input
  scan_enable scan_en input
  test_outputs scan_out[*] output
}
set class_report [open $reports/port_classes.rpt w]
puts $class_report [format "%-22s %6s %10s  %s" class ports slack_ps "worst path"]
foreach {class patterns direction} $port_classes {
  set ports [get_ports $patterns -filter "direction == $direction"]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1] 0]
  set points [get_property $path points]
  puts $class_report [format "%-22s %6d %10.1f  %s to %s" $class [llength $ports] [get_property $path slack] \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}
close $class_report

# Insertion of the scan_en tree at SS, from its pin to every scan enable and clock-gate test pin
set enable_paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set enable_report [open $reports/scan_enable.tsv w]
puts $enable_report "pin\tinsertion_ps"
foreach path $enable_paths {
  set points [get_property $path points]
  set insertion [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $enable_report [format "%s\t%.1f" [get_full_name [get_property $path endpoint]] $insertion]
}
close $enable_report

# Unconstrained endpoints stop the flow, but for the first synchronizer stages, which the SDC bounds by
# set_max_delay alone with no hold check
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set first_stages [synchronizer_inputs]
set unconstrained {}
set report_file [open $reports/unconstrained.rpt]
foreach line [split [read $report_file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  set inst [$block findInst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
  if {$inst eq "NULL" || ![dict exists $first_stages $inst]} {
    lappend unconstrained $endpoint
  }
}
close $report_file
if {[llength $unconstrained] > 0} {
  error "place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt

# Congestion of a trial global route, not kept
global_route -verbose -allow_congestion
