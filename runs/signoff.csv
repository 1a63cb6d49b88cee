name,figure,value
sundowner,bench_four_channel_end_ns,294428
sundowner,bench_four_channel_start_ns,234428
sundowner,bench_full_load_end_ns,226908
sundowner,bench_full_load_start_ns,146908
sundowner,bench_idle_end_ns,340948
sundowner,bench_idle_start_ns,300948
sundowner,bench_sample_msps,40.922
sundowner,cell_area_um2,1.81964e+06
sundowner,core_area_um2,5.34997e+06
sundowner,die_area_um2,9.70322e+06
sundowner,excepted_endpoints,135
sundowner,exceptions,17
sundowner,hold_slack_ns,0.021289
sundowner,max_delays_ns,8.695
sundowner,period_ns,8.695
sundowner,power_mw,47.6989
sundowner,setup_slack_ns,0.725891
sundowner,synth_cells,76804
sundowner,timed_endpoints,101657
sundowner,wire_length_um,7.49681e+06
