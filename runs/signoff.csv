name,figure,value
cancale_tex,bench_cycles,5047
cancale_tex,bench_group_first_line_wait_cycles,31
cancale_tex,bench_group_start_wait_cycles,7
cancale_tex,bench_pixels_per_clock_packed10,16
cancale_tex,bench_pixels_per_clock_packed10_l1slow,16
cancale_tex,bench_pixels_per_clock_packed8,16
cancale_tex,bench_pixels_per_clock_packed8_l1slow,16
cancale_tex,bench_pixels_per_clock_planar10,15.91
cancale_tex,bench_pixels_per_clock_planar10_l1slow,15.91
cancale_tex,bench_return_latency_cycles,14
cancale_tex,cell_area_um2,4897.82
cancale_tex,core_area_um2,94748.1
cancale_tex,die_area_um2,96101.4
cancale_tex,excepted_endpoints,2608
cancale_tex,exceptions,19
cancale_tex,hold_slack_ns,0.003934
cancale_tex,max_delays_ns,0.938
cancale_tex,period_ns,0.938
cancale_tex,power_mw,160.904
cancale_tex,setup_slack_ns,0.00051
cancale_tex,synth_cells,19386
cancale_tex,timed_endpoints,35391
cancale_tex,wire_length_um,851117
cancale_tile,bench_cycles,5047
cancale_tile,bench_pixels_per_clock_packed10,16
cancale_tile,bench_pixels_per_clock_packed8,16
cancale_tile,bench_pixels_per_clock_planar10,15.91
cancale_tile,cell_area_um2,4613.43
cancale_tile,core_area_um2,7536.93
cancale_tile,die_area_um2,7943.96
cancale_tile,excepted_endpoints,0
cancale_tile,exceptions,4
cancale_tile,hold_slack_ns,0.003418
cancale_tile,period_ns,0.938
cancale_tile,power_mw,17.8626
cancale_tile,setup_slack_ns,0.010728
cancale_tile,synth_cells,31497
cancale_tile,timed_endpoints,15410
cancale_tile,wire_length_um,176771
