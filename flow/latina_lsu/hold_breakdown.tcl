# Hold paths of a stage with its hold buffers taken out, for one mode

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
set stage_db $::env(HOLD_DB)
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "placement"}]
set slack_limit [expr {[info exists ::env(HOLD_SLACK_LIMIT)] ? $::env(HOLD_SLACK_LIMIT) : 40}]
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
load_corners $stage_db
set block [ord::get_db_block]

set file [open $out_dir/macros.txt w]
foreach inst [macro_instances] {
  puts $file [get_full_name [get_cells [$inst getName]]]
}
close $file

# Buffers of earlier stages stay in
set kept [dict create]
if {[info exists ::env(HOLD_KEEP)] && $::env(HOLD_KEEP) ne ""} {
  set file [open $::env(HOLD_KEEP)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} { dict set kept $name 1 }
  }
  close $file
}
set removed [dict create]
set remove [expr {[info exists ::env(HOLD_REMOVE)] ? $::env(HOLD_REMOVE) : 1}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && ![dict exists $kept $name]} {
    dict set removed $name $inst
  }
}

# Pin kinds: scan input, data input, macro input, clock gate enable, other
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return [expr {$pin eq "ENA" ? "gate_enable" : "gate_test"}] }
  if {[string match SDF* $name]} { return [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "flop_other")}] }
  if {[string match DLL* $name] || [string match DHL* $name]} { return lockup }
  return logic
}

# Loads of each removed buffer past any removed buffers behind it
proc final_loads {inst} {
  global removed
  set loads {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $removed [$load getName]]} {
      lappend loads {*}[final_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set out [open $out_dir/buffers.tsv w]
puts $out [join {buffer master driver load kind endpoints} "\t"]
dict for {name inst} $removed {
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  foreach load [final_loads $inst] {
    if {[string match *dbBTerm* $load]} {
      puts $out [join [list $name [[$inst getMaster] getName] $driver_name [$load getName] port [$load getName]] "\t"]
      continue
    }
    set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set ends [lmap pin [get_fanout -from [get_pins $pin_name] -endpoints_only] {get_full_name $pin}]
    puts $out [join [list $name [[$inst getMaster] getName] $driver_name $pin_name [pin_kind $load] [join $ends " "]] "\t"]
  }
}
close $out

# Removal: the buffer's loads go back to the net that fed it
# Global routes stored with the stage are kept, and only the nets that change are routed again.
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
}
set skipped 0
dict for {name inst} $removed {
  if {!$remove} break
  set input [$inst findITerm A]
  set output_net [[$inst findITerm Y] getNet]
  set input_net [$input getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    incr skipped
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "hold_breakdown: [dict size $removed] hold buffers, [expr {$remove ? [dict size $removed] - $skipped : 0}] removed"

# Parasitics as the stage's repair saw them
if {$parasitics eq "global_routing"} {
  global_route -end_incremental
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extracted"} {
  use_extraction_rules $platform/rcx_patterns.rules
  extract_for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_built_constraints

# Hold paths under the limit at each corner
set report_format [expr {[info exists ::env(HOLD_FORMAT)] ? $::env(HOLD_FORMAT) : "json"}]
foreach corner {slow typical fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_limit -digits 2 -format $report_format > $out_dir/hold_$corner.$report_format
}
puts "hold_breakdown: done"
