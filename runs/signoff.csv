name,figure,value
adm-func,bench_cycles,7667
adm-func,bench_full_load_end_ns,616173
adm-func,bench_full_load_start_ns,549507
adm-func,bench_shift_end_ns,36075
adm-func,bench_shift_start_ns,28065
adm-func,bench_slots_per_kcycle,1000
adm-func,cell_area_um2,1.24303e+06
adm-func,core_area_um2,3.87484e+06
adm-func,die_area_um2,4.10551e+06
adm-func,excepted_endpoints,47981
adm-func,exceptions,26
adm-func,hold_slack_ns,0.038614
adm-func,max_delays_ns,8
adm-func,period_ns,8.695
adm-func,power_mw,112.334
adm-func,setup_slack_ns,0.185562
adm-func,synth_cells,99875
adm-func,timed_endpoints,98997
adm-func,wire_length_um,4.02804e+06
adm-shift,bench_cycles,7667
adm-shift,bench_full_load_end_ns,616173
adm-shift,bench_full_load_start_ns,549507
adm-shift,bench_shift_end_ns,36075
adm-shift,bench_shift_start_ns,28065
adm-shift,bench_slots_per_kcycle,1000
adm-shift,cell_area_um2,1.24303e+06
adm-shift,core_area_um2,3.87484e+06
adm-shift,die_area_um2,4.10551e+06
adm-shift,excepted_endpoints,47981
adm-shift,exceptions,26
adm-shift,hold_slack_ns,0.038614
adm-shift,max_delays_ns,8
adm-shift,period_ns,8.695
adm-shift,power_mw,52.4289
adm-shift,setup_slack_ns,0.185562
adm-shift,synth_cells,99875
adm-shift,timed_endpoints,98997
adm-shift,wire_length_um,4.02804e+06
