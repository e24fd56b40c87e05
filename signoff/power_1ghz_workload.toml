# Power over the whole workload run at 1 GHz
