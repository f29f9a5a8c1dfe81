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
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset or clock bypass; test_mode stands in the scan interface so that both levels share one scan port list"

# Power on the locked workload at most the 17.812 mW derived in the plan for
# 32 queues (Power at 32 queues) plus 2%
[[goal]]
figure = "power_mw"
max = 18.16

# The power window ends at the workload's power_end_ns, before the stream
# beside a held queue, so that power is taken on the same activity as the goal
[power]
workload = "test=workload"
to_ns = "power_end_ns"

[[extra_bench]]
top = "tsu_port_reset_tb"
files = ["tb/tsu_port_reset_tb.sv"]
plusargs = ["+test=port_reset"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
# Revision 2 of the port budgets, from the first flat timing (frozen).
[[timing.port]]
name = ["mac_rel_ready", "mac_tx_sof"]
modes = ["func"]
input_ns = [0.000, 0.700]
against = "mean"

[[timing.port]]
name = ["mac_rx_event"]
modes = ["func"]
input_ns = [-0.020, 0.650]
against = "mean"

[[timing.port]]
name = ["mac_rx_sof"]
modes = ["func"]
input_ns = [-0.040, 0.620]
against = "mean"

[[timing.port]]
name = ["mac_tx_tag*"]
modes = ["func"]
input_ns = [-0.010, 0.720]
against = "mean"

[[timing.port]]
name = ["mac_rel_data*"]
modes = ["func"]
output_ns = [0.000, 0.670]
against = "mean"

[[timing.port]]
name = ["mac_rel_valid"]
modes = ["func"]
output_ns = [0.000, 0.660]
against = "mean"

[[timing.port]]
name = ["rxrec_data*"]
modes = ["func"]
output_ns = [-0.020, 0.700]
against = "mean"

[[timing.port]]
name = ["rxrec_valid"]
modes = ["func"]
output_ns = [-0.010, 0.660]
against = "mean"

[[timing.port]]
name = ["cmpl_ready"]
modes = ["func"]
input_ns = [0.000, 0.840]
against = "mean"

[[timing.port]]
name = ["desc_data*"]
modes = ["func"]
input_ns = [-0.010, 0.900]
against = "mean"

[[timing.port]]
name = ["desc_valid"]
modes = ["func"]
input_ns = [-0.010, 0.820]
against = "mean"

[[timing.port]]
name = ["cmpl_data*"]
modes = ["func"]
output_ns = [0.000, 0.920]
against = "mean"

[[timing.port]]
name = ["cmpl_valid", "desc_ready"]
modes = ["func"]
output_ns = [0.000, 0.850]
against = "mean"

[[timing.port]]
name = ["tb_time*"]
modes = ["func"]
input_ns = [0.000, 0.300]
against = "mean"

[[timing.port]]
name = ["reg_wr_addr*"]
modes = ["func"]
input_ns = [0.000, 0.360]
against = "mean"

[[timing.port]]
name = ["reg_wr_data*"]
modes = ["func"]
input_ns = [-0.010, 0.400]
against = "mean"

[[timing.port]]
name = ["reg_wr_valid"]
modes = ["func"]
input_ns = [-0.010, 0.230]
against = "mean"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.010, 0.220]
against = "mean"

[[timing.port]]
name = ["evt_cmpl_drop"]
modes = ["func"]
output_ns = [0.000, 0.410]
against = "mean"

[[timing.port]]
name = ["evt_desc_drop"]
modes = ["func"]
output_ns = [0.000, 0.480]
against = "mean"

[[timing.port]]
name = ["smp_data*"]
modes = ["func"]
output_ns = [0.000, 0.570]
against = "mean"

[[timing.port]]
name = ["smp_valid"]
modes = ["func"]
output_ns = [0.000, 0.580]
against = "mean"

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.000, 0.370]
against = "mean"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.010, 0.470]
against = "mean"

[[timing.port]]
name = ["test_mode"]
modes = ["func"]
input_ns = [0.000, 0.200]
against = "mean"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.000, 0.490]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.000

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 44.0]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.000, 40.000]
output_pct = [0.000, 40.000]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.000
