# Liberty timing view of the routed partition at one corner, in a session of its
# own: with several corners loaded, every view would get the slow corner's clock
# to output. The SDC is the functional one without its driving cells, which
# would otherwise be counted into every arc.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(PORT_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_DB)
source $platform/setRC.tcl

read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
source $::env(PORT_VIEW_SDC)
set_propagated_clock [all_clocks]

# The model carries the partition's own insertion delay; the source latency
# belongs to the top.
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name tsu_port_$::env(PORT_VIEW_CORNER) $::env(PORT_LIB_OUT)
puts "VIEW: $::env(PORT_VIEW_CORNER) written to $::env(PORT_LIB_OUT)"
