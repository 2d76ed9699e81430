# Chip-level context of the latina_lsu_@GRADE@_shift models

# Library guard
# Both grades and all three modes keep the cell name latina_lsu, so a model of another grade or mode would link
# without complaint. The timer stops unless every latina_lsu instance and every latina_lsu library loaded are
# of this grade and mode.
set latina_lsu_models {^latina_lsu_@GRADE@_shift_(SS|TT|FF)$}
set latina_lsu_cells [get_cells -hierarchical -filter "ref_name == latina_lsu"]
if {[llength $latina_lsu_cells] == 0} {
  error "latina_lsu_@GRADE@_shift_context.sdc: no latina_lsu instance is linked"
}
foreach latina_lsu_library [concat [lmap cell $latina_lsu_cells {get_full_name [get_lib_cells -of_objects $cell]}] \
    [lmap library [get_libs -quiet latina_lsu*] {get_name $library}]] {
  if {![regexp $latina_lsu_models [lindex [split $latina_lsu_library /] 0]]} {
    error "latina_lsu_@GRADE@_shift_context.sdc: $latina_lsu_library is loaded, not a model of this grade and mode"
  }
}

# On-chip variation
# The model's setup and hold checks carry the block's derates, widened by one point as a margin for the
# model. Its clock-to-output arcs are written without derates and take the same widened ones here. Both
# stand in place of the chip's own.
set_timing_derate -early -cell_delay 0.94 $latina_lsu_cells
set_timing_derate -late -cell_delay 1.06 $latina_lsu_cells
set_timing_derate -early -cell_check 1.0 $latina_lsu_cells
set_timing_derate -late -cell_check 1.0 $latina_lsu_cells

# Modes
# test_mode and scan_en select the block's root clock through a multiplexer that is not glitch-free, so they
# change only while clk and scan_clk are both low. Shift runs scan_clk with both high, and the model has no
# arcs on either.
set_case_analysis 1 [get_pins -of_objects $latina_lsu_cells -filter "lib_pin_name == test_mode"]
set_case_analysis 1 [get_pins -of_objects $latina_lsu_cells -filter "lib_pin_name == scan_en"]

# Configuration port
# In shift every register runs on scan_clk, and the cfg_ arcs are written against it at the shift rate, so
# they take no multicycle.

# Resets
# rst_n and ctrl_rst_n are asynchronous. Each must reach its first synchronizer stage inside the block within
# one core period, @CORE_PERIOD@ ps, counted from the chip's source without clock latency. The model's reset arcs
# hold only the delay from the pin to that stage, so this bound is stated here once and the chip adds nothing
# to it.
set latina_lsu_resets [get_pins -of_objects $latina_lsu_cells -filter "lib_pin_name =~ *rst_n"]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -to $latina_lsu_resets
set_false_path -hold -to $latina_lsu_resets
