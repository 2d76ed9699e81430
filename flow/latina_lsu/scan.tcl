# Scan insertion of latina_lsu: flop swap after the floorplan, chains stitched by location

set scan_chains 16
set scan_enable_port scan_en
set control_clock ctrl_clk
set asynchronous_inputs {rst_n ctrl_rst_n}
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set enable_levels {{BUFx6f_ASAP7_75t_R 48} {BUFx12f_ASAP7_75t_R 12}}
set enable_root BUFx16f_ASAP7_75t_R

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# ASAP7's scan flop keeps D, CLK and QN of the plain one, so each flop is replaced in place
proc swap_scan_flops {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
  puts "scan: $swapped flops swapped, $plain plain registers left"
  if {$plain > 0} {
    error "scan: plain registers have no scan twin"
  }
}

# First stages of synchronizers take an asynchronous input through buffers or inverters only
proc synchronizer_inputs {} {
  global asynchronous_inputs
  set block [ord::get_db_block]
  set first_stages [dict create]
  foreach port $asynchronous_inputs {
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set first_stages $inst 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $first_stages
}

# Second stage of a synchronizer: the scan flop whose D its first stage drives through buffers or inverters
proc synchronizer_second_stage {first} {
  set frontier [list [[$first findITerm QN] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains by location
# Flops are cut by x into equal stripes, one a chain, each run north in its west half and back
# south in its east half, so that both ends lie at the south edge with the scan pins. Control
# clock flops go first in their chain, so a chain crosses between the clock branches at most once,
# through a lockup latch clocked by the launching branch.
proc stitch_scan_chains {record_file} {
  global scan_chains control_clock lockup_master scan_out_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]

  # A synchronizer's second stage is sorted at its first stage's place, so that both fall into one chain
  set first_stages [synchronizer_inputs]
  set sorted_at [dict create]
  foreach first [dict keys $first_stages] {
    set second [synchronizer_second_stage $first]
    if {$second ne ""} {
      dict set sorted_at $second $first
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_location [expr {[dict exists $sorted_at $inst] ? [dict get $sorted_at $inst] : $inst}]] x y
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      set branch [expr {[lsearch [lmap clock $clocks {get_property $clock name}] $control_clock] >= 0 ? "control" : "core"}]
      lappend flops [list $inst $x $y $branch]
    }
  }

  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set start 0
  set record {}
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order [concat $north $south]
    set order [concat [lsearch -all -inline -index 3 $order control] [lsearch -all -inline -index 3 $order core]]

    # Each synchronizer's first stage is stitched straight into its own second stage, so that its output
    # reaches no other flop through the chain
    foreach first [dict keys $first_stages] {
      set first_index [lsearch -exact -index 0 $order $first]
      set second [synchronizer_second_stage $first]
      set second_index [expr {$second eq "" ? -1 : [lsearch -exact -index 0 $order $second]}]
      if {$first_index < 0 || $second_index < 0} continue
      set second_entry [lindex $order $second_index]
      set order [lreplace $order $second_index $second_index]
      set first_index [lsearch -exact -index 0 $order $first]
      set order [linsert $order [expr {$first_index + 1}] $second_entry]
    }

    # A chain never ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [dict exists $first_stages [lindex $order $last 0]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set elements {}
    set previous ""
    foreach flop $order {
      lassign $flop inst x y branch
      if {$previous ne "" && [lindex $previous 3] ne $branch} {
        set launch [lindex $previous 0]
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${lockups}_net"]
        [$latch findITerm Q] connect $net
        $latch setLocation [lindex $previous 1] [lindex $previous 2]
        $latch setPlacementStatus PLACED
        lappend elements [dict create name [$latch getName] kind lockup branch [lindex $previous 3]]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
      lappend elements [dict create name [$inst getName] kind flop branch $branch]
      set previous $flop
    }

    # The scan output was tied off in synthesis: its driver goes, and a buffer takes the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_dead_logic $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [lrange [lindex $order end] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend record [dict create chain $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
      length [llength $order] elements $elements]
  }
  puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
  write_chain_record $record_file $record
}

# Cells whose outputs drive nothing, and then their drivers in turn
proc remove_dead_logic {inst} {
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[[$inst getMaster] isBlock]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set used 1 }
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        $iterm disconnect
        if {$driver ne "NULL"} { lappend frontier [$driver getInst] }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Chain order for the shift simulation: every flop inverts (QN to SI), a lockup latch does not
proc write_chain_record {file_name record} {
  set out [open $file_name w]
  puts $out "{\n  \"flop_output\": \"QN\",\n  \"chains\": \["
  set chain_texts {}
  foreach chain $record {
    set element_texts {}
    foreach element [dict get $chain elements] {
      lappend element_texts [format {      {"name": "%s", "kind": "%s", "branch": "%s"}} \
        [string map {\\ \\\\ \" \\\"} [dict get $element name]] [dict get $element kind] [dict get $element branch]]
    }
    lappend chain_texts [format "    {\"chain\": %d, \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d, \"elements\": \[\n%s\n    \]}" \
      [dict get $chain chain] [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] \
      [join $element_texts ",\n"]]
  }
  puts $out [join $chain_texts ",\n"]
  puts $out "  \]\n}"
  close $out
}

# Groups of at most size items, each {x y object}, by halving along the wider side
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $wide $items]
  set half [expr {[llength $items] / 2}]
  concat [split_by_location [lrange $items 0 [expr {$half - 1}]] $size] [split_by_location [lrange $items $half end] $size]
}

# One buffer at the centre of a group of loads, each {x y iterm}; returns the buffer's input
proc buffer_group {group master name} {
  set block [ord::get_db_block]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list $x $y [$buffer findITerm A]
}

# Scan enable tree
# Every scan flop and clock-gate test pin hangs on scan_en, which is timed at the core clock in the
# functional mode. Loads are grouped by location into leaves, leaves into branches, and each group
# gets a buffer at its centre, so that no load sits more than three buffers from the port.
proc build_scan_enable_tree {} {
  global scan_enable_port enable_levels enable_root enable_masters
  set enable_masters {}
  set block [ord::get_db_block]
  set source [[$block findBTerm $scan_enable_port] getNet]
  set items {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[scan_location [$iterm getInst]] $iterm]
    }
  }
  set loads [llength $items]
  set created 0
  foreach level $enable_levels {
    lassign $level master size
    set groups [split_by_location $items $size]
    set items {}
    foreach group $groups {
      lappend items [buffer_group $group $master "scan_enable_[incr created]"]
      dict set enable_masters "scan_enable_$created" $master
    }
  }
  set root [buffer_group $items $enable_root "scan_enable_[incr created]"]
  dict set enable_masters "scan_enable_$created" $enable_root
  [lindex $root 2] connect $source
  puts "scan: scan_en drives $loads pins through $created buffers"
}

