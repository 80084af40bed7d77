name,figure,value
dcr,bench_decode_cycles,6335
dcr,cell_area_um2,1.13215e+06
dcr,core_area_um2,3.73536e+06
dcr,die_area_um2,3.82134e+06
dcr,excepted_endpoints,3286
dcr,exceptions,16
dcr,hold_slack_ns,0.063287
dcr,max_delays_ns,8.51
dcr,period_ns,8.51
dcr,power_mw,82.6917
dcr,setup_slack_ns,-0.044698
dcr,synth_cells,65624
dcr,timed_endpoints,32872
dcr,wire_length_um,3.90492e+06
