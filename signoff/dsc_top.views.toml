# Partitions as hardened views

[[macro]]
name = "dsc_fetch"
lef = "build/dsc_fetch/dsc_fetch.lef"
gds = "build/dsc_fetch/final.gds"
lib = { slow = "build/dsc_fetch/dsc_fetch_slow.lib", typical = "build/dsc_fetch/dsc_fetch_typical.lib", fast = "build/dsc_fetch/dsc_fetch_fast.lib" }
report = "$reports/dsc_fetch$grade/report.json"

[[macro]]
name = "dsc_enc"
lef = "build/dsc_enc/dsc_enc.lef"
gds = "build/dsc_enc/final.gds"
lib = { slow = "build/dsc_enc/dsc_enc_slow.lib", typical = "build/dsc_enc/dsc_enc_typical.lib", fast = "build/dsc_enc/dsc_enc_fast.lib" }
report = "$reports/dsc_enc$grade/report.json"
