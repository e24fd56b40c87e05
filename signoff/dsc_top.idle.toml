# Idle power goal of the whole block, on the workload run's window before its START

# Logic power: power less the SRAMs' fixed 80 mW
# Release 1.3: 80.787 mW. The goal is 50%.
[[goal]]
figure = "idle_logic_power_mw"
value = "power_mw - 80.0"
max = 40.39
