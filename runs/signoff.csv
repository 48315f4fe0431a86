name,figure,value
dpd_separator,bench_lanes,2
dpd_separator,bench_separation_cycles,8
dpd_separator,bench_update_cycles,304
dpd_separator,cell_area_um2,11570.2
dpd_separator,core_area_um2,35539.6
dpd_separator,die_area_um2,37234.4
dpd_separator,excepted_endpoints,3006
dpd_separator,exceptions,5
dpd_separator,hold_slack_ns,0.002027
dpd_separator,max_delays_ns,7.66667
dpd_separator,period_ns,0.888889
dpd_separator,power_mw,78.707
dpd_separator,separation_cycles_beyond_schedule,0
dpd_separator,setup_slack_ns,0.000293
dpd_separator,synth_cells,72737
dpd_separator,timed_endpoints,60057
dpd_separator,update_cycles_beyond_schedule,0
dpd_separator,wire_length_um,674676
