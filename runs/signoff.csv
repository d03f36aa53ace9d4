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
