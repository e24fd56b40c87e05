# Power with no frame running, at 1 GHz

# The same window as the 850 MHz grade's in cycles: 110 to 500 ns at 1.176 ns is 94 to 425 ns at 1.000 ns.
# The testbench counts cycles, so the last reset release and the START write fall in the same cycles.
[power]
from_ns = 94.0
to_ns = 425.0
