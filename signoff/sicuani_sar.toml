include = "signoff/sicuani_sar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sicuani_sar/synth.v"
odb = "build/sicuani_sar/final.odb"
gds = "build/sicuani_sar/final.gds"

[[mode]]
name = "func_50G"
sdc = ["sdc/sicuani_sar/drive.sdc", "sdc/sicuani_sar/func_50G.sdc"]

[[mode]]
name = "func_25G"
sdc = ["sdc/sicuani_sar/drive.sdc", "sdc/sicuani_sar/func_25G.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/sicuani_sar/drive.sdc", "sdc/sicuani_sar/scan_shift.sdc"]

# the lane partition: views come from its own flow once it is routed
[[macro]]
name = "sar_lane"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# scan shift has no functional budget: the tester strobes at 40% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
