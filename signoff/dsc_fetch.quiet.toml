# Power of the fetch in the quiet run's window, reported without a goal

# Logic power: power less the SRAMs' fixed 10 mW
[[goal]]
figure = "quiet_logic_power_mw"
value = "power_mw - 10.0"
