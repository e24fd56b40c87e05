# Parts of the fetch partition's configuration that both grades share

[files]
synth = "build/dsc_fetch/synth.v"
def = "build/dsc_fetch/final.def"
gds = "build/dsc_fetch/final.gds"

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
