name,figure,value
ers_bank,bench_link_cycles_per_cell,10
ers_bank,bench_playout_cycles_per_cell,2
ers_bank,cell_area_um2,2540.35
ers_bank,core_area_um2,4188.76
ers_bank,die_area_um2,11204.9
ers_bank,excepted_endpoints,0
ers_bank,exceptions,5
ers_bank,hold_slack_ns,0.010597
ers_bank,period_ns,0.66667
ers_bank,setup_slack_ns,0.021892
ers_bank,synth_cells,13681
ers_bank,timed_endpoints,14404
ers_bank,wire_length_um,203264
ers_link_rx,bench_link_cycles_per_cell,10
ers_link_rx,bench_playout_cycles_per_cell,2
ers_link_rx,cell_area_um2,820.431
ers_link_rx,core_area_um2,1492.99
ers_link_rx,die_area_um2,1847.58
ers_link_rx,excepted_endpoints,358
ers_link_rx,exceptions,12
ers_link_rx,hold_slack_ns,0.007037
ers_link_rx,max_delays_ns,0.66667
ers_link_rx,period_ns,0.66667
ers_link_rx,power_mw,1.09314
ers_link_rx,setup_slack_ns,0.039788
ers_link_rx,synth_cells,3089
ers_link_rx,timed_endpoints,6332
ers_link_rx,wire_length_um,20549.8
