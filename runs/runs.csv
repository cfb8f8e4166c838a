run,level,stage,cells,registers,area_um2,slvt_pct,estimate_slack_ns,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,wgu_tile,synthesis,32028,8430,11800.4,8.5,0.005,-0.028,-1.049,not timed,n/a,n/a,001_first_synthesis.rst
001,wgu_store,synthesis,30078,7242,26612.3,4.1,0.004,-0.086,-45.269,not timed,n/a,n/a,001_first_synthesis.rst
001,wgu_top,synthesis,25138,8188,4770.1,2.6,0.001,-0.032,-0.134,not timed,n/a,n/a,001_first_synthesis.rst
002,wgu_tile,synthesis,30183,7768,11475.6,9.4,0.005,-0.055,-1.929,not timed,n/a,n/a,-
002,wgu_store,synthesis,31776,7362,26759.1,2.0,0.004,-0.057,-5.443,not timed,n/a,n/a,-
002,wgu_top,synthesis,25327,8485,4835.3,1.3,0.003,-0.126,-31.348,not timed,n/a,n/a,-
