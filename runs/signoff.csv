name,figure,value
ers_bank,bench_link_cycles_per_cell,10
ers_bank,bench_playout_cycles_per_cell,2
ers_bank,cell_area_um2,2578.98
ers_bank,core_area_um2,4188.76
ers_bank,die_area_um2,11204.9
ers_bank,excepted_endpoints,0
ers_bank,exceptions,5
ers_bank,hold_slack_ns,0.003657
ers_bank,period_ns,0.66667
ers_bank,setup_slack_ns,0.016489
ers_bank,synth_cells,13681
ers_bank,timed_endpoints,14404
ers_bank,wire_length_um,209917
ers_link_rx,bench_link_cycles_per_cell,10
ers_link_rx,bench_playout_cycles_per_cell,2
ers_link_rx,cell_area_um2,816.932
ers_link_rx,core_area_um2,1492.99
ers_link_rx,die_area_um2,1847.58
ers_link_rx,excepted_endpoints,360
ers_link_rx,exceptions,12
ers_link_rx,hold_slack_ns,0.009943
ers_link_rx,max_delays_ns,0.66667
ers_link_rx,period_ns,0.66667
ers_link_rx,power_mw,1.10657
ers_link_rx,setup_slack_ns,0.040971
ers_link_rx,synth_cells,3089
ers_link_rx,timed_endpoints,6332
ers_link_rx,wire_length_um,20745
ers_slice,bench_link_cycles_per_cell,10
ers_slice,bench_playout_cycles_per_cell,2
ers_slice,cell_area_um2,21772.2
ers_slice,core_area_um2,88996.3
ers_slice,die_area_um2,91665
ers_slice,excepted_endpoints,738
ers_slice,exceptions,13
ers_slice,hold_slack_ns,0.007713
ers_slice,max_delays_ns,0.66667
ers_slice,period_ns,0.66667
ers_slice,power_mw,249.387
ers_slice,setup_slack_ns,0.01493
ers_slice,synth_cells,110636
ers_slice,timed_endpoints,120017
ers_slice,wire_length_um,1.39732e+06
