# Power grid of latina_lsu

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# The bump array has a 50 um pitch from (25, 25) um, VDD and VSS alternating as a checkerboard.
# Every bump column and row has both nets, so M9 and M8 straps come in VDD/VSS pairs centred on
# the bump lines, two straps of each net under every 16 um pad. At 1.8 um in 6.25 um each rail
# takes 29% of M8 and of M9, which the drop estimate asks for over the queues and channels.
set bump_pitch 50.0
set bump_origin 25.0
set strap_pitch 6.25
set strap_width 1.8
set pair_offset 1.56

set core [[ord::get_db_block] getCoreArea]
set grid_x0 [ord::dbu_to_microns [$core xMin]]
set grid_y0 [ord::dbu_to_microns [$core yMin]]
proc strap_offset {origin first_edge pitch} {
  set offset [expr {fmod($first_edge - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}
# The grid places a strap's centre line at its offset, so the first VDD strap of a pair is given
# by its centre, pair_offset short of the bump line.
set upper_centre [expr {$bump_origin - $pair_offset}]
set upper_spacing [expr {2 * $pair_offset - $strap_width}]

# M7 straps sit under every second M9 pair, to save signal tracks
set m7_width 0.544
set m7_pitch 12.5
set m7_spacing [expr {2 * $pair_offset - $m7_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [strap_offset $grid_x0 $upper_centre $m7_pitch]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $upper_spacing -pitch $strap_pitch \
  -offset [strap_offset $grid_y0 $upper_centre $strap_pitch]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $upper_spacing -pitch $strap_pitch \
  -offset [strap_offset $grid_x0 $upper_centre $strap_pitch]

# Cut pitches above M5 keep the deck's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The fakerams bring VDD and VSS as M4 stripes across their whole width: M5 straps cross them
# and M6 joins the core grid's M7.
define_pdn_grid -name macros -macro -cells [list $data_macro $tag_macro] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Slivers
# Where a core M5 strap meets the macro grids between the band and the tags, at the top of the two
# channels under the tags, the grid leaves a piece of it 24 nm wide, which fails the V5 enclosure rule and
# feeds the clock leaf rows through a thin wire. Each such piece is widened to the strap width.
set strap_width_dbu [ord::microns_to_dbu 0.12]
set slivers {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      if {$width < $strap_width_dbu && [$box getDY] > $width} {
        lappend slivers [list $swire $box]
      }
    }
  }
}
foreach sliver $slivers {
  lassign $sliver swire box
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {$strap_width_dbu / 2}]
  odb::dbSBox_create $swire [$box getTechLayer] [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] \
    [$box yMax] STRIPE
  odb::dbSBox_destroy $box
}
puts "floorplan: [llength $slivers] narrow M5 strap pieces widened"

# Clock leaf rows
# The leaf row of a north mouth lies in the gap between the halos of the band and the tags, so the grid
# reached it through one strap piece and single vias. Run 07 read 9.3 mV on that row under the tags, about
# three times the drop around it. Each strap of the channel below is carried up to the row's rail of its
# net, which gets the same via stack as the strap's top end.
proc rail_centre {net_name row} {
  set box [$row getBBox]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} continue
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {($centre == [$box yMin] || $centre == [$box yMax]) && [$wire xMin] <= [$box xMin] &&
          [$wire xMax] >= [$box xMax]} {
        return $centre
      }
    }
  }
  return ""
}

set reach [ord::microns_to_dbu [expr {$halo + 1.0}]]
set carried {}
foreach row $mouth_leaf_rows {
  set row_box [$row getBBox]
  foreach net_name {VDD VSS} {
    set rail [rail_centre $net_name $row]
    if {$rail eq ""} {
      error "floorplan: leaf row [$row getName] has no $net_name rail"
    }
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      set wires [$swire getWires]
      foreach wire $wires {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] < [$row_box xMin] || [$wire xMax] > [$row_box xMax]} continue
        set top [$wire yMax]
        if {$top >= [$row_box yMin] || $top < [$row_box yMin] - $reach} continue
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set stack {}
        foreach via $wires {
          if {[$via isVia] && [$via yMax] == $top && ([$via xMin] + [$via xMax]) / 2 == $centre} {
            lappend stack $via
          }
        }
        if {[llength $stack] > 0} {
          lappend carried [list $swire $wire $stack $rail]
        }
      }
    }
  }
}

foreach strap $carried {
  lassign $strap swire wire stack rail
  set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
  set via_centre [expr {([[lindex $stack 0] yMin] + [[lindex $stack 0] yMax]) / 2}]
  set vias [lmap via $stack { expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]} }]
  odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] \
    [expr {$rail + [$wire yMax] - $via_centre}] STRIPE
  odb::dbSBox_destroy $wire
  foreach via $vias {
    odb::dbSBox_create $swire $via $centre $rail STRIPE
  }
}
puts "floorplan: [llength $carried] channel straps carried up to the clock leaf rows"
