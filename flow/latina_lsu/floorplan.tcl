# Floorplan of latina_lsu

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/query.tcl
load_netlist
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Port order as the netlist's module header declares it; the database keeps ports sorted by name
set header_file [open $netlist]
set header [read $header_file 65536]
close $header_file
regexp "module\\s+$design\\s*\\((\[^)\]*)\\)" $header -> port_list
set port_order [dict create]
foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list] {
  dict set port_order $name [dict size $port_order]
}

# Ports whose names start with the given prefixes, interface by interface, each in port order
proc ports_by_prefix {prefixes} {
  global port_order
  set block [ord::get_db_block]
  set ports {}
  foreach prefix $prefixes {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match "${prefix}*" $name]} continue
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
      lappend group [list [dict get $port_order $base] [expr {$bit eq "" ? 0 : $bit}] $bterm]
    }
    lappend ports {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {lindex $entry 2}]
  }
  return $ports
}

# Spread ports evenly over the first span of an edge, or over all its spans where the first is too short.
# A span runs from its first to its last coordinate.
proc place_edge_pins {side layer spans ports} {
  set first [lindex $spans 0]
  set pitch [snap [expr {abs([lindex $first 1] - [lindex $first 0]) / [llength $ports]}] 0.048]
  if {$pitch >= 0.144} {
    set spans [list $first]
  } else {
    set total 0.0
    foreach span $spans {
      set total [expr {$total + abs([lindex $span 1] - [lindex $span 0])}]
    }
    set pitch [snap [expr {$total / [llength $ports]}] 0.048]
  }
  if {$pitch < 0.096} {
    error "floorplan: [llength $ports] pins do not fit the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach span $spans {
    lassign $span from to
    set direction [expr {$to >= $from ? 1 : -1}]
    set count [expr {int(abs($to - $from) / $pitch + 1e-9)}]
    for {set slot 0} {$slot < $count && $index < [llength $ports]} {incr slot} {
      set position [expr {$from + $direction * ($slot + 0.5) * $pitch}]
      switch $side {
        west { set location [list 0 $position] }
        east { set location [list $die_x1 $position] }
        north { set location [list $position $die_y1] }
        south { set location [list $position 0] }
      }
      place_pin -pin_name [[lindex $ports $index] getName] -layer $layer -location $location -force_to_die_boundary
      incr index
    }
  }
  if {$index < [llength $ports]} {
    error "floorplan: [expr {[llength $ports] - $index}] pins left over on the $side edge"
  }
}

# Outline
# The outline is fixed at RTL freeze: 315 row pairs, a core of 255.15 x 170.10 um. It was sized from the
# scan netlist's area at 54% utilization, counted as cells, taps and macros over the core after scan
# insertion and before the clock tree. Port buffers, placement repair and the scan_en tree add about 7.5% to
# the scan netlist's cells, and taps take one 0.029 um2 cell per 25 um of row with two more at the row ends.
# The same estimate is still printed, so that a netlist that has outgrown the outline shows at once.
set target_utilization 0.54
set repair_growth 1.075
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set core_estimate [expr {($cell_area * $repair_growth + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_estimate / 1.5)}]
set tap_area [expr {($core_height / $row_height) * (1.5 * $core_height / 25.0 + 2) * 0.108 * $row_height}]
set core_estimate [expr {($cell_area * $repair_growth + $tap_area + $macro_area) / $target_utilization}]

# Core rows come in pairs, so that a width of 1.5 heights is a whole number of sites
set row_pairs 315
set estimated_pairs [expr {round(sqrt($core_estimate / 1.5) / (2 * $row_height))}]
set core_height [expr {$row_pairs * 2 * $row_height}]
set core_width [expr {1.5 * $core_height}]
set margin_y 2.16
set margin_x [expr {1.5 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $tap_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: %d row pairs fixed, %d estimated for %.0f%% utilization" $row_pairs $estimated_pairs \
  [expr {100 * $target_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Scan flops
swap_scan_flops

# Macro arrangement
# Data macros stand in one band of four facing pairs along the core's east edge. Each pair shares
# a pin channel (MY on the west, R0 on the east); the backs of neighbouring pairs nearly touch, so
# their halos leave no rows between them. Both tags stand back to back in the north-west corner of
# the north strip, flush with the core's top edge, the main tag facing west.
set halo 2.0
set channel 9.0
set back_gap 1.0
set tag_gap 4.2
set x_grid 0.432
set y_grid 0.048
set data_width 16.72
set data_height 84.0
set tag_width 33.25
set tag_height 46.8

set data_rams {}
set tag_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $data_macro { lappend data_rams $inst } \
    $tag_macro { lappend tag_rams $inst }
}
if {[llength $data_rams] != 8 || [llength $tag_rams] != 2} {
  error "floorplan: expected 8 data and 2 tag macros, found [llength $data_rams] and [llength $tag_rams]"
}
set data_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_rams]

