# Slow, typical and fast corners for the stages from the clock tree on

# Layout tool commands behind the project's names
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]

# Sign-off checks hold at SS, TT and FF, so every stage after placement times all three in one session. The
# macros have a typical view only, which serves every corner under the SDC's 10% derate.
# A stage name reads that stage's database; a path reads that file.
proc load_corners {stage} {
  global design build_root liberty_files
  define_corners slow typical fast
  set slow_files $liberty_files
  set liberty_files {}
  read_libraries
  set liberty_files $slow_files
  foreach lib $slow_files {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_db [expr {[string match *.odb $stage] ? $stage : "$build_root/$stage/$design.odb"}]
  read_constraints
  bar_cells
}

# Constraints after the tree: the ideal macro lead goes, and port budgets follow the tree's mean arrival
# The budgets count from the register whose clock arrival is nearest the mean, and without wires in the tree
# a register 18 ps late at FF was taken. So a stage reads them again once its wires are estimated or extracted,
# as sign-off does after reading its parasitics.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  unset_clock_latency [get_pins -of_objects $macros -filter "name == clk"]
  read_constraints
  set_propagated_clock [all_clocks]
}

# Latency of a clock pin at a corner, early or late, from the timer's arrival report
proc clock_arrival {pin corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((?:clk|ctrl_clk) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] ($corner)"
  }
  expr {$side eq "early" ? $early : $late}
}

# Worst slack, total negative slack and failing endpoints of one check at one corner
proc corner_slack {corner side} {
  set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0] slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  format "%.1f %.1f %d" $worst $total [llength $ends]
}

proc write_timing_summary {file_name} {
  set out [open $file_name w]
  foreach {check side corner} {setup max slow hold min fast setup max fast hold min slow hold min typical} {
    lassign [corner_slack $corner $side] worst total failing
    puts $out [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps  failing %d" $check $corner $worst $total $failing]
  }
  set slowest ""
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slowest [get_full_name $pin]
    }
  }
  puts $out [format "clock pin slew at most %.1f ps (%s), over every corner" $slew $slowest]
  foreach corner {slow fast} {
    foreach clock {clk ctrl_clk} {
      set early {}
      set late {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        lappend early [clock_arrival $pin $corner early]
        lappend late [clock_arrival $pin $corner late]
      }
      set first [tcl::mathfunc::min {*}$early]
      set last [tcl::mathfunc::max {*}$late]
      puts $out [format "%-8s %-4s register latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock $corner \
        $first $last [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}] \
        [expr {$last - $first}]]
    }
  }
  close $out
}

# Setup slack that hold repair leaves on every load that it delays
# A hold buffer goes in front of a load only where that load keeps a tenth of the period of setup slack, and
# otherwise further down the path, on the branch that needs it. Release 1.0's worst setup path carried 100 ps of
# hold buffers on a port net ahead of a 53-load fanout, put there while the path still had that slack at the
# clock tree stage.
proc hold_repair_setup_margin {} {
  expr {0.1 * [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]}
}

# Hold buffers by what they feed (macro inputs, scan inputs or other pins): the cells that are not
# among those before a hold repair and whose names fit the pattern
proc hold_buffer_kinds {cells_before {pattern *}} {
  set kinds [dict create total 0 macro 0 scan 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![string match $pattern [$inst getName]]} continue
    set kind other
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        set kind macro
      } elseif {$kind eq "other" && [[$load getMTerm] getName] eq "SI"} {
        set kind scan
      }
    }
    dict incr kinds total
    dict incr kinds $kind
  }
  return $kinds
}

# A global route that finds no congestion stores no markers, and the report that it is asked for then
# holds those that an earlier route left in the database, so they go before each route
proc drop_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