# Scan enable loads that timing-driven placement carried away from their leaf are hung on the nearest net of
# the tree with the same polarity, before repair. Left where they were, one flop 85 um from its leaf took
# 435 ps of insertion at 1 GHz behind a long repair buffer.
proc rehome_scan_enable_loads {reach} {
  global scan_enable_port
  set block [ord::get_db_block]

  # Nets of the tree, through buffers and inverters, with the place of their driver
  set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
  set tree {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set parity [expr {$inverted ^ [string match INV* $master]}]
      lappend queue [list $output $parity]
      if {!$parity} {
        lappend tree [list {*}[$inst getLocation] $output]
      }
    }
  }

  # Scan enable pins farther than the reach from their driver move to a driver at most half as far, and those
  # farther than twice the reach to the nearest driver
  set moved 0
  foreach entry $tree {
    lassign $entry driver_x driver_y net
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "SE"} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach} continue
      set best $net
      set best_distance [expr {$distance > 2 * $reach ? $distance : $distance / 2}]
      foreach other $tree {
        lassign $other other_x other_y other_net
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "scan: $moved scan enable pins hung on a nearer net of the tree"
}

# The port buffer of scan_en drives the trunk from the south edge to the tree's root near the middle of the block.
# Sized for a port, it and two repair buffers on the long wire took 186 ps at 800 MHz before the root's input. A
# root-sized buffer drives the trunk, and is kept from resizing until placement ends (keep 0 lets it go).
proc size_scan_enable_port_buffer {keep} {
  global scan_enable_port enable_root
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_enable_port] getNet]
  set sized 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {$keep} {
      $inst swapMaster [[ord::get_db] findMaster $enable_root]
      set_dont_touch [get_cells [$inst getName]]
    } else {
      unset_dont_touch [get_cells [$inst getName]]
    }
    incr sized
  }
  if {$sized != 1} {
    error "scan: the scan_en port drives $sized buffers, not the one port buffer"
  }
}

