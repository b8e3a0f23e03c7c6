name,figure,value
pge_slice,bench_payloads_per_cycle,1.9875
pge_slice,cell_area_um2,5022.2
pge_slice,core_area_um2,14477.8
pge_slice,die_area_um2,15013
pge_slice,excepted_endpoints,0
pge_slice,exceptions,4
pge_slice,hold_slack_ns,0.010063
pge_slice,period_ns,1
pge_slice,power_mw,34.038
pge_slice,setup_slack_ns,0.039238
pge_slice,synth_cells,33143
pge_slice,timed_endpoints,23332
pge_slice,wire_length_um,306720
pge_top,bench_payloads_per_cycle,1.9875
pge_top,cell_area_um2,5601.34
pge_top,core_area_um2,72783.4
pge_top,die_area_um2,72783.4
pge_top,excepted_endpoints,44
pge_top,exceptions,7
pge_top,hold_slack_ns,0.009804
pge_top,max_delays_ns,1
pge_top,period_ns,1
pge_top,power_mw,208.365
pge_top,setup_slack_ns,0.005541
pge_top,synth_cells,29469
pge_top,timed_endpoints,31746
pge_top,wire_length_um,450567
