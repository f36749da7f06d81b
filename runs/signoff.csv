name,figure,value
mianus_rans,bench_block_start_cycles,541
mianus_rans,bench_rebuild_cycles,281
mianus_rans,bench_symbols_per_cycle,0.5126
mianus_rans,cell_area_um2,230351
mianus_rans,core_area_um2,3.67631e+06
mianus_rans,die_area_um2,3.78024e+06
mianus_rans,die_aspect_ratio,4.00908
mianus_rans,excepted_endpoints,7688
mianus_rans,exceptions,14
mianus_rans,hold_slack_ns,0.134241
mianus_rans,max_delays_ns,12
mianus_rans,period_ns,12
mianus_rans,power_mw,78.5866
mianus_rans,setup_slack_ns,1.40693
mianus_rans,synth_cells,18621
mianus_rans,timed_endpoints,17406
mianus_rans,wire_length_um,1.55059e+06
mianus_rans_crc,bench_block_start_cycles,546
mianus_rans_crc,bench_rebuild_cycles,282
mianus_rans_crc,bench_symbols_per_cycle,0.5123
mianus_rans_crc,cell_area_um2,243931
mianus_rans_crc,core_area_um2,3.67631e+06
mianus_rans_crc,die_area_um2,3.78024e+06
mianus_rans_crc,die_aspect_ratio,4.00908
mianus_rans_crc,excepted_endpoints,2724
mianus_rans_crc,exceptions,14
mianus_rans_crc,hold_slack_ns,0.126546
mianus_rans_crc,max_delays_ns,12
mianus_rans_crc,period_ns,12
mianus_rans_crc,power_mw,79.9154
mianus_rans_crc,setup_slack_ns,1.26034
mianus_rans_crc,synth_cells,19246
mianus_rans_crc,timed_endpoints,18710
mianus_rans_crc,wire_length_um,1.44844e+06