# Markers in a report of the router's kind; a report that was not written has none
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macro clock lead and macro input hold
# The lead of a macro is the earliest clock arrival at a register that drives one of its inputs, less
# the latest arrival at its own clock pin. Every macro input is listed with its hold slack at each corner.
proc write_macro_clock_report {lead_file hold_file hold_buffers} {
  set leads [open $lead_file w]
  set holds [open $hold_file w]
  puts $leads "# hold_buffers $hold_buffers"
  puts $leads [join {macro corner macro_late register_early lead inputs hold_worst hold_failing} "\t"]
  puts $holds [join {pin corner hold_slack} "\t"]
  foreach inst [macro_instances] {
    set cell [get_cells [$inst getName]]
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        lappend registers $start
      }
    }
    foreach corner {slow fast} {
      set macro_late [clock_arrival $clock_pin $corner late]
      set register_early [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin $corner early}]]
      set ends [find_timing_paths -to $inputs -scenes $corner -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst ""
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        puts $holds [format "%s\t%s\t%.1f" [get_full_name [get_property $end endpoint]] $corner $slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr failing }
      }
      puts $leads [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%d" [get_full_name $cell] $corner $macro_late \
        $register_early [expr {$register_early - $macro_late}] [llength $ends] $worst $failing]
    }
  }
  close $leads
  close $holds
}

# Timing, clock and electrical reports of a stage
proc write_stage_reports {reports hold_buffers} {
  write_timing_summary $reports/summary.rpt
  write_macro_clock_report $reports/macro_clock.tsv $reports/macro_hold.tsv $hold_buffers
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $reports/skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.rpt
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_design_area >> $reports/summary.rpt
}

# Clock leaf rows
# The top row of each north channel mouth holds only the clock branch cells that the clock tree stage sets
# there. Blockages over its free stretches keep every other cell out until the rows are filled.
proc clock_leaf_rows {} {
  set block [ord::get_db_block]
  set halo 2.0
  set rows {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_x [ord::dbu_to_microns [expr {([$row_box xMin] + [$row_box xMax]) / 2}]]
        set row_y [ord::dbu_to_microns [$row_box yMin]]
        if {$row_x > $x0 && $row_x < $x1 && $row_y >= $y1 && $row_y < $y1 + $halo} {
          lappend rows $row
        }
      }
    }
  }
  return $rows
}

proc unblock_clock_leaf_rows {} {
  set block [ord::get_db_block]
  foreach row [clock_leaf_rows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area yMin] == [$box yMin] && [$area yMax] == [$box yMax] && [$area xMin] >= [$box xMin] &&
          [$area xMax] <= [$box xMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
}

# A firm cell may not stand under a placement blockage, so only the stretches between the cells are blocked
proc block_clock_leaf_rows {} {
  set block [ord::get_db_block]
  unblock_clock_leaf_rows
  foreach row [clock_leaf_rows] {
    set box [$row getBBox]
    set used {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
        lappend used [list [$cell xMin] [$cell xMax]]
      }
    }
    set edge [$box xMin]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span left right
      if {$left > $edge} {
        create_blockage -region [lmap value [list $edge [$box yMin] $left [$box yMax]] { ord::dbu_to_microns $value }]
      }
      set edge [tcl::mathfunc::max $edge $right]
    }
    if {$edge < [$box xMax]} {
      create_blockage -region [lmap value [list $edge [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
}

# Fill and the checks of a filled design
# Every gap in the rows gets a filler of its neighbours' threshold flavour, with no metal beyond the
# rails. Decap cells are left out, because added after routing they can break spacing to the wires.
# The clock leaf rows are filled too: fillers never go under a blockage, and a leaf cell alone in its
# row would leave an n-well island with no tap.
proc fill_and_check {stage reports} {
  global vt_flavours
  unblock_clock_leaf_rows
  filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
  check_power_grid -net VDD
  check_power_grid -net VSS
  detailed_route -check_only -output_drc $reports/drc.rpt
  set violations [marker_count $reports/drc.rpt]
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  set opens [wiring_faults]
  puts "$stage: $violations violations, $antennas antenna violations, $opens wiring faults"
  if {$violations > 0 || $antennas > 0 || $opens > 0} {
    error "$stage: the filled design has violations, antenna faults or wiring faults"
  }
}
