name,figure,value
deneb_dpd,bench_row_cycles,112.4
deneb_dpd,cell_area_um2,16448.4
deneb_dpd,core_area_um2,39712.3
deneb_dpd,die_area_um2,40595.5
deneb_dpd,excepted_endpoints,20754
deneb_dpd,exceptions,19
deneb_dpd,hold_slack_ns,0.009854
deneb_dpd,max_delays_ns,2.1111
deneb_dpd,period_ns,1.1111
deneb_dpd,power_mw,94.5289
deneb_dpd,setup_slack_ns,0.060436
deneb_dpd,synth_cells,92468
deneb_dpd,timed_endpoints,77606
deneb_dpd,wire_length_um,692713
