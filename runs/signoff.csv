name,figure,value
deneb_dpd,bench_row_cycles,112.4
deneb_dpd,cell_area_um2,16342.6
deneb_dpd,core_area_um2,42305.8
deneb_dpd,die_area_um2,43217.3
deneb_dpd,excepted_endpoints,20754
deneb_dpd,exceptions,19
deneb_dpd,hold_slack_ns,0.009575
deneb_dpd,max_delays_ns,2.1111
deneb_dpd,period_ns,1.1111
deneb_dpd,power_mw,94.2102
deneb_dpd,setup_slack_ns,0.048
deneb_dpd,synth_cells,92468
deneb_dpd,timed_endpoints,77606
deneb_dpd,wire_length_um,675553
deneb_dpd_eco,bench_row_cycles,112.4
deneb_dpd_eco,cell_area_um2,16360.3
deneb_dpd_eco,core_area_um2,42305.8
deneb_dpd_eco,die_area_um2,43217.3
deneb_dpd_eco,excepted_endpoints,20773
deneb_dpd_eco,exceptions,19
deneb_dpd_eco,hold_slack_ns,0.009575
deneb_dpd_eco,max_delays_ns,2.1111
deneb_dpd_eco,period_ns,1.1111
deneb_dpd_eco,power_mw,94.2336
deneb_dpd_eco,setup_slack_ns,0.048
deneb_dpd_eco,synth_cells,92811
deneb_dpd_eco,timed_endpoints,77674
deneb_dpd_eco,wire_length_um,681314
