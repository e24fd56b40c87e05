# Power of the encoder at 1 GHz in the quiet run's window, reported without a goal

# Logic power: power less the SRAMs' 18.82 mW at 1 GHz
[[goal]]
figure = "quiet_logic_power_mw"
value = "power_mw - 18.82"
