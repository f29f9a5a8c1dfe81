name,figure,value
tsu_port,bench_power_end_ns,19430
tsu_port,bench_release_latency_cycles,5
tsu_port,bench_release_mps,425.17
tsu_port,bench_timebus_skew_cycles,0
tsu_port,cell_area_um2,6265.29
tsu_port,core_area_um2,18849
tsu_port,die_area_um2,19449.2
tsu_port,excepted_endpoints,0
tsu_port,exceptions,2
tsu_port,hold_slack_ns,0.007835
tsu_port,period_ns,1.176
tsu_port,power_mw,17.4625
tsu_port,setup_slack_ns,0.015767
tsu_port,synth_cells,37251
tsu_port,timed_endpoints,36716
tsu_port,wire_length_um,314733
tsu_port_eco,bench_release_latency_cycles,5
tsu_port_eco,bench_release_mps,425.17
tsu_port_eco,bench_timebus_skew_cycles,0
tsu_port_eco,cell_area_um2,5111.56
tsu_port_eco,core_area_um2,16685.6
tsu_port_eco,die_area_um2,17250.6
tsu_port_eco,excepted_endpoints,0
tsu_port_eco,exceptions,2
tsu_port_eco,hold_slack_ns,0.00831
tsu_port_eco,period_ns,1.176
tsu_port_eco,power_mw,24.4126
tsu_port_eco,setup_slack_ns,0.007401
tsu_port_eco,synth_cells,29785
tsu_port_eco,timed_endpoints,30649
tsu_port_eco,wire_length_um,259051
tsu_top,bench_power_end_ns,19430
tsu_top,bench_release_latency_cycles,5
tsu_top,bench_release_mps,425.17
tsu_top,bench_timebus_skew_cycles,0
tsu_top,cell_area_um2,3291.96
tsu_top,core_area_um2,98875.1
tsu_top,die_area_um2,98875.1
tsu_top,excepted_endpoints,574
tsu_top,exceptions,17
tsu_top,hold_slack_ns,0.011028
tsu_top,max_delays_ns,7.176
tsu_top,period_ns,1.176
tsu_top,power_mw,72.499
tsu_top,setup_slack_ns,0.02558
tsu_top,synth_cells,11876
tsu_top,timed_endpoints,21652
tsu_top,wire_length_um,301137
tsu_top_eco,bench_release_latency_cycles,5
tsu_top_eco,bench_release_mps,425.17
tsu_top_eco,bench_timebus_skew_cycles,0
tsu_top_eco,cell_area_um2,3035.83
tsu_top_eco,core_area_um2,88941.3
tsu_top_eco,die_area_um2,88941.3
tsu_top_eco,excepted_endpoints,568
tsu_top_eco,exceptions,17
tsu_top_eco,hold_slack_ns,0.010011
tsu_top_eco,max_delays_ns,7.176
tsu_top_eco,period_ns,1.176
tsu_top_eco,power_mw,101.784
tsu_top_eco,setup_slack_ns,0.03072
tsu_top_eco,synth_cells,12416
tsu_top_eco,timed_endpoints,21563
tsu_top_eco,wire_length_um,298173
tsu_top_eco2,bench_release_latency_cycles,5
tsu_top_eco2,bench_release_mps,425.17
tsu_top_eco2,bench_timebus_skew_cycles,0
tsu_top_eco2,cell_area_um2,3035.83
tsu_top_eco2,core_area_um2,88941.3
tsu_top_eco2,die_area_um2,88941.3
tsu_top_eco2,excepted_endpoints,568
tsu_top_eco2,exceptions,17
tsu_top_eco2,hold_slack_ns,0.010011
tsu_top_eco2,max_delays_ns,7.176
tsu_top_eco2,period_ns,1.176
tsu_top_eco2,power_mw,101.784
tsu_top_eco2,setup_slack_ns,0.03072
tsu_top_eco2,synth_cells,12416
tsu_top_eco2,timed_endpoints,21563
tsu_top_eco2,wire_length_um,298172
