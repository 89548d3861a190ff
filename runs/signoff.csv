name,figure,value
cgra_tile,bench_macs_per_cycle,64
cgra_tile,cell_area_um2,4372.06
cgra_tile,core_area_um2,6950.81
cgra_tile,die_area_um2,7315.66
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.005124
cgra_tile,period_ns,1.176
cgra_tile,power_mw,4.31418
cgra_tile,setup_slack_ns,0.021884
cgra_tile,synth_cells,25356
cgra_tile,timed_endpoints,13668
cgra_tile,wire_length_um,311908
cgra_tile_relu,bench_macs_per_cycle,64
cgra_tile_relu,cell_area_um2,4375.56
cgra_tile_relu,core_area_um2,6950.81
cgra_tile_relu,die_area_um2,7315.66
cgra_tile_relu,excepted_endpoints,0
cgra_tile_relu,exceptions,2
cgra_tile_relu,hold_slack_ns,0.005123
cgra_tile_relu,period_ns,1.176
cgra_tile_relu,power_mw,4.31577
cgra_tile_relu,setup_slack_ns,0.021668
cgra_tile_relu,synth_cells,25294
cgra_tile_relu,timed_endpoints,13680
cgra_tile_relu,wire_length_um,312176
cgra_top,bench_macs_per_cycle,64
cgra_top,cell_area_um2,2576.29
cgra_top,core_area_um2,188377
cgra_top,die_area_um2,188795
cgra_top,excepted_endpoints,744
cgra_top,exceptions,12
cgra_top,hold_slack_ns,0.004715
cgra_top,max_delays_ns,11.176
cgra_top,period_ns,1.176
cgra_top,power_mw,73.3749
cgra_top,setup_slack_ns,0.146386
cgra_top,synth_cells,9979
cgra_top,timed_endpoints,16176
cgra_top,wire_length_um,206835
cgra_top_relu,bench_macs_per_cycle,64
cgra_top_relu,cell_area_um2,2657.92
cgra_top_relu,core_area_um2,188377
cgra_top_relu,die_area_um2,188795
cgra_top_relu,excepted_endpoints,744
cgra_top_relu,exceptions,12
cgra_top_relu,hold_slack_ns,0.004158
cgra_top_relu,max_delays_ns,11.176
cgra_top_relu,period_ns,1.176
cgra_top_relu,power_mw,73.4036
cgra_top_relu,setup_slack_ns,0.099286
cgra_top_relu,synth_cells,10660
cgra_top_relu,timed_endpoints,16376
cgra_top_relu,wire_length_um,211087
