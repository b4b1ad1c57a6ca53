name,figure,value
cedrela_corr,bench_channel_msps,470.588
cedrela_corr,cell_area_um2,502674
cedrela_corr,core_area_um2,8.30347e+06
cedrela_corr,die_area_um2,8.38224e+06
cedrela_corr,excepted_endpoints,1430
cedrela_corr,exceptions,18
cedrela_corr,hold_slack_ns,0.055329
cedrela_corr,max_delays_ns,65.5
cedrela_corr,period_ns,8.5
cedrela_corr,power_mw,50.8226
cedrela_corr,setup_slack_ns,0.790246
cedrela_corr,synth_cells,19443
cedrela_corr,timed_endpoints,32388
cedrela_corr,wire_length_um,3.13074e+06
cedrela_corr-rev1,bench_channel_msps,470.588
cedrela_corr-rev1,cell_area_um2,503298
cedrela_corr-rev1,core_area_um2,8.30347e+06
cedrela_corr-rev1,die_area_um2,8.38224e+06
cedrela_corr-rev1,excepted_endpoints,1430
cedrela_corr-rev1,exceptions,20
cedrela_corr-rev1,hold_slack_ns,0.069487
cedrela_corr-rev1,max_delays_ns,65.5
cedrela_corr-rev1,period_ns,8.5
cedrela_corr-rev1,power_mw,50.8381
cedrela_corr-rev1,setup_slack_ns,1.02971
cedrela_corr-rev1,synth_cells,19112
cedrela_corr-rev1,timed_endpoints,32380
cedrela_corr-rev1,wire_length_um,3.17763e+06
cedrela_corr_eco,bench_channel_msps,470.588
cedrela_corr_eco,cell_area_um2,497060
cedrela_corr_eco,core_area_um2,8.39011e+06
cedrela_corr_eco,die_area_um2,8.4691e+06
cedrela_corr_eco,excepted_endpoints,1428
cedrela_corr_eco,exceptions,18
cedrela_corr_eco,hold_slack_ns,0.050199
cedrela_corr_eco,max_delays_ns,65.5
cedrela_corr_eco,period_ns,8.5
cedrela_corr_eco,power_mw,77.5083
cedrela_corr_eco,setup_slack_ns,0.089626
cedrela_corr_eco,synth_cells,20971
cedrela_corr_eco,timed_endpoints,32197
cedrela_corr_eco,wire_length_um,3.18569e+06
corr_slice,bench_channel_msps,470.588
corr_slice,cell_area_um2,554738
corr_slice,core_area_um2,1.58258e+06
corr_slice,die_area_um2,1.61315e+06
corr_slice,excepted_endpoints,0
corr_slice,exceptions,3
corr_slice,hold_slack_ns,0.032743
corr_slice,period_ns,8.5
corr_slice,power_mw,9.69103
corr_slice,setup_slack_ns,0.837966
corr_slice,synth_cells,14103
corr_slice,timed_endpoints,46305
corr_slice,wire_length_um,1.49331e+06
