# Dowagiac-HDR speed grade 1100 sign-off limits, from the specification
# The block's limits at a functional period of 909 ps (1.1 GHz)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full load, scaled with the clock from 3.0 and 5.0 mW at 1.0 GHz
[power]
macro_mw = { fakeram_256x64 = 3.3, fakeram_256x128 = 5.5 }

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Input stream, north edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Output stream, south edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Frame sync chain, west to east
[[timing.port]]
name = ["sync_in*", "sync_out*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Reset, clock and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput: cycles per 16 x 16 block with two engines
[[goal]]
figure = "bench_block_cycles"
max = 448

# Die area of release 1.0's outline, 197.64 x 148.23 um
[[goal]]
figure = "die_area_um2"
max = 29296.2
