# Clock tree of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/scan.tcl
load_corners place
set block [ord::get_db_block]
set db [ord::get_db]
set reports [stage_dir cts]

# Clock wires
# The tree routes on M4 to M7. Estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um for
# clocks, the builder no longer overbuffers long trunks.
set_wire_rc -clock -layer M5

# Macro clock pins come off the root
# Left on the root, the builder would balance the macros with their registers. They get a branch of
# their own once the register tree stands.
set macros [macro_instances]
set root_net [[[lindex $macros 0] findITerm clk] getNet]
set macro_clock_pins [get_pins -of_objects [get_cells [lmap macro $macros {$macro getName}]] -filter "name == clk"]
unset_clock_latency $macro_clock_pins
foreach macro $macros {
  [$macro findITerm clk] disconnect
}

# Register tree
# The tree runs from the clk port through the clock mux. LVT buffers keep insertion short; the 60 ps slew aim at SS keeps the
# register clock pins well inside the 60 ps limit at the typical corner. Skew is bounded, or the builder
# spends it on data paths, and the port registers must stay within 30 ps of their mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -max_skew 30 \
  -max_slew 60 \
  -apply_ndr none
report_cts -out_file $reports/cts.rpt

estimate_parasitics -placement
read_built_constraints

# Scan chains by clock leaf
# Stitched by place alone, most scan paths ran between two leaves, and hold repair padded them for their
# skew. Leaf groups are also reordered by clock arrival four at a time. The routed wire length stayed within
# 1% of that of the stitch by place, because the hold buffers saved offset the longer scan wires.
restitch_scan_chains $build_root/place/scan_chains.json $reports/scan_chains.json 4
estimate_parasitics -placement

# Setup repair
# It may resize the register tree, so it runs before the macro branch is measured against that tree.
repair_timing -setup -skip_pin_swap
detailed_placement

# Macro clock branch
# Root net, a driver at the clock mux, a trunk buffer for each kind of macro amid its macros, and a
# leaf buffer at the mouth of each pin channel (or beside a lone clock pin) that drives the macro clock
# pins there. Leaves stand outside the pin channels, whose fences take no clock cells. This branch is as
# short as it can be, so the lead is made by delay stages at the root of the register tree, added until
# every macro leads by lead_aim at FF. Port budgets follow the registers' mean arrival, so the later
# register tree costs the ports nothing.
# The aim stands 10 ps over the 45 ps that the macros need at FF, because the routed branch is slower
# than its placement estimate: the final layout lost up to 8 ps of lead at FF against this stage.
# The bound at SS catches a leaf that the legalizer put far from its macros. At 140 ps the address into a
# macro still has 1,250 - 38 - 140 - 55 - 79 = 938 ps, and the registers that feed the macros sit at
# depths of the register tree that differ by about 25 ps at SS, so a tighter bound is not reachable
# together with the aim at FF.
set lead_aim 55.0
set lead_most 140.0
set halo 2.0
set branch_cells {}
set tree_roots [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

proc branch_buffer {name master net x y} {
  global block db branch_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $net
  # Net and instance names differ, or a SPEF reader takes the net's nodes for the instance's pins
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  settle_in_leaf_row $inst
  lappend branch_cells $inst
  return $output
}

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# Leaf places, one per channel mouth: off the pin edge beyond the halo, and to the nearer end of a channel
set channels {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}

# Leaf rows
# A north mouth under the tags keeps one row, under a hard blockage that holds every other cell out. A
# branch cell whose place falls in a macro halo there is set into that row as a firm cell, which the
# legalizer leaves where it is. The row is fed from the channel's straps, and with only the leaf in it
# draws no more than its grid can carry.
set leaf_rows [dict create]
foreach row [clock_leaf_rows] {
  set box [$row getBBox]
  dict set leaf_rows $row [list [list [$box xMin] [$box xMax]]]
}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  dict for {row span} $leaf_rows {
    set box [$row getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        error "cts: [$inst getName] stands in the leaf row [$row getName]"
      }
      dict lappend leaf_rows $row [list [$cell xMin] [$cell xMax]]
    }
  }
}

