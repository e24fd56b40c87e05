# Encoder partition (dsc_enc) in the 1 GHz grade: the specification's limits with the fast clock

kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells
cells = 44000

[limits]
# 0.5% of the 3% static drop is this level's; the top takes 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis: 3 and 5 mW at 850 MHz, scaled to 1 GHz
[power.macro_mw]
fakeram_256x64 = 3.53
fakeram_256x128 = 5.88

# Core clock on port clk
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# Scan clock on port clk, in shift and capture
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at the starting utilization of 54%: 129.6 x 97.2 um, as in the 850 MHz grade
[[goal]]
figure = "die_area_um2"
max = 12600
