name,figure,value
fhc,bench_cycles_per_prb,2.9996
fhc,bench_lanes,8
fhc,cell_area_um2,13307.7
fhc,core_area_um2,46441.5
fhc,die_area_um2,48336.7
fhc,excepted_endpoints,340
fhc,exceptions,16
fhc,hold_slack_ns,0.004072
fhc,max_delays_ns,15.8888
fhc,period_ns,0.8888
fhc,power_mw,66.9713
fhc,prb_rate_ratio,0.999867
fhc,setup_slack_ns,0.005932
fhc,synth_cells,77591
fhc,timed_endpoints,76878
fhc,wire_length_um,635858
