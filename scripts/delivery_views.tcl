# Hand-off views of latina_lsu read back by the timer (sta) or the database (openroad), one job a session

set flow_dir [file join [file dirname [info script]] .. flow latina_lsu]
source $flow_dir/setup.tcl
set job $::env(DELIVERY_JOB)

# Kit cells and macro views at SS, then the netlist
# Warnings of the kit's own files come before the marker and are not judged.
proc link_netlist {} {
  global design liberty_files
  foreach lib $liberty_files {
    read_liberty $lib
  }
  puts "delivery: kit read"
  read_verilog $::env(DELIVERY_NETLIST)
  link_design $design
}

proc write_lines {lines} {
  set out [open $::env(DELIVERY_OUT) w]
  puts $out [join $lines \n]
  close $out
}

# Driver pins left without parasitics, counting only nets that have a load
proc loaded_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      incr loaded
    }
  }
  return $loaded
}

proc run_job {job} {
  global design platform

  switch $job {
    netlist {
      link_netlist
      set lines {}
      foreach port [get_ports *] {
        lappend lines "port [get_full_name $port] [get_property $port direction]"
      }
      set counts [dict create]
      foreach cell [get_cells *] {
        dict incr counts [get_property $cell ref_name]
      }
      dict for {master count} $counts {
        lappend lines "cell $master $count"
      }
      write_lines $lines
    }

    sdc {
      link_netlist
      read_sdc $::env(DELIVERY_SDC)
      puts "delivery: [llength [all_clocks]] clocks"
    }

    spef {
      link_netlist
      foreach file $::env(DELIVERY_SPEF) {
        read_spef $file
        puts "delivery: [file tail $file] leaves [loaded_unannotated] loaded nets without parasitics"
      }
    }

    liberty {
      read_liberty $::env(DELIVERY_LIBERTY)
      set lines {}
      foreach lib [get_libs *] {
        lappend lines "library [get_name $lib]"
        foreach cell [get_lib_cells [get_name $lib]/*] {
          lappend lines "cell [get_name $lib] [get_name $cell]"
        }
      }
      foreach pin [get_lib_pins -quiet */$design/*] {
        lappend lines "pin [get_name $pin] [get_property $pin direction]"
      }
      write_lines $lines

      # The model in the chip-level stand-in, with the mode's clocks at its pins and then its context file
      read_verilog $::env(DELIVERY_WRAPPER)
      link_design ${design}_wrapper
      source $::env(DELIVERY_CLOCKS)
      source $::env(DELIVERY_CONTEXT)
      report_wns
      report_tns
    }

    guard {
      read_liberty $::env(DELIVERY_LIBERTY)
      read_verilog $::env(DELIVERY_WRAPPER)
      link_design ${design}_wrapper
      source $::env(DELIVERY_CLOCKS)

      # A context file that ends the session, rather than raising an error, stops the timer too
      rename exit context_exit
      proc exit {args} {
        error "exit $args"
      }
      set stopped [catch {source $::env(DELIVERY_CONTEXT)} message]
      rename exit {}
      rename context_exit exit
      set library [get_name [lindex [get_libs *] 0]]
      if {!$stopped} {
        error "[file tail $::env(DELIVERY_CONTEXT)] took library $library without stopping the timer"
      }
      puts "delivery: [file tail $::env(DELIVERY_CONTEXT)] stopped the timer on library $library: $message"
    }

    lef {
      read_lef $platform/lef/asap7_tech_1x_201209.lef
      puts "delivery: kit read"
      read_lef $::env(DELIVERY_LEF)
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        error "the abstract holds no macro $design"
      }
      set lines [list "macro [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend lines "pin [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType] \
              [[$box getTechLayer] getName] $x $y"
          }
        }
      }
      write_lines $lines
    }

    scan {
      # The netlist goes into the database first, so that the DEF reader resolves every instance, pin and port
      read_libraries
      puts "delivery: kit read"
      read_verilog $::env(DELIVERY_NETLIST)
      link_design $design
      read_def -incremental $::env(DELIVERY_SCAN)
      set lines {}
      foreach chain [[[ord::get_db_block] getDft] getScanChains] {
        foreach partition [$chain getScanPartitions] {
          foreach list [$partition getScanLists] {
            foreach element [$list getScanInsts] {
              set inst [[$element getInst] getName]
              lappend lines "[$chain getName] [$partition getName] $inst [$element getBits]"
            }
          }
        }
      }
      write_lines $lines
    }

    boundary {
      # The model in a wrapper that passes every port through, with the block's drivers and loads, the mode's
      # clocks and its context file, and no external delay, so each port's slack is what a neighbour could
      # use at the clock pin
      read_liberty [lsearch -inline $::liberty_files *INVBUF_RVT_SS*]
      read_liberty $::env(DELIVERY_LIBERTY)
      puts "delivery: kit read"
      read_verilog $::env(DELIVERY_WRAPPER)
      link_design ${design}_wrapper
      source $::env(DELIVERY_CLOCKS)
      set_propagated_clock [all_clocks]
      source $::env(DELIVERY_CONTEXT)
      source $::env(DELIVERY_ENVIRONMENT)
      set data_inputs [get_ports * -filter "direction == input && name != clk && name != scan_clk"]
      set_input_delay 0 -clock clk $data_inputs
      set_output_delay 0 -clock clk [all_outputs]
      set lines {}
      foreach port $data_inputs {
        foreach path [find_timing_paths -from $port -path_delay max] {
          lappend lines "input [get_full_name $port] [get_property $path slack]"
        }
      }
      foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -path_delay max] {
          lappend lines "output [get_full_name $port] [get_property $path slack]"
        }
      }
      write_lines $lines
    }

    reference {
      # Late and early clock arrival at each clock's reference register, in flat timing of the netlist and
      # SPEF with the mode's clocks, cases and derates; a port's external delay counts from this pin
      link_netlist
      read_spef $::env(DELIVERY_SPEF)
      source $::env(DELIVERY_SETUP)
      set lines {}
      foreach {clock pin} $::env(DELIVERY_REFERENCES) {
        set reference [get_pins $pin]
        # The arrival property crashes the timer unless a report has run on the pin first
        report_arrival $reference
        lappend lines "reference $clock $pin [get_property $reference arrival_max_rise] \
          [get_property $reference arrival_min_rise]"
      }
      write_lines $lines
    }

    default {
      error "no job $job"
    }
  }
}

if {[catch {run_job $job} message]} {
  puts "delivery: error $message"
  exit 1
}
puts "delivery: $job done"
