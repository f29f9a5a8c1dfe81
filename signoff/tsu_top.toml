include = "signoff/tsu_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/tsu_top.v"
def = "build/top/tsu_top_final.def"
gds = "build/top/tsu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
