# Synthesis of latina_lsu at the slow corner, run by gatesyn from the repository root
set out $::env(SYNTH_OUT)
set_thread_count 4

# Libraries, with the macro views last because the first file sets the units
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEF)
flow_source $::env(SYNTH_RC)

# Cells that layout cannot use
# Plain flops are limited to DFFHQNx1 to x3, which the layout swaps one for one to SDFHx1 to x3 after the
# floorplan. Clock gates come only from the clock gate wrapper.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL* ICG*
}

# Design
read_rtl -top latina_lsu -ignore_assertions {*}$::env(SYNTH_SOURCES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode, with the ideal clocks of placement
set clock_tree_built 0
set read_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend read_dirs -read_dir $folder
}
read_sdc {*}$read_dirs $::env(SYNTH_SDC)

# Margin for placement
# Cells get a late derate of 10% here, 5% over sign-off's, as room for what placement and its repair lose. Of the
# settings tried on the first placements, this one with high effort gave the best placed slack.
set_timing_derate -late -cell_delay 1.10

# Best of four draws
# The netlist hangs on the order in which gatesyn meets the gates, and any change of the RTL draws it anew. At 1 GHz
# one draw came out 60 ps short of the clock by the estimate where the best of four met it, so four are built
# and the one that rates best by the estimate is kept.
synthesize -effort high -tries 4 -stages $out/stages
write_netlist $out/latina_lsu.v

# Reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/worst_paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {[string match fakeram* $master]} {
    incr macros
  }
}
set standard 0
foreach count [dict values $counts] {
  incr standard $count
}
set report [open $out/vt_mix.rpt w]
puts $report [format "%-6s %8s %7s" Vt cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts $report [format "%-6s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($standard, 1)}]]
}
puts $report [format "%-6s %8d" macros $macros]
puts $report [format "%-6s %8d" total [expr {$standard + $macros}]]
close $report
