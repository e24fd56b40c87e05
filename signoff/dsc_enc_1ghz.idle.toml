# Idle power of the encoder at 1 GHz, on the workload run's window before its START, reported without a goal

# Logic power: power less the SRAMs' 18.82 mW at 1 GHz
[[goal]]
figure = "idle_logic_power_mw"
value = "power_mw - 18.82"
