# Top level (dsc_top) in the 1 GHz grade: the specification's limits with the fast clock

kind = "block"
kit = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# 2.5% of the 3% static drop is this level's; each partition takes 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: 3 mW at 850 MHz, scaled to 1 GHz
[power.macro_mw]
fakeram_256x64 = 3.53

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# Register clock, the core clock divided by two
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.035]

# Test clock, in every mode
[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# AXI4 read master, a distant fabric port, and the register-clock phase, a clk flop that the fabric samples
[[timing.port]]
name = ["m_axi_*", "reg_clk_phase"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]

# AXI4-Lite register port and interrupt
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# DSI stream and tearing-effect input
[[timing.port]]
name = ["dsi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Test port
[[timing.port]]
name = ["scan_*", "mbist_*", "test_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port at the tester's pace in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Four pixels a cycle at peak
[[goal]]
figure = "bench_peak_pixels_per_cycle"
min = 4.0

# An encoder finishes a slice pair within 12,500 cycles
[[goal]]
figure = "bench_slice_pair_cycles"
max = 12500

# Outline of the 850 MHz grade: 391.39 x 212.76 um
[[goal]]
figure = "die_area_um2"
max = 83280
