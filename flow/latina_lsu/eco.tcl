# Timing repair on the routed database of latina_lsu, one mode a session

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
set source_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "final"}]
set mode [file rootname [file tail $sdc_file]]
load_corners $source_db
read_built_constraints
set block [ord::get_db_block]
set reports [stage_dir eco]

# Timing on extracted wires, as sign-off sees it
use_extraction_rules $platform/rcx_patterns.rules
extract_for_timing
read_built_constraints
lassign [corner_slack slow max] setup_worst
set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {lindex [corner_slack $corner min] 0}]]
puts [format "eco: %s on the routed design, setup %.1f ps at SS, hold %.1f ps at the worst corner" $mode $setup_worst $hold_worst]
if {$setup_worst >= 0.0 && $hold_worst >= 0.0} {
  puts "eco: nothing to fix in $mode, the database is left as it is"
  exit
}

# Cells and connections before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

# Repair
# Fillers go first to free the rows. Hold aims 5 ps past zero, for the reroute of the touched nets.
remove_fillers
global_route -start_incremental
if {$setup_worst < 0.0} {
  repair_timing -setup -skip_pin_swap -skip_last_gasp
}
if {$hold_worst < 0.0} {
  repair_timing -hold -hold_margin 5
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires: new nets, nets whose pins changed, and nets of cells that moved or changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $moved] cells new, moved or resized, $touched nets to route again"

# Route of the touched nets
file delete $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set overflow [marker_count $reports/congestion.rpt]
if {$overflow > 0} {
  error "eco: the incremental global route overflows on $overflow gcell edges"
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
mend_route_markers

fill_and_check eco $reports

save_stage eco

extract_for_timing
read_built_constraints
lassign [corner_slack slow max] setup_worst
set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {lindex [corner_slack $corner min] 0}]]
puts [format "eco: %s after the repair, setup %.1f ps at SS, hold %.1f ps at the worst corner" $mode $setup_worst $hold_worst]
write_stage_reports $reports [hold_buffer_kinds $placed hold*]
