# Solent-SIC, the faster speed grade solent_sic_fast: the L at 1228.8 MHz, on ASAP7 at the long-life grade.
kind = "block"
kit = "asap7"
cells = 100000                       # about 50,000 planned; a ceiling of twice the estimate

# the AXI4-Lite clock is the core clock divided by two outside the block, rising edges aligned
related_clocks = [["clk", "s_axil_aclk"]]

[limits]
ir_drop_pct = 2.0                    # static drop per rail

[timing]
max_slew_ns = 0.080                  # data nets; clock nets are held to 50 ps by the project's own check

# scan shift at 100 MHz, both clocks in phase
[[timing.clock]]
name = ["clk", "s_axil_aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# core clock, 1228.8 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.024415]

# AXI4-Lite clock, 614.4 MHz
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.048829]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# transmit reference; its neighbour sits in the notch
[[timing.port]]
name = ["s_axis_txref_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# receive in and cancelled receive out
[[timing.port]]
name = ["s_axis_rxin_*", "m_axis_rxout_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AXI4-Lite, of its own clock's period
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# core reset and the remaining ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbouring drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the macro powers of the specification, scaled by the clock
[power]
macro_mw.fakeregfile_32x46 = 1.334   # tap bank
macro_mw.fakeregfile_64x64 = 1.667   # reference history bank
macro_mw.fakeram7_256x32 = 0.889     # alignment delay

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 for power

# sustained rate: 36 cycles per sample, 34.13 Msps at 1228.8 MHz
[[goal]]
figure = "bench_cycles_per_sample"
max = 36.0

# the outline of the L, 168.264 by 168.48 um
[[goal]]
figure = "die_area_um2"
max = 28350.0