# Timing-driven placement keeps its repairs. It resized the tree's buffers for slew alone, leaving a leaf of 20
# loads on a BUFx3 behind a BUFx2 (575 ps of insertion at 800 MHz against the 545 ps target), and on one netlist
# it removed the tree's root, which left the port on two buffers of the first level. So the tree's buffers are
# held through that placement.
proc hold_scan_enable_tree {hold} {
  global enable_masters
  set cells [get_cells [dict keys $enable_masters]]
  if {$hold} {
    set_dont_touch $cells
  } else {
    unset_dont_touch $cells
  }
}

# Buffers and inverters that timing-driven placement put into the held tree's nets are taken out again, and
# their loads go back on the tree net that they came from. Left in, they once put 51 loads on a BUFx3 (427 ps
# at 1 GHz against the 420 ps target). Holding the nets as well kept the tree but spoilt the placement's timing.
proc strip_scan_enable_tree {} {
  global enable_masters scan_enable_port
  set block [ord::get_db_block]
  set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
  dict for {name master} $enable_masters {
    lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
  }
  set removed 0
  foreach net $tree_nets {
    set queue [list [list $net 0]]
    set moves {}
    set added {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $enable_masters [$inst getName]] && [regexp {^(BUF|INV)} $master]} {
          lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
          lappend added $inst
        } elseif {$current ne $net} {
          if {$inverted} {
            error "scan: [$inst getName] hangs on an inverted branch of the scan enable tree"
          }
          lappend moves $iterm
        }
      }
    }
    foreach iterm $moves {
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst $added {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "scan: $removed buffers taken out of the scan enable tree"
}

# Latest clock arrival at a flop at the fast corner
proc leaf_arrival {name} {
  clock_arrival [get_pins [string map {\\ ""} $name]/CLK] fast late
}

# Buffers and inverters that drove only a net without loads, back to the first cell with other loads
proc remove_unloaded_drivers {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$feed eq "NULL"} break
    set net $feed
  }
}

