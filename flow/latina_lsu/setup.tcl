# Libraries, design and stage files of latina_lsu

set design latina_lsu
set platform $::env(FLOW_HOME)/platforms/asap7
set build_root [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/latina_lsu"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$build_root/synth/latina_lsu.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]

set data_macro fakeram_256x128
set tag_macro fakeram7_64x256
set vt_flavours {R L SL}

# Slow corner only: the placed timing report is at SS
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt $vt_flavours {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/$data_macro.lib $lib_dir/$tag_macro.lib

proc read_libraries {} {
  global platform vt_flavours data_macro tag_macro liberty_files
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$data_macro.lef
  read_lef $platform/lef/$tag_macro.lef
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# The platform gives M8 and M9 no resistance, which later drop analysis needs
proc read_constraints {} {
  global sdc_file platform
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cells that no step may add
proc bar_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */DFFASRHQN* */SDFL* */DHL* */DLL* */ICG*}]
}

proc load_netlist {} {
  global design netlist
  read_libraries
  read_verilog $netlist
  link_design $design
  read_constraints
  bar_cells
}

proc load_stage {stage} {
  global design build_root
  read_libraries
  read_db $build_root/$stage/$design.odb
  read_constraints
  bar_cells
}

# A stage writes into its own folder, which make publishes beside the stage's results
proc stage_dir {stage} {
  global build_root
  set folder [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "$build_root/$stage"}]
  file mkdir $folder
  return $folder
}

proc save_stage {stage} {
  global design
  set folder [stage_dir $stage]
  write_db $folder/$design.odb
  write_def $folder/$design.def
  write_verilog $folder/$design.v
}
