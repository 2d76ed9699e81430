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

# Hold margin of the round
# A mode whose hold is under 5 ps at any corner is repaired up to it. Run 11's 800 MHz layout reached sign-off
# with +1.2 ps in shift at FF, from input ports to registers clocked after the mean arrival, which the routed
# design's +2.0 ps had already shown.
set hold_aim 5.0

# Input ports that reach logic other than a buffer
# Timing repair can take a port buffer out where it splits the port's loads, so the port then meets logic.
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $logic] > 0} {
    lappend bare_ports [list $bterm $logic]
  }
}

# Registers whose clock arrives far from the mean
# Sign-off holds every register on a port path near the mean arrival of its clock at every corner, within 5% of
# the core period (62.5 ps at 800 MHz, 50 ps at 1 GHz). Registers past 4% of the period of the mode's fastest
# clock get the clock buffer that drives them one size larger.
set fastest_period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set skew_aim [expr {0.04 * $fastest_period}]
set clock_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set late_drivers [dict create]
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set pins [lmap pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match fakeram* $master] || [string match ICG* $master] ? [continue] : $pin}
  }]
  if {[llength $pins] < 2} continue
  # A register that the clock does not reach in this mode, such as the phase register in shift, is left out
  set pins [lmap pin $pins {expr {[catch {clock_arrival $pin slow late}] ? [continue] : $pin}}]
  if {[llength $pins] < 2} continue
  foreach corner {slow typical fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner late}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin $pins arrival $arrivals {
      if {$arrival - $mean <= $skew_aim} continue
      set driver [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
      dict set late_drivers [$driver getName] $driver
      puts [format "eco: %s at %.1f ps against a mean of %.1f ps at %s, driven by %s" [get_full_name $pin] $arrival \
        $mean $corner [$driver getName]]
    }
  }
}

puts "eco: [llength $bare_ports] input ports without a buffer, [dict size $late_drivers] clock buffers to enlarge"
if {$setup_worst >= 0.0 && $hold_worst >= $hold_aim && [llength $bare_ports] == 0 && [dict size $late_drivers] == 0} {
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
# Fillers go first to free the rows, and the clock leaf rows are blocked again until the refill. Hold aims
# 5 ps past zero, for the reroute of the touched nets.
remove_fillers
block_clock_leaf_rows
global_route -start_incremental

# A buffer at each bare port takes over its logic loads, placed at the port's pin
set port_index 0
foreach entry $bare_ports {
  lassign $entry bterm logic
  set name "port_buffer_$port_index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $branch
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $branch
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_index
}

# Clock buffers of the late registers, one size up in the same flavour
dict for {name driver} $late_drivers {
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size flavour]} {
    puts "eco: $name is a $master, left as it is"
    continue
  }
  set index [lsearch $clock_buffer_sizes $size]
  if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} continue
  $driver swapMaster [[ord::get_db] findMaster "[lindex $clock_buffer_sizes [expr {$index + 1}]]$flavour"]
}
# A port buffer lengthens its port's paths, so setup is repaired after it too
if {$setup_worst < 0.0 || [llength $bare_ports] > 0} {
  repair_timing -setup -skip_pin_swap -skip_last_gasp
}
# A faster clock branch can take hold from the paths it launches, so hold is repaired after it too
if {$hold_worst < $hold_aim || [dict size $late_drivers] > 0} {
  repair_timing -hold -hold_margin $hold_aim -setup_margin [hold_repair_setup_margin]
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
drop_route_markers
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
puts "eco: [dict get [hold_buffer_kinds $placed hold*] total] hold buffers added in $mode"
