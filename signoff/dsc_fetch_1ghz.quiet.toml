# Power of the fetch at 1 GHz in the quiet run's window, reported without a goal

# Logic power: power less the SRAMs' 11.76 mW at 1 GHz
[[goal]]
figure = "quiet_logic_power_mw"
value = "power_mw - 11.76"
