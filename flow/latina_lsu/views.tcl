# Hand-off views of latina_lsu from the database after the ECO round
# With VIEW_CORNER set, a session writes the Liberty model and SPEF of that corner alone: with several
# corners loaded, every model would take the slow corner's clock-to-output. Otherwise it writes the
# constraints of the mode in LAYOUT_SDC, and for the functional mode the abstract, netlist and pin order.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
set views [stage_dir views]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ne ""} {
  set liberty_files [string map [list _SS_ _${corner}_] $liberty_files]
}
load_stage eco
read_built_constraints

# Parasitics
use_extraction_rules $platform/rcx_patterns.rules
if {$corner ne ""} {
  extract_parasitics
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  extract_for_timing
}
read_built_constraints

# Timing model of one corner
# The SDC copy that this session reads has no set_driving_cell lines, which the model would count
# into every arc.
if {$corner ne ""} {
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  puts "views: Liberty and SPEF at $corner"
  exit
}

# Constraints of the mode, with the port budgets resolved on the final clock tree
set mode [file rootname [file tail $sdc_file]]
write_sdc -digits 3 $views/${design}_$mode.sdc
puts "views: constraints of $mode"
if {$mode ne "func"} {
  exit
}

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical_cells {}
foreach vt $vt_flavours {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $views/$design.v

# Pin order
# Each port with its edge, layer and the centre of its pin, west and east edges listed south to north,
# north and south edges west to east.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set gaps [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set out [open $views/${design}_pins.txt w]
puts $out [format "%-24s %-6s %-5s %-5s %10s %10s" port dir edge layer x_um y_um]
foreach edge {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $out [format "%-24s %-6s %-5s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
  }
}
close $out
puts "views: abstract, netlist and the order of [llength $rows] pins"
