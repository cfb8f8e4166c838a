run,level,stage,cells,registers,area_um2,slvt_pct,estimate_slack_ns,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,wgu_tile,synthesis,32028,8430,11800.4,8.5,0.005,-0.028,-1.049,not timed,n/a,n/a,001_first_synthesis.rst
001,wgu_store,synthesis,30078,7242,26612.3,4.1,0.004,-0.086,-45.269,not timed,n/a,n/a,001_first_synthesis.rst
001,wgu_top,synthesis,25138,8188,4770.1,2.6,0.001,-0.032,-0.134,not timed,n/a,n/a,001_first_synthesis.rst
002,wgu_tile,synthesis,30183,7768,11475.6,9.4,0.005,-0.055,-1.929,not timed,n/a,n/a,-
002,wgu_store,synthesis,31776,7362,26759.1,2.0,0.004,-0.057,-5.443,not timed,n/a,n/a,-
002,wgu_top,synthesis,25327,8485,4835.3,1.3,0.003,-0.126,-31.348,not timed,n/a,n/a,-
010,wgu_tile,cts,36897,7768,5971.6,8.3,n/a,0.001,0.000,0.010,n/a,n/a,010_clock_tree.rst
010,wgu_store,cts,54441,7362,7158.3,10.2,n/a,0.000,0.000,0.002,n/a,n/a,010_clock_tree.rst
011,wgu_tile,global route,36897,7768,5971.6,8.3,n/a,n/a,n/a,n/a,3,stopped (DRT-0073),011_route_pin_access.rst
011,wgu_store,global route,54441,7362,7158.3,10.2,n/a,n/a,n/a,n/a,3967,stopped (DRT-0073),011_route_pin_access.rst
012,wgu_tile,final,36564,7768,5736.2,11.5,n/a,-0.0001,-0.0001,0.012,2,0,012_trial_route.rst
012,wgu_store,final,46464,7362,6505.0,19.1,n/a,-0.0034,-0.0036,0.004,1273,0,012_trial_route.rst
013,wgu_tile,cts,35037,7768,5619.9,9.3,n/a,0.003,0.000,0.009,n/a,route stopped (DRT-0073),011_route_pin_access.rst
050,wgu_tile,place,33354,7920,5462.6,9.9,n/a,0.022,0.000,not timed,n/a,n/a,050_spares.rst
050,wgu_store,place,41986,7568,6094.3,13.8,n/a,0.025,0.000,not timed,n/a,n/a,050_spares.rst
050,wgu_top,place,34250,8655,5614.9,12.9,n/a,-0.427,-7.749,not timed,n/a,n/a,050_spares.rst
040,wgu_tile,place,31914,7768,5314.8,10.2,n/a,0.037,0.000,not timed,n/a,n/a,040_scan.rst
040,wgu_store,place,39972,7362,5892.6,14.8,n/a,0.017,0.000,not timed,n/a,n/a,040_scan.rst
040,wgu_top,place,31339,8485,5338.0,7.7,n/a,0.008,0.000,not timed,n/a,n/a,040_scan.rst
030,wgu_top,place,31151,8485,5339.5,7.9,n/a,0.026,0.000,not timed,319,n/a,030_top_congestion.rst
031,wgu_top,place,30832,8485,5285.1,7.6,n/a,-0.034,-0.090,not timed,319,n/a,030_top_congestion.rst
032,wgu_top,place,32244,8485,5418.5,14.6,n/a,-0.528,-39.641,not timed,62891,n/a,030_top_congestion.rst
033,wgu_top,place,30650,8485,5275.9,7.4,n/a,-0.140,-1.338,not timed,1914,n/a,030_top_congestion.rst
034,wgu_top,place,33219,8642,5524.5,9.1,n/a,-0.054,-0.322,not timed,1,n/a,030_top_congestion.rst
035,wgu_top,place,32798,8645,5496.6,6.8,n/a,0.009,0.000,not timed,1,n/a,030_top_congestion.rst
036,wgu_top,place,32485,8644,5471.7,6.5,n/a,0.014,0.000,not timed,2,n/a,030_top_congestion.rst
037,wgu_top,place,33239,8644,5537.8,10.3,n/a,-0.100,-0.204,not timed,12,n/a,030_top_congestion.rst
038,wgu_top,place,33303,8682,5537.3,7.1,n/a,-0.036,-0.051,not timed,1,n/a,030_top_congestion.rst
039,wgu_top,place,33325,8682,5527.7,6.9,n/a,-0.059,-0.164,not timed,4,n/a,030_top_congestion.rst
060,wgu_top,place,33086,8521,5519.4,7.2,-0.148,-0.226,-4.418,not timed,3,n/a,060_top_timing.rst
061,wgu_top,place,33689,8659,5601.5,5.2,-0.139,-0.216,-2.271,not timed,3,n/a,060_top_timing.rst
062,wgu_top,place,33649,8651,5597.9,4.6,-0.205,-0.187,-2.189,not timed,1,n/a,060_top_timing.rst
063,wgu_top,place,33306,8659,5568.3,6.9,-0.180,-0.315,-9.358,not timed,3,n/a,060_top_timing.rst
064,wgu_store,place,46058,8715,7038.9,16.7,-0.052,-0.014,-0.014,not timed,n/a,n/a,060_top_timing.rst
065,wgu_store,place,46002,8717,7017.3,17.7,-0.088,0.015,0.000,not timed,n/a,n/a,060_top_timing.rst
120,wgu_fifo (row queue 32x20),synthesis,1943,656,297.8,2.2,0.029,n/a,n/a,not timed,n/a,n/a,120_row_prefetch.rst
090,wgu_tile,final,38848,7917,5961.4,8.9,n/a,0.0003,0.000,0.011,1,0,090_tile_port_timing.rst
121,wgu_top (cycle model against RTL),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,121_model_calibration.rst
135,wgu_top (RTL bench),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,135_bench_review_cases.rst
101,wgu_top,place,33820,8659,5624.0,6.5,n/a,-0.038,-0.071,not timed,0,n/a,101_top_scan_ports.rst
102,wgu_top,global route,35896,8659,5855.7,9.1,n/a,0.000,0.000,0.006,6005,stopped (DRT-0073),102_top_pin_access.rst
103,wgu_top,cts,36325,8659,5856.5,6.0,n/a,-0.038,-0.041,0.002,n/a,n/a,103_top_pin_registers.rst
104,wgu_top,final,49688,8659,6938.5,12.4,n/a,0.000,0.000,0.012,8612,0,100_top_route.rst
122,wgu_top (row queue 64),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,122_row_queue_64.rst
136,wgu_top (RTL bench four-state),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,136_four_state_bench.rst
137,wgu_top (RTL bench),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,137_bench_no_lead.rst
105,wgu_top,final,49279,8659,6896.4,13.6,n/a,0.015,0.000,0.012,8622,0,100_top_route.rst
140,wgu_tile,final,49767,10551,7653.6,7.1,n/a,0.006,0.000,0.011,n/a,0,140_queue_floorplan.rst
140,wgu_store,final,56589,8933,7979.9,18.5,n/a,-0.016,-0.016,0.002,n/a,0,140_queue_floorplan.rst
140,wgu_top,route,49893,n/a,7091.2,14.0,n/a,0.013,0.000,0.011,n/a,50,140_queue_floorplan.rst
106,wgu_top,final,47674,9200,7153.9,21.0,n/a,0.043,0.000,0.013,n/a,0,106_top_grid_halo.rst
080,wgu_store,final,58264,8931,8104.6,15.8,n/a,-0.0029,-0.0122,0.0002,2653,0,080_store_signoff.rst
081,wgu_store,route,57940,8931,8071.6,16.0,n/a,0.0000,0.0000,0.0012,2459,0,080_store_signoff.rst
082,wgu_store,final (timing ECO),57978,8931,8073.2,16.6,n/a,0.0019,0.0000,0.0021,2459,0,080_store_signoff.rst
083,wgu_store (315.9 um outline),final (timing ECO),56589,8933,7979.9,18.5,n/a,-0.0158,-0.0158,0.0020,1991,0,080_store_signoff.rst
084,wgu_store (pin order trial),timing ECO,62944,8933,8535.6,20.5,n/a,0.0029,0.0000,0.0020,3016,0,080_store_signoff.rst
123,wgu_top (random mask study),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,123_random_mask_limit.rst
142,wgu_tile,signoff,49767,10358,7653.6,7.1,n/a,0.004,0.000,0.010,n/a,0,142_tile_record.rst
138,wgu_top (RTL bench mutants),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,138_mutant_survivors.rst
085,wgu_store,signoff,62944,8933,8535.9,20.5,n/a,0.002,0.000,0.002,n/a,0,085_store_signoff.rst
143,wgu_top (flat timing),final,55330,9200,7638.3,19.1,n/a,0.004,0.000,0.011,n/a,0,143_rounding_and_port_reset.rst
145,wgu_tile,signoff,49767,10358,7653.8,7.1,n/a,0.004,0.000,0.010,n/a,0,145_tile_signoff.rst
146,wgu_tile (A1 rounding trial),metal-only ECO,49767,10551,7653.8,7.1,n/a,0.006,0.000,0.011,n/a,0,146_a1_rounding_trial.rst
147,wgu_tile,signoff,49767,10358,7653.8,7.1,n/a,0.004,0.000,0.010,n/a,0,147_tile_signoff.rst
144,wgu_top,signoff,55330,9200,7638.3,19.1,n/a,0.003,0.000,0.011,n/a,0,144_top_signoff.rst
148,wgu_top (row streams on write study),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,148_stream_on_write.rst
154,wgu_top (port register spine),final,53476,9200,7396.1,18.3,n/a,0.011,0.000,0.012,n/a,0,154_port_register_spine.rst
155,wgu_top (RTL bench),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,155_full_pass_bound_and_fairness.rst
149,all levels (hold buffer count),final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,149_hold_buffers.rst
153,wgu_top (A1 directed tests),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,153_a1_tests.rst
157,wgu_tile and wgu_store (drc seed 2),signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,157_drc_second_draw.rst
158,wgu_tile and wgu_top (A1 on the closing A0 layouts),metal-only ECO,n/a,n/a,n/a,n/a,n/a,0.004,0.000,0.006,n/a,0,158_a1_on_current_a0.rst
150,wgu_tile wgu_store wgu_top (mutant survivor proofs),equivalence,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,150_mutant_proofs.rst
156,all levels (closing make signoff),signoff,n/a,n/a,n/a,n/a,n/a,0.004,0.000,0.006,n/a,0,156_closing_signoff.rst
160,wgu_tile and wgu_store (mutant survivor tests),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,160_mutant_survivor_tests.rst
159,wgu_top and wgu_tile (lane word store study),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,159_lane_word_store.rst
161,all levels (hold repair fixes),final,n/a,n/a,n/a,n/a,n/a,0.001,0.000,0.001,n/a,0,161_hold_buffer_fixes.rst
162,wgu_tile-a1 and wgu_top-a1 (whole A1 sign-off; A1 on run 161 layouts; hand-off),signoff,n/a,n/a,n/a,n/a,n/a,0.005,0.000,0.010,n/a,0,162_a1_signoff_and_handoff.rst
163,all levels (closing make signoff; clean rebuild; pass after clk reset),signoff,n/a,n/a,n/a,n/a,n/a,0.001,0.000,0.001,n/a,0,163_closing_signoff.rst
165,wgu_top (partition clock trunks; sign-off hold miss),final,45302,9200,7092.7,19.7,n/a,0.020,0.000,-0.005,n/a,0,165_top_clock_trunks.rst
164,wgu_top wgu_tile wgu_store (row stores and oldest-first grant: model; tile trial; review),simulation,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,164_row_stores_plan.rst
166,wgu_tile (row stores RTL; flow),final,44318,11219,7518.6,6.8,n/a,0.000,0.000,0.010,n/a,0,166_row_stores_rtl.rst
166,wgu_store (oldest-first grant; flow),final,57112,9937,8442.6,20.5,n/a,0.001,0.000,0.001,n/a,0,166_row_stores_rtl.rst
166,wgu_top (row stores RTL; flow),final,34735,7050,5250.9,25.7,n/a,0.019,0.000,0.010,n/a,0,166_row_stores_rtl.rst
167,wgu_tile (rounding select kept; select slack for A1; whole sign-off),final,44299,11219,7524.8,7.5,n/a,0.006,0.000,0.010,n/a,0,167_row_stores_closure.rst
167,wgu_store (whole sign-off; bank-grant bench),final,57112,9937,8442.6,20.5,n/a,0.001,0.000,0.001,n/a,0,167_row_stores_closure.rst
167,wgu_top (ports repaired against the hierarchy's clock mean; whole sign-off),final,34546,7051,5160.9,22.2,n/a,0.009,0.000,0.010,n/a,0,167_row_stores_closure.rst
168,all levels A0 and A1 (whole sign-off level by level; store's own bench; A1 top proof; CI at the top's ECO),signoff,n/a,n/a,n/a,n/a,n/a,0.002,0.000,0.001,n/a,0,168_whole_runs_a1.rst
169,wgu_tile (five load credits; flow),final,44923,11362,7639.6,7.0,n/a,0.005,0.000,0.006,n/a,0,169_reset_ack_and_load_buses.rst
169,wgu_store (unchanged RTL; flow),final,57112,9937,8442.6,20.5,n/a,0.001,0.000,0.001,n/a,0,169_reset_ack_and_load_buses.rst
169,wgu_top (tile load buses; strip 28.1 um),final,41527,7337,5879.9,26.0,n/a,-0.021,-2.186,0.004,n/a,0,169_reset_ack_and_load_buses.rst
170,wgu_top (partition clock buffers; port repair figures; flow),final,41094,7337,5860.4,27.7,n/a,0.007,0.000,0.010,n/a,0,170_top_clock_balance.rst
170,all levels A0 and A1 (whole sign-off level by level; top open on port skew and the reg_rst_n port buffer),signoff,n/a,n/a,n/a,n/a,n/a,0.002,0.000,0.001,n/a,0,170_top_clock_balance.rst
171,wgu_top (four spine roots; held port nets; flow),final,39162,7337,5795.5,33.6,n/a,0.012,0.000,0.010,n/a,0,171_top_spine_roots.rst
171,all levels A0 and A1 (whole sign-off level by level: top; A1 tile and A1 top in run 171; tile and store of run 170; every level SIGNOFF PASS),signoff,n/a,n/a,n/a,n/a,n/a,0.002,0.000,0.001,n/a,0,171_top_spine_roots.rst
172,wgu_top (drain collector's output registers a clock buffer later in the ECO; flow),final,39135,7337,5782.1,32.7,n/a,0.022,0.000,0.010,n/a,0,172_drain_register_clock.rst
172,all levels A0 and A1 (whole sign-off level by level: top and A1 top in run 172; A1 tile of run 171; tile and store of run 170; every level SIGNOFF PASS),signoff,n/a,n/a,n/a,n/a,n/a,0.002,0.000,0.001,n/a,0,172_drain_register_clock.rst
173,all levels A0 and A1 (one make signoff from a clean checkout of 21de9b5; 38 steps pass; every level SIGNOFF PASS),signoff,n/a,n/a,n/a,n/a,n/a,0.002,0.000,0.001,n/a,0,173_clean_signoff.rst
