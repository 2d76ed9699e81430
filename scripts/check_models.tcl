# Timing of sampled ports, flat on the netlist and SPEF or through a Liberty model, one corner a session

set flow_dir [file join [file dirname [info script]] .. flow latina_lsu]
source $flow_dir/setup.tcl
set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set corner_files [string map [list _SS_ _${corner}_] $liberty_files]

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Worst slack of the paths from an input or to an output, or none
proc worst_slack {port direction side} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $from_to $port -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  format %.3f [get_property $path slack]
}

# Why a port has no path: held constant, or an input that reaches no timing endpoint
proc untimed_reason {port direction} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return constant
  }
  if {$direction eq "input" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
    return unread
  }
  return timed
}

proc run_check {} {
  global side corner corner_files design

  if {$side eq "flat"} {
    foreach lib $corner_files {
      if {[string match *_SEQ_* $lib]} {
        set lib $::env(MODEL_CHECK_LIBERTY)/[file tail $lib]
      }
      read_liberty $lib
    }
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design $design
    read_spef $::env(MODEL_CHECK_SPEF)
    puts "check: kit read"
    read_sdc $::env(MODEL_CHECK_ENVIRONMENT)
    read_sdc $::env(MODEL_CHECK_BLOCK)
  } else {
    read_liberty [lsearch -inline $corner_files *INVBUF_RVT*]
    puts "check: kit read"
    read_liberty $::env(MODEL_CHECK_MODEL)
    read_verilog $::env(MODEL_CHECK_WRAPPER)
    link_design ${design}_wrapper
    read_sdc $::env(MODEL_CHECK_ENVIRONMENT)
    read_sdc $::env(MODEL_CHECK_CONTEXT)
  }

  set out [open $::env(MODEL_CHECK_OUT) w]
  foreach check $::env(MODEL_CHECK_CHECKS) {
    set delay [expr {$check in {setup max} ? "max" : "min"}]
    set direction [expr {$check in {setup hold} ? "input" : "output"}]
    foreach name [read_lines $::env(MODEL_CHECK_PORTS)] {
      set port [get_ports $name]
      if {[get_property $port direction] ne $direction} continue
      set slack [worst_slack $port $direction $delay]
      set reason [expr {$slack eq "none" && $side eq "flat" ? [untimed_reason $port $direction] : ""}]
      puts $out [string trim "$check $name $slack $reason"]
    }
  }
  close $out
}

if {[catch {run_check} message]} {
  puts "check: error $message"
  exit 1
}
puts "check: done"
