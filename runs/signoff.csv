name,figure,value
dcr,bench_decode_cycles,7913
dcr,cell_area_um2,1.21916e+06
dcr,core_area_um2,3.73536e+06
dcr,die_area_um2,3.82134e+06
dcr,excepted_endpoints,3732
dcr,exceptions,16
dcr,hold_slack_ns,0.103594
dcr,max_delays_ns,8.51
dcr,period_ns,8.51
dcr,power_mw,66.8857
dcr,setup_slack_ns,0.238269
dcr,synth_cells,74048
dcr,timed_endpoints,37088
dcr,wire_length_um,4.07457e+06
dcr_revb,bench_decode_cycles,7913
dcr_revb,cell_area_um2,1.21916e+06
dcr_revb,core_area_um2,3.73536e+06
dcr_revb,die_area_um2,3.82134e+06
dcr_revb,excepted_endpoints,3738
dcr_revb,exceptions,16
dcr_revb,hold_slack_ns,0.103601
dcr_revb,max_delays_ns,8.51
dcr_revb,period_ns,8.51
dcr_revb,power_mw,66.8643
dcr_revb,setup_slack_ns,0.238265
dcr_revb,synth_cells,73998
dcr_revb,timed_endpoints,37092
dcr_revb,wire_length_um,4.07641e+06
dcr_revb_flag,bench_decode_cycles,7913
dcr_revb_flag,cell_area_um2,1.21916e+06
dcr_revb_flag,core_area_um2,3.73536e+06
dcr_revb_flag,die_area_um2,3.82134e+06
dcr_revb_flag,excepted_endpoints,3738
dcr_revb_flag,exceptions,16
dcr_revb_flag,hold_slack_ns,0.103595
dcr_revb_flag,max_delays_ns,8.51
dcr_revb_flag,period_ns,8.51
dcr_revb_flag,power_mw,66.8847
dcr_revb_flag,setup_slack_ns,0.238265
dcr_revb_flag,synth_cells,74009
dcr_revb_flag,timed_endpoints,37092
dcr_revb_flag,wire_length_um,4.07603e+06
