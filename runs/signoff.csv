name,figure,value
dcr,bench_decode_cycles,7913
dcr,cell_area_um2,1.28875e+06
dcr,core_area_um2,3.73536e+06
dcr,die_area_um2,3.82134e+06
dcr,excepted_endpoints,3736
dcr,exceptions,16
dcr,hold_slack_ns,0.096165
dcr,max_delays_ns,8.51
dcr,period_ns,8.51
dcr,power_mw,68.9796
dcr,setup_slack_ns,0.26827
dcr,synth_cells,82862
dcr,timed_endpoints,38064
dcr,wire_length_um,4.24499e+06
dcr_revb,bench_decode_cycles,7913
dcr_revb,cell_area_um2,1.28875e+06
dcr_revb,core_area_um2,3.73536e+06
dcr_revb,die_area_um2,3.82134e+06
dcr_revb,excepted_endpoints,3742
dcr_revb,exceptions,16
dcr_revb,hold_slack_ns,0.096165
dcr_revb,max_delays_ns,8.51
dcr_revb,period_ns,8.51
dcr_revb,power_mw,68.9595
dcr_revb,setup_slack_ns,0.26827
dcr_revb,synth_cells,82803
dcr_revb,timed_endpoints,38068
dcr_revb,wire_length_um,4.24776e+06
dcr_revb_flag,bench_decode_cycles,7913
dcr_revb_flag,cell_area_um2,1.28875e+06
dcr_revb_flag,core_area_um2,3.73536e+06
dcr_revb_flag,die_area_um2,3.82134e+06
dcr_revb_flag,excepted_endpoints,3742
dcr_revb_flag,exceptions,16
dcr_revb_flag,hold_slack_ns,0.096165
dcr_revb_flag,max_delays_ns,8.51
dcr_revb_flag,period_ns,8.51
dcr_revb_flag,power_mw,68.9793
dcr_revb_flag,setup_slack_ns,0.26827
dcr_revb_flag,synth_cells,82789
dcr_revb_flag,timed_endpoints,38068
dcr_revb_flag,wire_length_um,4.24678e+06
