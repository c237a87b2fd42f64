# Stannite-NRX sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_mac"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clock, applied on the three clock ports
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# east edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# crossing bus, south in and north out
[[timing.port]]
name = ["txrd_in*", "txrd_out*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# every port in scan shift, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads of every port in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram_256x128 = 2.5
fakeram_256x64 = 2.5
fakeram7_256x256 = 2.5
fakeram7_64x256 = 2.5

# sustained workload at line rate
[[goal]]
figure = "bench_ingress_gbps"
min = 200.0

# outline fixed at RTL freeze: 46% starting utilization, height 1.4 times width
[[goal]]
figure = "die_area_um2"
min = 63400.0
max = 63440.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41
