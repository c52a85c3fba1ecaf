name,figure,value
gre_top,bench_group_cycles,650
gre_top,bench_sustained_from_ns,1325
gre_top,bench_sustained_to_ns,10487
gre_top,cell_area_um2,4884.87
gre_top,core_area_um2,263073
gre_top,die_area_um2,267574
gre_top,excepted_endpoints,328
gre_top,exceptions,14
gre_top,hold_slack_ns,0.004768
gre_top,max_delays_ns,0.941
gre_top,period_ns,0.941
gre_top,power_mw,378.111
gre_top,setup_slack_ns,0.014575
gre_top,synth_cells,28304
gre_top,timed_endpoints,21502
gre_top,wire_length_um,460452
qr_engine,bench_group_cycles,650
qr_engine,bench_sustained_from_ns,1325
qr_engine,bench_sustained_to_ns,10487
qr_engine,cell_area_um2,9153.67
qr_engine,core_area_um2,18316
qr_engine,die_area_um2,18543
qr_engine,excepted_endpoints,0
qr_engine,exceptions,2
qr_engine,hold_slack_ns,0.01436
qr_engine,period_ns,0.941
qr_engine,power_mw,45.5502
qr_engine,setup_slack_ns,0.016101
qr_engine,synth_cells,68017
qr_engine,timed_endpoints,26042
qr_engine,wire_length_um,307156
