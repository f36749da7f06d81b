name,figure,value
mianus_rans,bench_block_start_cycles,542
mianus_rans,bench_rebuild_cycles,280
mianus_rans,bench_symbols_per_cycle,0.5126
mianus_rans,cell_area_um2,297703
mianus_rans,core_area_um2,3.67631e+06
mianus_rans,die_area_um2,3.78024e+06
mianus_rans,die_aspect_ratio,4.00908
mianus_rans,excepted_endpoints,7702
mianus_rans,exceptions,16
mianus_rans,hold_slack_ns,0.119925
mianus_rans,max_delays_ns,12
mianus_rans,period_ns,12
mianus_rans,power_mw,65.0554
mianus_rans,setup_slack_ns,1.26966
mianus_rans,synth_cells,19029
mianus_rans,timed_endpoints,17432
mianus_rans,wire_length_um,1.65302e+06
mianus_rans_crc,bench_block_start_cycles,548
mianus_rans_crc,bench_rebuild_cycles,280
mianus_rans_crc,bench_symbols_per_cycle,0.5123
mianus_rans_crc,cell_area_um2,313813
mianus_rans_crc,core_area_um2,3.67631e+06
mianus_rans_crc,die_area_um2,3.78024e+06
mianus_rans_crc,die_aspect_ratio,4.00908
mianus_rans_crc,excepted_endpoints,2742
mianus_rans_crc,exceptions,16
mianus_rans_crc,hold_slack_ns,0.105487
mianus_rans_crc,max_delays_ns,12
mianus_rans_crc,period_ns,12
mianus_rans_crc,power_mw,67.1203
mianus_rans_crc,setup_slack_ns,0.681654
mianus_rans_crc,synth_cells,19853
mianus_rans_crc,timed_endpoints,18758
mianus_rans_crc,wire_length_um,1.51461e+06
mianus_rans_fast,bench_block_start_cycles,543
mianus_rans_fast,bench_rebuild_cycles,279
mianus_rans_fast,bench_symbols_per_cycle,0.5126
mianus_rans_fast,cell_area_um2,299881
mianus_rans_fast,core_area_um2,3.67631e+06
mianus_rans_fast,die_area_um2,3.78024e+06
mianus_rans_fast,die_aspect_ratio,4.00908
mianus_rans_fast,excepted_endpoints,7710
mianus_rans_fast,exceptions,16
mianus_rans_fast,hold_slack_ns,0.116595
mianus_rans_fast,max_delays_ns,10
mianus_rans_fast,period_ns,10
mianus_rans_fast,power_mw,77.7413
mianus_rans_fast,setup_slack_ns,0.383426
mianus_rans_fast,synth_cells,19234
mianus_rans_fast,timed_endpoints,17436
mianus_rans_fast,wire_length_um,1.67418e+06