# Chain order by clock leaf
# Once the tree stands, the flops of each branch segment of a chain are grouped by the clock buffer that drives
# them, so that most scan paths run between flops of one leaf and share its clock path. Groups keep the order of
# their mean place in the chain, each half of the chain on its own, and the first and last flops of a segment stay
# where they are, so ports, lockup latches and the chain record's lengths do not change. A synchronizer's first
# stage keeps its own second stage behind it.
proc restitch_scan_chains {record_in record_out window} {
  set block [ord::get_db_block]
  set file [open $record_in]
  set text [read $file]
  close $file

  set first_stages [synchronizer_inputs]
  set followers [dict create]
  foreach first [dict keys $first_stages] {
    set second [synchronizer_second_stage $first]
    if {$second ne ""} {
      dict set followers [$first getName] [$second getName]
    }
  }

  # The record holds a chain's header on one line and each element on a line of its own
  set chains {}
  foreach line [split $text "\n"] {
    if {[regexp {"chain": (\d+), .*"length": (\d+)} $line -> chain length]} {
      lappend chains [list $chain $length {}]
    } elseif {[regexp {\{"name": "((?:[^"\\]|\\.)*)", "kind": "(\w+)", "branch": "(\w+)"\}} $line -> name kind branch]} {
      set last [lindex $chains end]
      lset chains end 2 [concat [lindex $last 2] [list [list [string map {\\\\ \\ \\\" \"} $name] $kind $branch]]]
    }
  }

  set record {}
  set moved 0
  foreach entry $chains {
    lassign $entry chain length elements

    # Segments are the runs of flops between lockup latches
    set segments {}
    set segment {}
    foreach element $elements {
      if {[lindex $element 1] eq "lockup"} {
        lappend segments $segment [list $element]
        set segment {}
      } else {
        lappend segment $element
      }
    }
    lappend segments $segment

    set order {}
    foreach segment $segments {
      if {[llength $segment] < 4 || [lindex $segment 0 1] eq "lockup"} {
        lappend order {*}$segment
        continue
      }
      set count [llength $segment]
      set names [lmap element $segment {lindex $element 0}]

      # Units: a flop, or a synchronizer's two stages
      set units {}
      set taken [dict create]
      foreach element $segment {
        set name [lindex $element 0]
        if {[dict exists $taken $name]} continue
        set unit [list $element]
        dict set taken $name 1
        if {[dict exists $followers $name]} {
          set second [dict get $followers $name]
          set index [lsearch -exact $names $second]
          if {$index >= 0 && ![dict exists $taken $second]} {
            lappend unit [lindex $segment $index]
            dict set taken $second 1
          }
        }
        lappend units $unit
      }

      # Groups by leaf and half, in the order of their mean place
      set groups [dict create]
      set positions [dict create]
      foreach unit $units {
        set name [lindex $unit 0 0]
        set index [lsearch -exact $names $name]
        set inst [$block findInst $name]
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        set key [list [$leaf getName] [expr {2 * $index < $count}]]
        if {$index == 0} { set key first }
        if {[lsearch -exact -index 0 $unit [lindex $names end]] >= 0} { set key last }
        dict lappend groups $key $unit
        dict lappend positions $key $index
      }
      set keys [lsort -real -index 1 [lmap {key places} $positions {
        list $key [expr {$key eq "first" ? -1 : ($key eq "last" ? $count : [tcl::mathop::+ {*}$places] / double([llength $places]))}]
      }]]

      # Within each window of neighbouring groups the later leaves go first, so that a scan path between
      # leaves mostly runs from a later clock to an earlier one
      set middle [lrange $keys 1 end-1]
      set ordered [list [lindex $keys 0 0]]
      for {set start 0} {$start < [llength $middle]} {incr start $window} {
        set part [lmap item [lrange $middle $start [expr {$start + $window - 1}]] {
          set key [lindex $item 0]
          list $key [leaf_arrival [lindex [dict get $groups $key] 0 0 0]]
        }]
        lappend ordered {*}[lmap item [lsort -real -decreasing -index 1 $part] {lindex $item 0}]
      }
      if {[llength $keys] > 1} {
        lappend ordered [lindex $keys end 0]
      }
      foreach key $ordered {
        foreach unit [dict get $groups $key] {
          lappend order {*}$unit
        }
      }
    }

    # Scan inputs follow the new order; buffers and inverters left without loads go
    set previous ""
    foreach element $order {
      if {$previous ne "" && [lindex $previous 1] eq "flop" && [lindex $element 1] eq "flop"} {
        set inst [$block findInst [lindex $element 0]]
        set source [[[$block findInst [lindex $previous 0]] findITerm QN] getNet]
        set input [$inst findITerm SI]
        set old_net [$input getNet]
        if {$old_net ne $source} {
          $input disconnect
          $input connect $source
          incr moved
          remove_unloaded_drivers $old_net
        }
      }
      set previous $element
    }
    lappend record [dict create chain $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" length $length \
      elements [lmap element $order {dict create name [lindex $element 0] kind [lindex $element 1] branch [lindex $element 2]}]]
  }
  puts "scan: [llength $record] chains ordered by clock leaf, $moved scan inputs moved"
  write_chain_record $record_out $record
}