proc in_macro_halo {x y} {
  global macros halo
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [ord::dbu_to_microns [$box xMin]] - $halo && $x < [ord::dbu_to_microns [$box xMax]] + $halo &&
        $y > [ord::dbu_to_microns [$box yMin]] - $halo && $y < [ord::dbu_to_microns [$box yMax]] + $halo} {
      return 1
    }
  }
  return 0
}

# The free span nearest the middle of the row, on its sites
proc settle_in_leaf_row {inst} {
  global leaf_rows halo
  lassign [centre [$inst getBBox]] x y
  dict for {row spans} $leaf_rows {
    lassign [lindex $spans 0] row_x0 row_x1
    lassign [centre [$row getBBox]] row_x row_y
    if {$x <= [ord::dbu_to_microns $row_x0] || $x >= [ord::dbu_to_microns $row_x1]} continue
    if {abs($y - $row_y) > $halo + 1.0} continue
    if {![in_macro_halo $x $y] && abs($y - $row_y) > 0.135} continue
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set sites [expr {($row_x1 - $row_x0 - $width) / $site}]
    set middle [expr {$sites / 2}]
    for {set step 0} {$step <= $sites} {incr step} {
      set index [expr {$middle + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$index < 0 || $index > $sites} continue
      set left [expr {$row_x0 + $index * $site}]
      set right [expr {$left + $width}]
      set free 1
      foreach span [lrange $spans 1 end] {
        lassign $span used_left used_right
        if {$left < $used_right && $right > $used_left} { set free 0 }
      }
      if {!$free} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend leaf_rows $row [list $left $right]
      return
    }
    error "cts: no room for [$inst getName] in the leaf row [$row getName]"
  }
}
set leaves [dict create]
foreach macro $macros {
  lassign [centre [[$macro findITerm clk] getBBox]] pin_x pin_y
  lassign [centre [$macro getBBox]] macro_x
  set x [expr {$pin_x < $macro_x ? $pin_x - $halo - 1.0 : $pin_x + $halo + 1.0}]
  set y $pin_y
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {$y1 - $y < $y - $y0 ? $y1 + $halo + 1.0 : $y0 - $halo - 1.0}]
    }
  }
  dict lappend leaves [list [[$macro getMaster] getName] $x $y] $macro
}

set leaf_cells {}
set mux [[$root_net getFirstOutput] getInst]
lassign [centre [$mux getBBox]] mux_x mux_y
set driver_net [branch_buffer macro_clock_driver BUFx12f_ASAP7_75t_L $root_net $mux_x $mux_y]
foreach master [lsort -unique [lmap key [dict keys $leaves] {lindex $key 0}]] {
  set places [lmap key [dict keys $leaves] {expr {[lindex $key 0] eq $master ? [lrange $key 1 2] : [continue]}}]
  set trunk_net [branch_buffer macro_clock_trunk_$master BUFx12f_ASAP7_75t_L $driver_net {*}[centroid $places]]
  set index 0
  dict for {key members} $leaves {
    if {[lindex $key 0] ne $master} continue
    set leaf_net [branch_buffer macro_clock_leaf_${master}_$index BUFx12f_ASAP7_75t_L $trunk_net {*}[lrange $key 1 2]]
    foreach macro $members {
      [$macro findITerm clk] connect $leaf_net
    }
    lappend leaf_cells [[$leaf_net getFirstOutput] getInst]
    incr index
  }
}
detailed_placement

# Leaves are evened out at SS: one that is early by more than a delay stage gets one more stage ahead
set stage_delay 12.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach leaf $leaf_cells {
    set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set pins [get_pins -of_objects [get_cells [lmap macro $loads {$macro getName}]] -filter "name == clk"]
    dict set arrivals $leaf [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin slow late}]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set evened 0
  dict for {leaf arrival} $arrivals {
    if {$arrival > $latest - $stage_delay} continue
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [centre [$leaf getBBox]] x y
    $input disconnect
    $input connect [branch_buffer macro_clock_even_[llength $branch_cells] BUFx2_ASAP7_75t_L $feed $x $y]
    incr evened
  }
  puts [format "cts: leaf arrivals %.1f to %.1f ps at SS, %d leaves delayed" [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $evened]
  if {$evened == 0} break
  detailed_placement
}

# Registers that drive each macro
set drivers [dict create]
foreach macro $macros {
  set cell [get_cells [$macro getName]]
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input && name != clk"] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      dict lappend drivers $macro $start
    }
  }
}

