# Sign-off limits of the polar decoder, from its statement of work.
kind = "block"
kit = "asap7"

# twice the estimate of about 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[timing]
max_slew_ns = 0.09
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, demapper alongside
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# output stream, CRC checker across the modem
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports in functional mode, where they are idle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every timed port in scan shift, at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2
# 45 ps on clock nets at SS holds at TT too, where this bar is judged
clock_slew_ps = 45

[power]
macro_mw.fakeram_256x128 = 3.0

# one codeword iteration of 512 bits
[[goal]]
figure = "bench_iteration_cycles"
max = 324

# outline fixed at RTL freeze: core 270.918 x 180.630 um at 48% starting utilization, die 275.238 x 184.950 um
[[goal]]
figure = "die_area_um2"
min = 50905
max = 50906
