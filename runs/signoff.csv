name,figure,value
rke,bench_batch_cycles,444
rke,bench_key_latency_cycles,14
rke,cell_area_um2,28792.8
rke,core_area_um2,79077.7
rke,die_area_um2,166405
rke,excepted_endpoints,440
rke,exceptions,18
rke,hold_slack_ns,0.010784
rke,max_delays_ns,0.714
rke,period_ns,0.714
rke,power_mw,267.111
rke,setup_slack_ns,0.007634
rke,synth_cells,138053
rke,timed_endpoints,119902
rke,wire_length_um,2.17829e+06
rke_column,bench_batch_cycles,432
rke_column,bench_key_latency_cycles,18
rke_column,cell_area_um2,5558.51
rke_column,core_area_um2,13723.4
rke_column,die_area_um2,14265.5
rke_column,excepted_endpoints,0
rke_column,exceptions,2
rke_column,hold_slack_ns,0.010666
rke_column,period_ns,0.714
rke_column,power_mw,30.0228
rke_column,setup_slack_ns,0.01595
rke_column,synth_cells,32755
rke_column,timed_endpoints,25852
rke_column,wire_length_um,268369
