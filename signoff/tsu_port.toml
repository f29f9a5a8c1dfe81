include = "signoff/tsu_port.limits.toml"
design = "designs/tsu_port.json"

[files]
synth = "build/port/synth/tsu_port.v"
def = "build/port/tsu_port_final.def"
gds = "build/port/tsu_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
