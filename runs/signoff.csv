name,figure,value
grouse_crr,bench_cycles,3524
grouse_crr,bench_steady_end_ns,2988.9
grouse_crr,bench_steady_start_ns,834
grouse_crr,bench_throughput_gbps,281.63
grouse_crr,cell_area_um2,8059.68
grouse_crr,core_area_um2,24807
grouse_crr,die_area_um2,26195.5
grouse_crr,excepted_endpoints,0
grouse_crr,exceptions,2
grouse_crr,hold_slack_ns,0.003722
grouse_crr,period_ns,0.909
grouse_crr,power_mw,105.197
grouse_crr,setup_slack_ns,0.018173
grouse_crr,synth_cells,42841
grouse_crr,timed_endpoints,48018
grouse_crr,wire_length_um,347385
grouse_crr_eco,bench_cycles,3524
grouse_crr_eco,bench_steady_end_ns,2988.9
grouse_crr_eco,bench_steady_start_ns,834
grouse_crr_eco,bench_throughput_gbps,281.63
grouse_crr_eco,cell_area_um2,8314.78
grouse_crr_eco,core_area_um2,24807
grouse_crr_eco,die_area_um2,26195.5
grouse_crr_eco,excepted_endpoints,0
grouse_crr_eco,exceptions,2
grouse_crr_eco,hold_slack_ns,0.004133
grouse_crr_eco,period_ns,0.909
grouse_crr_eco,power_mw,107.08
grouse_crr_eco,setup_slack_ns,0.009145
grouse_crr_eco,synth_cells,44404
grouse_crr_eco,timed_endpoints,48018
grouse_crr_eco,wire_length_um,372276
