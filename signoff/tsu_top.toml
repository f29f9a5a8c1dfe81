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

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_fabric.req_reg", "u_ahb.u_core.ack_reg", "u_reset.ahb_n"]
reason = "four-phase request and acknowledge of the AHB-Lite crossing, and the core side's reset status seen by the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.held_addr_reg", "u_ahb.u_fabric.held_write_reg", "u_ahb.u_fabric.held_wdata_reg", "u_ahb.u_core.rdata_reg"]
reason = "held address, direction, write data and read data, sampled only under the synchronized request or acknowledge"
