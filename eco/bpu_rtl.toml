# Release 1.2's sources before layout, run from the patched copy's root
include = "signoff/bpu.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_models.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, by location"
