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
wgu_tile,bench_loads_hide_margin,234
wgu_tile,bench_pass_cycles,1338
wgu_tile,cell_area_um2,7639.63
wgu_tile,core_area_um2,23918.8
wgu_tile,die_area_um2,24591.8
wgu_tile,excepted_endpoints,8
wgu_tile,exceptions,8
wgu_tile,hold_slack_ns,0.005524
wgu_tile,max_delays_ns,0.194
wgu_tile,period_ns,0.714
wgu_tile,power_mw,48.8138
wgu_tile,setup_slack_ns,0.006991
wgu_tile,synth_cells,37717
wgu_tile,timed_endpoints,46434
wgu_tile,wire_length_um,343811
wgu_tile-a1,bench_loads_hide_margin,234
wgu_tile-a1,bench_pass_cycles,1338
wgu_tile-a1,cell_area_um2,7639.63
wgu_tile-a1,core_area_um2,23918.8
wgu_tile-a1,die_area_um2,24591.8
wgu_tile-a1,excepted_endpoints,8
wgu_tile-a1,exceptions,8
wgu_tile-a1,hold_slack_ns,0.005543
wgu_tile-a1,max_delays_ns,0.194
wgu_tile-a1,period_ns,0.714
wgu_tile-a1,power_mw,48.8163
wgu_tile-a1,setup_slack_ns,0.006811
wgu_tile-a1,synth_cells,37533
wgu_tile-a1,timed_endpoints,46434
wgu_tile-a1,wire_length_um,344084
wgu_top,bench_loads_hide_margin,234
wgu_top,bench_pass_cycles,1338
wgu_top,cell_area_um2,5782.12
wgu_top,core_area_um2,194913
wgu_top,die_area_um2,196882
wgu_top,excepted_endpoints,388
wgu_top,exceptions,22
wgu_top,hold_slack_ns,0.007928
wgu_top,max_delays_ns,4.714
wgu_top,period_ns,0.714
wgu_top,power_mw,367.177
wgu_top,setup_slack_ns,0.020135
wgu_top,synth_cells,21040
wgu_top,timed_endpoints,34270
wgu_top,wire_length_um,822562
wgu_top-a1,bench_loads_hide_margin,234
wgu_top-a1,bench_pass_cycles,1338
wgu_top-a1,cell_area_um2,5782.12
wgu_top-a1,core_area_um2,194913
wgu_top-a1,die_area_um2,196882
wgu_top-a1,excepted_endpoints,388
wgu_top-a1,exceptions,22
wgu_top-a1,hold_slack_ns,0.007928
wgu_top-a1,max_delays_ns,4.714
wgu_top-a1,period_ns,0.714
wgu_top-a1,power_mw,367.191
wgu_top-a1,setup_slack_ns,0.020768
wgu_top-a1,synth_cells,21022
wgu_top-a1,timed_endpoints,34274
wgu_top-a1,wire_length_um,823423
