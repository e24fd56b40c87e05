# Power with no frame running

# The last reset synchronizer (test_domain_rst_n) releases at 57.5 ns and the START write is taken at
# 519.2 ns. The window starts about 50 ns after that release and ends 19 ns before the START write. It
# holds for any design that answers the register port in the same cycles, because the testbench times
# the writes.
[power]
from_ns = 110.0
to_ns = 500.0
