name,figure,value
bfp_tile,bench_square_cycles,16
bfp_tile,cell_area_um2,3809.9
bfp_tile,core_area_um2,6606.96
bfp_tile,die_area_um2,6662.48
bfp_tile,excepted_endpoints,0
bfp_tile,exceptions,2
bfp_tile,hold_slack_ns,0.008696
bfp_tile,period_ns,0.938
bfp_tile,power_mw,9.10783
bfp_tile,setup_slack_ns,0.00566
bfp_tile,synth_cells,28486
bfp_tile,timed_endpoints,10156
bfp_tile,wire_length_um,149880
