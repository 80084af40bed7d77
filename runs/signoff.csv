name,figure,value
dcr,bench_decode_cycles,6336
dcr,cell_area_um2,1.09349e+06
dcr,core_area_um2,3.73536e+06
dcr,die_area_um2,3.82134e+06
dcr,excepted_endpoints,3310
dcr,exceptions,16
dcr,hold_slack_ns,0.090015
dcr,max_delays_ns,8.51
dcr,period_ns,8.51
dcr,power_mw,66.2524
dcr,setup_slack_ns,0.394515
dcr,synth_cells,65667
dcr,timed_endpoints,33715
dcr,wire_length_um,3.68613e+06
dcr_revb,bench_decode_cycles,6336
dcr_revb,cell_area_um2,1.09349e+06
dcr_revb,core_area_um2,3.73536e+06
dcr_revb,die_area_um2,3.82134e+06
dcr_revb,excepted_endpoints,3316
dcr_revb,exceptions,16
dcr_revb,hold_slack_ns,0.090036
dcr_revb,max_delays_ns,8.51
dcr_revb,period_ns,8.51
dcr_revb,power_mw,66.2502
dcr_revb,setup_slack_ns,0.395304
dcr_revb,synth_cells,65555
dcr_revb,timed_endpoints,33719
dcr_revb,wire_length_um,3.68844e+06
dcr_revb_flag,bench_decode_cycles,6336
dcr_revb_flag,cell_area_um2,1.09349e+06
dcr_revb_flag,core_area_um2,3.73536e+06
dcr_revb_flag,die_area_um2,3.82134e+06
dcr_revb_flag,excepted_endpoints,3316
dcr_revb_flag,exceptions,16
dcr_revb_flag,hold_slack_ns,0.090033
dcr_revb_flag,max_delays_ns,8.51
dcr_revb_flag,period_ns,8.51
dcr_revb_flag,power_mw,66.2517
dcr_revb_flag,setup_slack_ns,0.395304
dcr_revb_flag,synth_cells,65564
dcr_revb_flag,timed_endpoints,33719
dcr_revb_flag,wire_length_um,3.68769e+06
