# Judge the layout at global route, before the long detailed route: timing at
# both corners must be near met, or the run stops here.
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set floor $::env(PORT_GRT_SLACK_FLOOR)
puts "Global route slack: setup [format %.1f [sta::time_sta_ui $setup]], hold [format %.1f [sta::time_sta_ui $hold]], floor $floor"
if {[sta::time_sta_ui $setup] < $floor || [sta::time_sta_ui $hold] < $floor} {
  error "slack at global route is below $floor: detailed routing would not close it"
}
