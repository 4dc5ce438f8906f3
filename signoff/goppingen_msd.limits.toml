# Goppingen-MSD sign-off limits, from the statement of work.
# Port drivers, loads and the catch-all budget for ports that the statement does not name
# (scan, stream ready, south ready signals) are the specification's own choices.
kind = "block"
kit = "asap7"
cells = 104000                 # twice the estimate of 52,000; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 for signals
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_64x28 = 0.5

# functional clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# stream port, north edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# returned state, south edge
[[timing.port]]
name = ["link_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# records and outgoing state, south edge
[[timing.port]]
name = ["rec_*", "link_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# clock source
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# every other port and direction, in every mode: 45% of the clock period (0.5 ns in func, 4.5 ns in shift)
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained bin rate of the worst engine: cycles over (2 x context-coded and terminate bins + 0.5 x bypass bins)
[[goal]]
figure = "bench_bin_rate_ratio"
max = 1.0

# outline fixed at RTL freeze: die 417.420 x 86.940 um from 54% starting utilisation at 5:1
[[goal]]
figure = "die_area_um2"
min = 36290.0
max = 36291.0

# outline: a rectangle five times as wide as tall, measured on the die that the neighbours see
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.99
max = 5.01
