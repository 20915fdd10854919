include = "signoff/oban_rcd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/oban_rcd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/oban_rcd/base/6_final.odb"
gds = "build/flow/results/asap7/oban_rcd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oban_rcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oban_rcd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"
