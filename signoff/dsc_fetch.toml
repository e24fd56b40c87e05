include = ["signoff/dsc_fetch.limits.toml", "signoff/power_$window.toml", "signoff/dsc_fetch.$window.toml"]
design = "designs/dsc_fetch.json"

# Power over the whole workload run, or over its idle window with -D window=idle
[vars]
window = "workload"

[files]
synth = "build/dsc_fetch/synth.v"
def = "build/dsc_fetch/final.def"
gds = "build/dsc_fetch/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_fetch.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dsc_fetch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_fetch.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsc_fetch.sdc"]

# Port budgets
# A path between levels gives each partition 28% of the period, the rest counts as outside less the 35 ps uncertainty.

# AXI4 read master, at the top's budget and half of what the top keeps inside
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.865]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.232]
output_ns = [0.0, 7.232]

# Ports between levels
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.165]
output_ns = [0.0, 7.165]

# Clock from the top's tree, other ports from a neighbour's port buffer across a channel
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Staging banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Ignored bits of each memory word
[[allow]]
what = "unread_input"
names = ["m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "bits 31:30 of each 32-bit pixel word in memory are ignored"
