name,figure,value
hough_finder,bench_segment_interval_cycles,7.81
hough_finder,bench_window_latency_cycles,288
hough_finder,cell_area_um2,472438
hough_finder,core_area_um2,3.99608e+06
hough_finder,die_area_um2,4.01712e+06
hough_finder,excepted_endpoints,1524
hough_finder,exceptions,14
hough_finder,hold_slack_ns,0.09669
hough_finder,max_delays_ns,62.8
hough_finder,multicycles,7
hough_finder,period_ns,12.8
hough_finder,power_mw,99.6321
hough_finder,setup_slack_ns,1.44654
hough_finder,synth_cells,41382
hough_finder,timed_endpoints,24487
hough_finder,wire_length_um,2.65437e+06
hough_finder_eco,bench_segment_interval_cycles,7.81
hough_finder_eco,bench_window_latency_cycles,288
hough_finder_eco,cell_area_um2,470391
hough_finder_eco,core_area_um2,3.99608e+06
hough_finder_eco,die_area_um2,4.01712e+06
hough_finder_eco,eco_cells_changed,325
hough_finder_eco,excepted_endpoints,1524
hough_finder_eco,exceptions,14
hough_finder_eco,hold_slack_ns,0.076061
hough_finder_eco,max_delays_ns,62.8
hough_finder_eco,multicycles,7
hough_finder_eco,period_ns,12.8
hough_finder_eco,power_mw,100.003
hough_finder_eco,setup_slack_ns,1.16078
hough_finder_eco,synth_cells,41382
hough_finder_eco,timed_endpoints,24487
hough_finder_eco,wire_length_um,2.65394e+06
