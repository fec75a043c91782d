name,figure,value
fhc,bench_cycles_per_prb,2.9996
fhc,bench_lanes,8
fhc,cell_area_um2,13752.8
fhc,core_area_um2,46441.5
fhc,die_area_um2,48336.7
fhc,excepted_endpoints,340
fhc,exceptions,16
fhc,hold_slack_ns,0.00477
fhc,max_delays_ns,15.8888
fhc,period_ns,0.8888
fhc,power_mw,65.4966
fhc,prb_rate_ratio,0.999867
fhc,setup_slack_ns,0.005386
fhc,synth_cells,80552
fhc,timed_endpoints,78332
fhc,wire_length_um,645372
fhc-stag,bench_cycles_per_prb,2.9996
fhc-stag,bench_lanes,8
fhc-stag,cell_area_um2,13309.2
fhc-stag,core_area_um2,46441.5
fhc-stag,die_area_um2,48336.7
fhc-stag,excepted_endpoints,340
fhc-stag,exceptions,16
fhc-stag,hold_slack_ns,0.004065
fhc-stag,max_delays_ns,15.8888
fhc-stag,period_ns,0.8888
fhc-stag,power_mw,66.9759
fhc-stag,prb_rate_ratio,0.999867
fhc-stag,setup_slack_ns,0.005926
fhc-stag,synth_cells,77291
fhc-stag,timed_endpoints,76878
fhc-stag,wire_length_um,635919
