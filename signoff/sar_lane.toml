include = "signoff/sar_lane.limits.toml"
design = "designs/sar_lane.json"

[files]
synth = "build/sar_lane/synth.v"
odb = "build/sar_lane/final.odb"
gds = "build/sar_lane/final.gds"

[[mode]]
name = "func_50G"
sdc = ["sdc/sar_lane/func_50G.sdc"]

[[mode]]
name = "func_25G"
sdc = ["sdc/sar_lane/func_25G.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/sar_lane/scan_shift.sdc"]
