name,figure,value
qr_engine,bench_group_cycles,650
qr_engine,bench_sustained_from_ns,1317
qr_engine,bench_sustained_to_ns,10487
qr_engine,cell_area_um2,9115.18
qr_engine,core_area_um2,21175.1
qr_engine,die_area_um2,21409.5
qr_engine,excepted_endpoints,0
qr_engine,exceptions,2
qr_engine,hold_slack_ns,0.004352
qr_engine,period_ns,0.941
qr_engine,power_mw,45.4841
qr_engine,setup_slack_ns,0.022237
qr_engine,synth_cells,68017
qr_engine,timed_endpoints,26042
qr_engine,wire_length_um,302883
