# After detailed placement: supplies on the new cells, the checks, and the
# placed design as DEF and Verilog for the later checks and sign-off.
source $::env(PORT_SCRIPTS)/port_checks.tcl

global_connect

set faults {}
lappend faults {*}[check_timing_setup]
lappend faults {*}[check_sdc_log $::env(LOG_DIR)/1_synth.log]
lappend faults {*}[check_macros]
lappend faults {*}[check_supplies]

report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/port_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/port_place_paths.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

foreach fault [lrange $faults 0 49] { puts "PLACEMENT CHECK: $fault" }
if {[llength $faults]} { error "[llength $faults] placement check faults" }
puts "PLACEMENT CHECKS: clean"
