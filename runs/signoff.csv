name,figure,value
tvsr_tile,bench_frame_cycles,1.46579e+07
tvsr_tile,cell_area_um2,3634.56
tvsr_tile,core_area_um2,6331.22
tvsr_tile,die_area_um2,6688.14
tvsr_tile,excepted_endpoints,0
tvsr_tile,exceptions,1
tvsr_tile,hold_slack_ns,0.011594
tvsr_tile,period_ns,1
tvsr_tile,power_mw,10.6141
tvsr_tile,setup_slack_ns,0.038108
tvsr_tile,synth_cells,24596
tvsr_tile,timed_endpoints,13082
tvsr_tile,wire_length_um,105081
tvsr_top,bench_frame_cycles,1.46579e+07
tvsr_top,cell_area_um2,8517.29
tvsr_top,core_area_um2,111440
tvsr_top,die_area_um2,112893
tvsr_top,excepted_endpoints,2568
tvsr_top,exceptions,12
tvsr_top,hold_slack_ns,0.005604
tvsr_top,max_delays_ns,6
tvsr_top,period_ns,1
tvsr_top,power_mw,139.442
tvsr_top,setup_slack_ns,0.055953
tvsr_top,synth_cells,34523
tvsr_top,timed_endpoints,60764
tvsr_top,wire_length_um,339322
