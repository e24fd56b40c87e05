# Power of the encoder in the quiet run's window, reported without a goal

# Logic power: power less the SRAMs' fixed 16 mW
[[goal]]
figure = "quiet_logic_power_mw"
value = "power_mw - 16.0"
