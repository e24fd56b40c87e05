include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml", "signoff/dsc_top.$partitions.toml", "signoff/power_$window.toml", "signoff/dsc_top.$window.toml"]
design = "design.json"

# Partitions as black boxes, or as hardened views with -D partitions=views
[vars]
partitions = "boxes"

# Power over the whole workload run, or over its idle window with -D window=idle
window = "workload"

# Partitions' power runs that the views count with (build/signoff/idle for the idle window)
reports = "build/signoff"

# Suffix of the partitions' runs that the views read, none in the 850 MHz grade
grade = ""

# Modes
# The constraints take the core clock's period from CLK_PERIOD_PS and the budget of reg_clk_phase from PHASE_OUTPUT_PS.
[[mode]]
name = "func"
sdc = ["constraints/dsc_top.sdc"]
vars = { CLK_PERIOD_PS = "1176", PHASE_OUTPUT_PS = "940" }

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_top.sdc"]
vars = { CLK_PERIOD_PS = "1176", PHASE_OUTPUT_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_top.sdc"]
