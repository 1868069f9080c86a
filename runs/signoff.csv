name,figure,value
evf_tile,bench_burst_events_per_cycle,4.414
evf_tile,bench_events_per_cycle,0.63
evf_tile,bench_first_fanout_cycles,13
evf_tile,bench_sustained_from_ns,33517
evf_tile,bench_sustained_to_ns,38937
evf_tile,bench_time_advance_cycles,7
evf_tile,bench_wheel_rate,1
evf_tile,cell_area_um2,2696.02
evf_tile,core_area_um2,11072.2
evf_tile,die_area_um2,11545.8
evf_tile,excepted_endpoints,0
evf_tile,exceptions,2
evf_tile,hold_slack_ns,0.004888
evf_tile,period_ns,0.889
evf_tile,power_mw,52.1293
evf_tile,setup_slack_ns,0.035666
evf_tile,synth_cells,15089
evf_tile,timed_endpoints,14890
evf_tile,wire_length_um,149739
evf_xbar,bench_burst_events_per_cycle,4.414
evf_xbar,bench_events_per_cycle,0.63
evf_xbar,bench_first_fanout_cycles,13
evf_xbar,bench_sustained_from_ns,33517
evf_xbar,bench_sustained_to_ns,38937
evf_xbar,bench_time_advance_cycles,7
evf_xbar,bench_wheel_rate,1
evf_xbar,cell_area_um2,3980.75
evf_xbar,core_area_um2,7096.38
evf_xbar,die_area_um2,7464.96
evf_xbar,excepted_endpoints,0
evf_xbar,exceptions,2
evf_xbar,hold_slack_ns,0.005054
evf_xbar,period_ns,0.889
evf_xbar,power_mw,1.90176
evf_xbar,setup_slack_ns,0.000915
evf_xbar,synth_cells,20470
evf_xbar,timed_endpoints,22558
evf_xbar,wire_length_um,265032
