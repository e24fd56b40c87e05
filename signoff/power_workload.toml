# Power over the whole workload run