set tag_y [expr {$core_y0 + [snap [expr {$core_height - $tag_height}] $y_grid]}]
set band_y [expr {$core_y0 + [snap [expr {$tag_y - $tag_gap - $data_height - $core_y0}] $y_grid]}]
set band_top [expr {$band_y + $data_height}]

# Pairs are laid from the east edge westwards, on the site grid, so channels and gaps only grow
set east_x [expr {$core_x0 + [snap [expr {$core_width - $data_width}] $x_grid]}]
set channels {}
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set west_x [expr {$core_x0 + [snap [expr {$east_x - $channel - $data_width - $core_x0}] $x_grid]}]
  set west_ram [lindex $data_rams [expr {2 * $pair}]]
  set east_ram [lindex $data_rams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west_ram getName] -location [list $west_x $band_y] -orientation MY -exact
  place_macro -macro_name [$east_ram getName] -location [list $east_x $band_y] -orientation R0 -exact
  set channels [linsert $channels 0 [list [expr {$west_x + $data_width}] $band_y $east_x $band_top $west_ram $east_ram]]
  set east_x [expr {$core_x0 + [snap [expr {$west_x - $back_gap - $data_width - $core_x0}] $x_grid]}]
}
set band_x $west_x

set snoop_tag_names {dup|snoop|dtag}
set snoop_tags [lmap inst $tag_rams { expr {[regexp -nocase $snoop_tag_names [$inst getName]] ? $inst : [continue]} }]
if {[llength $snoop_tags] != 1} {
  error "floorplan: no single duplicate tag among [lmap inst $tag_rams {$inst getName}]"
}
set snoop_tag [lindex $snoop_tags 0]
set main_tag [lindex [lsearch -all -inline -not $tag_rams $snoop_tag] 0]
set snoop_tag_x [expr {$core_x0 + [snap_up [expr {$band_x + $tag_width + $back_gap - $core_x0}] $x_grid]}]
place_macro -macro_name [$main_tag getName] -location [list $band_x $tag_y] -orientation R0 -exact
place_macro -macro_name [$snoop_tag getName] -location [list $snoop_tag_x $tag_y] -orientation MY -exact
set tags_east [expr {$snoop_tag_x + $tag_width}]

# Every macro upright, inside the core and clear of the others
set core_box [$block getCoreArea]
set macros [concat $data_rams $tag_rams]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[lsearch {R0 MY} [$inst getOrient]] < 0 || [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: macro [$inst getName] is turned or outside the core"
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

set south_strip [expr {$band_y - $halo - $core_y0}]
set west_column [expr {$band_x - $halo - $core_x0}]
set north_strip [expr {$core_y1 - $band_top}]
puts [format "floorplan: band at %.2f %.2f, west column %.2f um, south strip %.2f um, north strip %.2f um" \
  $band_x $band_y $west_column $south_strip $north_strip]
if {$west_column < 30.0 || $south_strip < 12.0 || $north_strip < 51.0} {
  error "floorplan: the macro arrangement does not fit the outline"
}

# Pin channels
# Each channel is an exclusive fence: it holds the T registers of its two ways and the cells that
# drive only their write data, and nothing else, so clock and repair buffers stay out.
# The write-data row is one register for all eight ways, so every bit gets a buffer in each channel
# that drives the pair's two pins, and the shared wires end at the channels.
set write_buffer BUFx2_ASAP7_75t_R
set readers [read_registers $data_rams]
set channel_index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 west_ram east_ram
  set pair [list $west_ram $east_ram]
  set region [odb::dbRegion_create $block "pin_channel_$channel_index"]
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "pin_channel_$channel_index"]
  set members [channel_cells $pair $readers]

  set branches [dict create]
  foreach ram $pair {
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if {![string match "wd_in*" [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
      set shared 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $pair [$load getInst]] < 0} { set shared 1 }
      }
      if {!$shared} continue
      if {![dict exists $branches $net]} {
        set name "write_buffer_${channel_index}_[dict size $branches]"
        set buffer [odb::dbInst_create $block [$db findMaster $write_buffer] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        dict set branches $net $branch
        lappend members $buffer
      }
      $iterm disconnect
      $iterm connect [dict get $branches $net]
    }
  }

  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: pin channel $channel_index holds [llength $members] cells, [dict size $branches] of them write-data buffers"
  incr channel_index
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# The ends of each channel, between the halos of its two macros, are kept free of cells, repair buffers
# too, for the wires that gather there. Their rows and the taps on them go, and a hard blockage marks each
# mouth. The top row of a north mouth stays for the clock leaf of the channel's two macros, whose clock
# pins are at the top of the pin edge; under the tags there is no other row near them. A blockage between
# its end taps keeps other cells out, and the clock tree stage sets the leaf into it. When the mouths
# held cells, repair buffers filled the north mouth of the second channel and global routing overflowed
# at the corner of way 3.
proc rows_across {x0 y0 x1 y1} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend rows $row
    }
  }
  return $rows
}

