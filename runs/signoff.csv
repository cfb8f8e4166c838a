name,figure,value
wgu_store,bench_pass_cycles,1371
wgu_store,cell_area_um2,8442.56
wgu_store,core_area_um2,56382.8
wgu_store,die_area_um2,57453.4
wgu_store,excepted_endpoints,8
wgu_store,exceptions,8
wgu_store,hold_slack_ns,0.000867
wgu_store,max_delays_ns,0.194
wgu_store,period_ns,0.714
wgu_store,power_mw,143.662
wgu_store,setup_slack_ns,0.002308
wgu_store,synth_cells,40403
wgu_store,timed_endpoints,45316
wgu_store,wire_length_um,1.1781e+06
wgu_tile,bench_pass_cycles,1338
wgu_tile,cell_area_um2,7524.77
wgu_tile,core_area_um2,23918.8
wgu_tile,die_area_um2,24591.8
wgu_tile,excepted_endpoints,8
wgu_tile,exceptions,8
wgu_tile,hold_slack_ns,0.00853
wgu_tile,max_delays_ns,0.194
wgu_tile,period_ns,0.714
wgu_tile,power_mw,48.0531
wgu_tile,setup_slack_ns,0.002638
wgu_tile,synth_cells,37636
wgu_tile,timed_endpoints,45874
wgu_tile,wire_length_um,340547
wgu_tile-a1,bench_pass_cycles,1338
wgu_tile-a1,cell_area_um2,7524.77
wgu_tile-a1,core_area_um2,23918.8
wgu_tile-a1,die_area_um2,24591.8
wgu_tile-a1,excepted_endpoints,8
wgu_tile-a1,exceptions,8
wgu_tile-a1,hold_slack_ns,0.00853
wgu_tile-a1,max_delays_ns,0.194
wgu_tile-a1,period_ns,0.714
wgu_tile-a1,power_mw,48.0559
wgu_tile-a1,setup_slack_ns,0.003238
wgu_tile-a1,synth_cells,37357
wgu_tile-a1,timed_endpoints,45874
wgu_tile-a1,wire_length_um,340862
wgu_top,bench_pass_cycles,1338
wgu_top,cell_area_um2,5160.9
wgu_top,core_area_um2,194913
wgu_top,die_area_um2,196882
wgu_top,excepted_endpoints,388
wgu_top,exceptions,22
wgu_top,hold_slack_ns,0.002674
wgu_top,max_delays_ns,4.714
wgu_top,period_ns,0.714
wgu_top,power_mw,340.635
wgu_top,setup_slack_ns,0.008068
wgu_top,synth_cells,19449
wgu_top,timed_endpoints,33170
wgu_top,wire_length_um,621755
wgu_top-a1,bench_pass_cycles,1338
wgu_top-a1,cell_area_um2,5160.9
wgu_top-a1,core_area_um2,194913
wgu_top-a1,die_area_um2,196882
wgu_top-a1,excepted_endpoints,388
wgu_top-a1,exceptions,22
wgu_top-a1,hold_slack_ns,0.002674
wgu_top-a1,max_delays_ns,4.714
wgu_top-a1,period_ns,0.714
wgu_top-a1,power_mw,362.036
wgu_top-a1,setup_slack_ns,0.007399
wgu_top-a1,synth_cells,19229
wgu_top-a1,timed_endpoints,33174
wgu_top-a1,wire_length_um,622539
