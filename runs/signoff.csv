name,figure,value
dcr,bench_decode_cycles,6468
dcr,cell_area_um2,1.13315e+06
dcr,core_area_um2,3.73536e+06
dcr,die_area_um2,3.82134e+06
dcr,excepted_endpoints,3464
dcr,exceptions,16
dcr,hold_slack_ns,0.097877
dcr,max_delays_ns,8.51
dcr,period_ns,8.51
dcr,power_mw,67.9738
dcr,setup_slack_ns,0.131392
dcr,synth_cells,68017
dcr,timed_endpoints,35064
dcr,wire_length_um,3.82366e+06
dcr_revb,bench_decode_cycles,6352
dcr_revb,cell_area_um2,1.11746e+06
dcr_revb,core_area_um2,3.73536e+06
dcr_revb,die_area_um2,3.82134e+06
dcr_revb,excepted_endpoints,3352
dcr_revb,exceptions,16
dcr_revb,hold_slack_ns,0.093111
dcr_revb,max_delays_ns,8.51
dcr_revb,period_ns,8.51
dcr_revb,power_mw,67.8704
dcr_revb,setup_slack_ns,0.348426
dcr_revb,synth_cells,67048
dcr_revb,timed_endpoints,34363
dcr_revb,wire_length_um,3.77294e+06
dcr_revb_flag,bench_decode_cycles,6468
dcr_revb_flag,cell_area_um2,1.13315e+06
dcr_revb_flag,core_area_um2,3.73536e+06
dcr_revb_flag,die_area_um2,3.82134e+06
dcr_revb_flag,excepted_endpoints,3470
dcr_revb_flag,exceptions,16
dcr_revb_flag,hold_slack_ns,0.097877
dcr_revb_flag,max_delays_ns,8.51
dcr_revb_flag,period_ns,8.51
dcr_revb_flag,power_mw,67.9735
dcr_revb_flag,setup_slack_ns,0.131386
dcr_revb_flag,synth_cells,67924
dcr_revb_flag,timed_endpoints,35068
dcr_revb_flag,wire_length_um,3.82529e+06
