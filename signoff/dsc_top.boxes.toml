# Partitions before their views exist
# An early run times the top with each partition as a black box of its RTL's ports.

[[macro]]
name = "dsc_fetch"

[[macro]]
name = "dsc_enc"