set mouth_leaf_rows {}
foreach channel $channels {
  lassign [lmap value $channel { expr {[string is double $value] ? [um $value] : $value} }] x0 y0 x1 y1
  set south_rows [rows_across $x0 [expr {$y0 - [um $halo]}] $x1 $y0]
  set north_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [rows_across $x0 $y1 $x1 [expr {$y1 + [um $halo]}]]]
  set leaf_row [lindex $north_rows end]
  lappend mouth_leaf_rows $leaf_row
  set leaf_row_y [[$leaf_row getBBox] yMin]
  set leaf_row_top [[$leaf_row getBBox] yMax]
  set south_edge [tcl::mathfunc::min $y0 {*}[lmap row $south_rows {[$row getBBox] yMin}]]
  foreach row [concat $south_rows [lrange $north_rows 0 end-1]] {
    set row_y [[$row getBBox] yMin]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$cell yMin] == $row_y && [$cell xMin] >= $x0 &&
          [$cell xMax] <= $x1} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
  }
  create_blockage -region [lmap value [list $x0 $south_edge $x1 $y0] { ord::dbu_to_microns $value }]
  create_blockage -region [lmap value [list $x0 $y1 $x1 $leaf_row_y] { ord::dbu_to_microns $value }]
  set inner_x0 [[$leaf_row getBBox] xMin]
  set inner_x1 [[$leaf_row getBBox] xMax]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || [$cell yMin] != $leaf_row_y} continue
    if {[$cell xMin] == $inner_x0} { set inner_x0 [$cell xMax] }
    if {[$cell xMax] == $inner_x1} { set inner_x1 [$cell xMin] }
  }
  create_blockage -region [lmap value [list $inner_x0 $leaf_row_y $inner_x1 $leaf_row_top] { ord::dbu_to_microns $value }]
}

# Power grid
source $flow_dir/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Pins
# West and east pins are on M4 and north and south pins on M5, each interface in port order.
# Spans next to a macro are left free, so the wires need not cross its halo.
set west_groups {ld_ st_ rob_}
set east_groups {ldr_ ord_}
set north_groups {l2_ snp_}
set control_ports {rst_n ctrl_rst_n ctrl_clk_phase clk scan_clk test_mode scan_en}

# West pins gather at 0.48 um around the middle of the queue column. Spread over the whole edge they
# put the load input registers at the column's north end, far from the store queue that holds them:
# over three seeds that gave -95 to -19 ps of setup slack, against -45 to +5 ps gathered.
set west_ports [ports_by_prefix $west_groups]
set west_pitch 0.48
set west_middle [expr {($core_y0 + $core_y1) / 2}]
set west_half [expr {min($west_pitch * [llength $west_ports], $core_height - 2.0) / 2}]
place_edge_pins west M4 [list [list [expr {$west_middle + $west_half}] [expr {$west_middle - $west_half}]]] $west_ports
place_edge_pins east M4 [list [list [expr {$core_y0 + 1.0}] [expr {$band_y - $halo}]] \
  [list [expr {$band_top + $halo}] [expr {$core_y1 - 1.0}]]] [ports_by_prefix $east_groups]
place_edge_pins north M5 [list [list [expr {$tags_east + $halo + 1.0}] [expr {$core_x1 - 1.0}]]] \
  [ports_by_prefix $north_groups]

# Clock, reset and test ports sit mid-south, below the centre of the clock and scan_en trees.
# The scan pins of chain k lie below its stripe, the west half of the chains west of the clock pins.
set configuration_ports [ports_by_prefix {cfg_}]
set configuration_end [expr {$core_x0 + 1.0 + 0.288 * [llength $configuration_ports]}]
place_edge_pins south M5 [list [list [expr {$core_x0 + 1.0}] $configuration_end]] $configuration_ports
set middle [expr {($core_x0 + $core_x1) / 2}]
set control_span [expr {[llength $control_ports] / 2.0}]
place_edge_pins south M5 [list [list [expr {$middle - $control_span}] [expr {$middle + $control_span}]]] \
  [lmap name $control_ports { $block findBTerm $name }]
set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports [$block findBTerm "scan_in\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]
}
place_edge_pins south M5 [list [list [expr {$configuration_end + 2.0}] [expr {$middle - $control_span - 2.0}]]] \
  [lrange $scan_ports 0 15]
place_edge_pins south M5 [list [list [expr {$middle + $control_span + 2.0}] [expr {$core_x1 - 1.0}]]] \
  [lrange $scan_ports 16 end]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage floorplan
