include = "signoff/tsu_port.limits.toml"
design = "designs/tsu_port.json"

[files]
synth = "build/port/synth/tsu_port.v"
def = "build/port/tsu_port.def"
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

[[allow]]
what = "constant_output"
names = ["rxrec_data[30]", "rxrec_data[31]"]
reason = "nanoseconds[31:30] of the RX record are 0 by format, since nanoseconds stay below 10^9"

[[allow]]
what = "unread_input"
names = ["tb_time[46]", "tb_time[47]"]
reason = "nanoseconds[31:30] of the time bus are 0 by format, since nanoseconds stay below 10^9"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset or clock bypass; test_mode stands in the scan interface so that both levels share one scan port list"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
against = "mean"

[[timing.port]]
name = ["rxrec_*"]
modes = ["func"]
output_ns = [0.0, 0.660]
against = "mean"

[[timing.port]]
name = ["desc_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]
against = "mean"

[[timing.port]]
name = ["tb_time*"]
modes = ["func"]
input_ns = [0.0, 0.170]
against = "mean"

[[timing.port]]
name = ["reg_wr_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.270]
against = "mean"

[[timing.port]]
name = ["smp_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.190]
against = "mean"

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
