name,figure,value
sundowner,cell_area_um2,1.84758e+06
sundowner,core_area_um2,5.34997e+06
sundowner,die_area_um2,9.70322e+06
sundowner,hold_slack_ns,-0.102594
sundowner,period_ns,8.695
sundowner,power_mw,51.3586
sundowner,setup_slack_ns,-0.123139
sundowner,synth_cells,76678
