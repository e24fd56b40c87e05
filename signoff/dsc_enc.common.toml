# Parts of the encoder partition's configuration that both grades share

[files]
synth = "build/dsc_enc/synth.v"
def = "build/dsc_enc/final.def"
gds = "build/dsc_enc/final.gds"

# Clock from the top's tree, other ports from a neighbour's port buffer across a channel
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Line and rate buffers
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Unread bits of the configuration bus
[[allow]]
what = "unread_input"
names = ["config_data[5]", "config_data[6]", "config_data[7]", "config_data[8]", "config_data[9]", "config_data[10]", "config_data[11]", "config_data[12]", "config_data[13]", "config_data[14]", "config_data[15]", "config_data[16]", "config_data[17]", "config_data[18]", "config_data[19]", "config_data[20]", "config_data[21]", "config_data[22]", "config_data[23]", "config_data[24]", "config_data[25]", "config_data[26]", "config_data[27]", "config_data[28]", "config_data[29]", "config_data[30]", "config_data[31]"]
reason = "the encoders share the configuration bus with the fetch and take only bits per pixel, in bits 4:0 of address 0x25"
