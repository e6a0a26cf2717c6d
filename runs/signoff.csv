name,figure,value
cancale_tile,bench_cycles,5047
cancale_tile,bench_pixels_per_clock_packed10,16
cancale_tile,bench_pixels_per_clock_packed8,16
cancale_tile,bench_pixels_per_clock_planar10,15.91
cancale_tile,cell_area_um2,4579.17
cancale_tile,core_area_um2,7536.93
cancale_tile,die_area_um2,7943.34
cancale_tile,excepted_endpoints,0
cancale_tile,exceptions,4
cancale_tile,hold_slack_ns,0.005573
cancale_tile,period_ns,0.938
cancale_tile,power_mw,17.7564
cancale_tile,setup_slack_ns,0.024445
cancale_tile,synth_cells,31525
cancale_tile,timed_endpoints,15410
cancale_tile,wire_length_um,177646
