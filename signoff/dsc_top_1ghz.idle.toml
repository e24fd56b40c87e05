# Idle power of the whole block at 1 GHz, on the workload run's window before its START, reported without a goal

# Logic power: power less the SRAMs' 94.1 mW at 1 GHz
[[goal]]
figure = "idle_logic_power_mw"
value = "power_mw - 94.1"
