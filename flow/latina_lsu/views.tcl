# Hand-off views of latina_lsu from the database after the ECO round
# With VIEW_CORNER set, a session writes the Liberty model of the mode in LAYOUT_SDC at that corner alone: with
# several corners loaded, every model would take the slow corner's clock-to-output. Otherwise it writes the
# constraints of the mode, and for the functional mode the abstract, netlist and pin order.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/corners.tcl
set views [stage_dir views]
set mode [file rootname [file tail $sdc_file]]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ne ""} {
  set liberty_files [string map [list _SS_ _${corner}_] $liberty_files]
}
load_stage eco
read_built_constraints

# Parasitics
# The functional session of each corner extracts and writes the corner's SPEF, and the test modes read it.
use_extraction_rules $platform/rcx_patterns.rules
if {$corner eq ""} {
  extract_for_timing
} elseif {$mode eq "func"} {
  extract_parasitics
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  read_spef $views/${design}_$corner.spef
}
read_built_constraints

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

# First and last character of a group in a model, from the line that opens it to the line that closes it at
# the same depth
proc liberty_group {text head indent} {
  set first [string first "\n$indent$head \{\n" $text]
  set last [string first "\n$indent\}\n" $text $first]
  if {$first < 0 || $last < 0} {
    error "views: the model has no group $head"
  }
  list [expr {$first + 1}] [expr {$last + [string length $indent] + 2}]
}

# The reset pins of one model put into another, whose table templates they must find unchanged
proc replace_pins {model source ports} {
  foreach port $ports {
    lassign [liberty_group $source "pin(\"$port\")" "    "] first last
    set group [string range $source $first $last]
    foreach template [lsort -unique [regexp -all -inline {template_[0-9]+} $group]] {
      set head "lu_table_template($template)"
      if {[string range $model {*}[liberty_group $model $head "  "]] ne
          [string range $source {*}[liberty_group $source $head "  "]]} {
        error "views: the two models differ in $template"
      }
    }
    lassign [liberty_group $model "pin(\"$port\")" "    "] first last
    set model [string replace $model $first $last $group]
  }
  return $model
}

# Timing model of one mode and corner
# The SDC copy that this session reads has no set_driving_cell lines. The model's setup and hold checks carry
# the derates and no clock uncertainty, which the chip adds. Its clock-to-output arcs are written without
# derates, so the mode's context file gives them theirs.
if {$corner ne ""} {
  # Model margin
  # This tool's timer and the sign-off timer differ by up to half a percent on a path, so the models are
  # written with the on-chip variation of the constraints widened by one point.
  set_timing_derate -early -cell_delay 0.94
  set_timing_derate -early -net_delay 0.94
  set_timing_derate -late -cell_delay 1.06
  set_timing_derate -late -net_delay 1.06
  foreach macro [list $data_macro $tag_macro] {
    set_timing_derate -early -cell_delay 0.89 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.11 [get_lib_cells */$macro]
  }

  set library ${design}_$::env(VIEW_GRADE)_${mode}_$corner
  write_timing_model -library_name $library $views/$library.lib

  # Reset arcs
  # The resets are bounded to their first synchronizer stage with clock latency ignored, so their arcs come
  # from a second model with an ideal clock at those stages, reached from clk without the generated clocks.
  # They then hold the delay from the pin alone, and the context file states the bound once. Only the reset
  # pins are taken from it, because a scan chain may start at a first stage and its scan_in arcs need the
  # real clock.
  set reset_ports {rst_n ctrl_rst_n}
  set reset_ends {}
  foreach path [find_timing_paths -from [get_ports $reset_ports] -path_delay max -group_path_count 100 \
      -endpoint_path_count 1] {
    lappend reset_ends [get_cells -of_objects [get_property $path endpoint]]
  }
  if {[llength $reset_ends] != [llength $reset_ports]} {
    error "views: [llength $reset_ends] first synchronizer stages behind the resets"
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  set_clock_latency 0 [get_pins -of_objects $reset_ends -filter "is_register_clock"]
  write_timing_model -library_name $library $views/$library.resets
  set model [replace_pins [read_text $views/$library.lib] [read_text $views/$library.resets] $reset_ports]
  set out [open $views/$library.lib w]
  puts -nonewline $out $model
  close $out
  file delete $views/$library.resets
  puts "views: Liberty $library, reset arcs to [join [lmap cell $reset_ends {get_full_name $cell}] {, }]"
  exit
}

# Constraints of the mode, with the port budgets resolved on the final clock tree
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
