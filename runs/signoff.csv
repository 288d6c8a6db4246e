name,figure,value
adm-func,bench_cycles,7668
adm-func,bench_full_load_end_ns,775288
adm-func,bench_full_load_start_ns,708621
adm-func,bench_shift_end_ns,36075
adm-func,bench_shift_start_ns,28065
adm-func,bench_slots_per_kcycle,1000
adm-func,cell_area_um2,1.32919e+06
adm-func,core_area_um2,3.87484e+06
adm-func,die_area_um2,4.10551e+06
adm-func,excepted_endpoints,32383
adm-func,exceptions,28
adm-func,hold_slack_ns,0.033914
adm-func,max_delays_ns,8
adm-func,period_ns,8.695
adm-func,power_mw,92.7428
adm-func,setup_slack_ns,0.073672
adm-func,synth_cells,103169
adm-func,timed_endpoints,89081
adm-func,wire_length_um,4.09284e+06
adm-shift,bench_cycles,7668
adm-shift,bench_full_load_end_ns,775288
adm-shift,bench_full_load_start_ns,708621
adm-shift,bench_shift_end_ns,36075
adm-shift,bench_shift_start_ns,28065
adm-shift,bench_slots_per_kcycle,1000
adm-shift,cell_area_um2,1.32919e+06
adm-shift,core_area_um2,3.87484e+06
adm-shift,die_area_um2,4.10551e+06
adm-shift,excepted_endpoints,32383
adm-shift,exceptions,28
adm-shift,hold_slack_ns,0.033914
adm-shift,max_delays_ns,8
adm-shift,period_ns,8.695
adm-shift,power_mw,44.5561
adm-shift,setup_slack_ns,0.073672
adm-shift,synth_cells,103169
adm-shift,timed_endpoints,89081
adm-shift,wire_length_um,4.09284e+06
adm_slip-func,bench_cycles,7667
adm_slip-func,bench_full_load_end_ns,616173
adm_slip-func,bench_full_load_start_ns,549507
adm_slip-func,bench_shift_end_ns,36075
adm_slip-func,bench_shift_start_ns,28065
adm_slip-func,bench_slots_per_kcycle,1000
adm_slip-func,cell_area_um2,1.25193e+06
adm_slip-func,core_area_um2,3.87484e+06
adm_slip-func,die_area_um2,4.10551e+06
adm_slip-func,excepted_endpoints,48125
adm_slip-func,exceptions,26
adm_slip-func,hold_slack_ns,0.03914
adm_slip-func,max_delays_ns,8
adm_slip-func,period_ns,8.695
adm_slip-func,power_mw,112.602
adm_slip-func,setup_slack_ns,0.156516
adm_slip-func,synth_cells,99380
adm_slip-func,timed_endpoints,99234
adm_slip-func,wire_length_um,4.13634e+06
adm_slip-shift,bench_cycles,7667
adm_slip-shift,bench_full_load_end_ns,616173
adm_slip-shift,bench_full_load_start_ns,549507
adm_slip-shift,bench_shift_end_ns,36075
adm_slip-shift,bench_shift_start_ns,28065
adm_slip-shift,bench_slots_per_kcycle,1000
adm_slip-shift,cell_area_um2,1.25193e+06
adm_slip-shift,core_area_um2,3.87484e+06
adm_slip-shift,die_area_um2,4.10551e+06
adm_slip-shift,excepted_endpoints,48125
adm_slip-shift,exceptions,26
adm_slip-shift,hold_slack_ns,0.03914
adm_slip-shift,max_delays_ns,8
adm_slip-shift,period_ns,8.695
adm_slip-shift,power_mw,52.689
adm_slip-shift,setup_slack_ns,0.156516
adm_slip-shift,synth_cells,99380
adm_slip-shift,timed_endpoints,99234
adm_slip-shift,wire_length_um,4.13634e+06
