# Latina-LSU 1 GHz speed grade: limits from the specification of the grade.
# The same block at a 1.0 ns core clock, in the same outline, with every port budget
# the same fraction of its period as in the 800 MHz grade.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size, twice the 50,000-instance estimate
cells = 100000

# Static IR drop of 3% per rail at 1.25 times power-virus power, which is 2.4% at the power virus itself
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power-virus activity over its steady window, at the typical corner.
# A data macro accessed every cycle draws 3.0 mW at 800 MHz, so 3.75 mW at 1 GHz, and a tag
# macro 2.5 mW. Their Liberty clock-pin energy gives 2.69 mW at 1 GHz, so a data macro gets
# the remaining 1.06 mW and a tag macro nothing more.
[power]
workload = "+test=power_virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
corner = "TT"
macro_mw = { fakeram_256x128 = 1.06 }

# Asynchronous reset inputs, one core period
[timing]
max_delay_ns = 1.0

# Clocks: core 1 GHz, control 500 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Clock port drivers
[[timing.port]]
name = ["clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# West: load, store, retirement; 40% of the core period
[[timing.port]]
name = ["ld_*", "st_*", "rob_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# East: load results and ordering replays; 50% of the core period
[[timing.port]]
name = ["ldr_*", "ord_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North: L2 and snoop channels; 44.8% of the core period
[[timing.port]]
name = ["l2_*", "snp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# South: AXI4-Lite configuration port on the control clock; 45% of its period
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# South: other control ports, half a core period
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift, half a shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One load per cycle sustained
[[goal]]
figure = "bench_load_rate"
min = 1.0

# Back-to-back snoops that miss or change nothing, one per cycle
[[goal]]
figure = "bench_snoop_rate"
min = 1.0

# Load-to-use latency of a hit, input register to output register
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5

# The outline of the 800 MHz grade, so that the grade drops into the same place in the chip:
# a die of 261.63 x 174.42 um (45,633.5 um2), held to within 0.15%
[[goal]]
figure = "die_area_um2"
min = 45565
max = 45702
