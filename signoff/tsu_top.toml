include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.power.toml"]
patience = 3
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

[[macro]]
name = "tsu_port"
lef = "build/port/views/tsu_port.lef"
gds = "build/port/tsu_port.gds"
lib = { slow = "build/port/views/tsu_port_slow.lib", typical = "build/port/views/tsu_port_typical.lib", fast = "build/port/views/tsu_port_fast.lib" }

# Power on the locked workload at most four partitions at the 17.812 mW derived
# in the plan for 32 queues and 3.5 mW (74.75 mW), below the 73.87 mW derived
# for the top plus 2%
[[goal]]
figure = "power_mw"
max = 74.75

# The power window ends at the workload's power_end_ns, before the stream
# beside a held queue, so that power is taken on the same activity as the goal
[power]
workload = "test=workload"
to_ns = "power_end_ns"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["psr_data[112]", "psr_data[113]", "psr_data[114]", "psr_data[115]", "psr_data[116]", "psr_data[117]", "psr_data[118]", "psr_data[119]", "psr_data[120]", "psr_data[121]", "psr_data[122]", "psr_data[123]", "psr_data[124]", "psr_data[125]", "psr_data[126]", "psr_data[127]", "psr_data[128]", "psr_data[129]", "psr_data[130]", "psr_data[131]", "psr_data[132]", "psr_data[133]", "psr_data[134]", "psr_data[135]", "psr_data[136]", "psr_data[137]", "psr_data[138]", "psr_data[139]", "psr_data[140]", "psr_data[141]", "psr_data[142]", "psr_data[143]", "psr_data[0]", "psr_data[1]", "psr_data[2]", "psr_data[3]", "psr_data[4]", "psr_data[5]", "psr_data[6]", "psr_data[7]", "psr_data[8]", "psr_data[9]", "psr_data[10]", "psr_data[11]", "psr_data[12]", "psr_data[13]", "psr_data[14]", "psr_data[15]"]
reason = "the servo uses seconds[15:0] of the parser's origin time and the correction in whole nanoseconds (correction[63:16]), as the specification's servo section states"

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so that the scan controller drives the resets directly"