# Lead of one macro at a corner, and the least and greatest over the macros
proc macro_lead {macro corner} {
  global drivers
  set register_early [tcl::mathfunc::min {*}[lmap pin [dict get $drivers $macro] {clock_arrival $pin $corner early}]]
  set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == clk"]
  expr {$register_early - [clock_arrival $pin $corner late]}
}

proc lead_range {corner} {
  global macros
  set leads [lmap macro $macros {macro_lead $macro $corner}]
  list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

# Delay stages at the register tree root, beside the clock mux
set stages 0
set tree_net $root_net
while 1 {
  estimate_parasitics -placement
  lassign [lead_range fast] least
  lassign [lead_range slow] slow_least most
  puts [format "cts: %d delay stages, macro lead %.1f ps or more at FF, %.1f to %.1f ps at SS" $stages $least $slow_least $most]
  if {$least >= $lead_aim || $stages >= 8} break
  set tree_net [branch_buffer macro_lead_delay_$stages BUFx4_ASAP7_75t_L $tree_net $mux_x $mux_y]
  foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $tree_net
  }
  incr stages
  detailed_placement
}

# The driver is made smaller while the lead holds, which trims the overshoot of the last stage
set driver [[$driver_net getFirstOutput] getInst]
foreach master {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
  set previous [$driver getMaster]
  $driver swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  lassign [lead_range fast] trimmed_least
  if {$trimmed_least < $lead_aim} {
    $driver swapMaster $previous
    break
  }
}
estimate_parasitics -placement
lassign [lead_range fast] least
lassign [lead_range slow] slow_least most
puts [format "cts: driver [[$driver getMaster] getName], macro lead %.1f ps or more at FF, %.1f to %.1f ps at SS" $least $slow_least $most]

# A leaf whose macros lead by more than lead_most at SS gets one more stage, kept only where the lead at FF
# holds. The lead at SS is about twice that at FF, and the registers that feed the macros sit at different
# depths of the register tree, so a spread that the leaf arrivals alone do not show remains.
foreach leaf $leaf_cells {
  set output [$leaf findITerm Y]
  set members [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[tcl::mathfunc::max {*}[lmap macro $members {macro_lead $macro slow}]] <= $lead_most} continue
  set input [$leaf findITerm A]
  set feed [$input getNet]
  lassign [centre [$leaf getBBox]] x y
  $input disconnect
  set stage_net [branch_buffer macro_clock_even_[llength $branch_cells] BUFx2_ASAP7_75t_L $feed $x $y]
  $input connect $stage_net
  detailed_placement
  estimate_parasitics -placement
  if {[tcl::mathfunc::min {*}[lmap macro $members {macro_lead $macro fast}]] < $lead_aim} {
    set stage [lindex $branch_cells end]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
    set branch_cells [lrange $branch_cells 0 end-1]
    estimate_parasitics -placement
  }
}
read_built_constraints
lassign [lead_range fast] least
lassign [lead_range slow] slow_least most
puts [format "cts: leaves evened by lead, macro lead %.1f ps or more at FF, %.1f to %.1f ps at SS" $least $slow_least $most]
if {$least < $lead_aim || $most > $lead_most} {
  error "cts: the macro lead is $least ps at FF and up to $most ps at SS, against $lead_aim and $lead_most ps"
}
set_dont_touch [lmap inst $branch_cells {$inst getName}]

block_clock_leaf_rows

# Setup repair of the paths into the macros, which the first repair could not time. Its last steps
# would change the clock tree, and with it the lead, so they are left out.
repair_timing -setup -skip_pin_swap -skip_last_gasp
detailed_placement

# Hold repair at SS and FF together
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin 5 -setup_margin [hold_repair_setup_margin]
set hold_buffers [hold_buffer_kinds $cells_before]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_built_constraints

# Clock cells in the pin channels
set fenced 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [centre [$inst getBBox]] x y
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr fenced
    }
  }
}
puts "cts: hold buffers $hold_buffers, $fenced cells in the pin channels that do not belong there"
if {$fenced > 0} {
  error "cts: cells outside the channel groups stand in the pin channels"
}

save_stage cts

write_stage_reports $reports $hold_buffers
