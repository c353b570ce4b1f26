name,figure,value
gannat_cpr,bench_drain_words_per_kcycle,1000
gannat_cpr,bench_loop_latency_cycles,7
gannat_cpr,bench_loop_round_trip_cycles,9
gannat_cpr,cell_area_um2,643107
gannat_cpr,core_area_um2,2.9192e+06
gannat_cpr,die_area_um2,2.99341e+06
gannat_cpr,excepted_endpoints,7081
gannat_cpr,exceptions,16
gannat_cpr,hold_slack_ns,0.029696
gannat_cpr,max_delays_ns,4
gannat_cpr,period_ns,11.111
gannat_cpr,power_mw,138.5
gannat_cpr,setup_slack_ns,-0.702729
gannat_cpr,synth_cells,80799
gannat_cpr,timed_endpoints,24309
gannat_cpr,wire_length_um,3.49881e+06
gannat_cpr_eco,bench_drain_words_per_kcycle,1000
gannat_cpr_eco,bench_loop_latency_cycles,7
gannat_cpr_eco,bench_loop_round_trip_cycles,9
gannat_cpr_eco,cell_area_um2,644464
gannat_cpr_eco,core_area_um2,2.9192e+06
gannat_cpr_eco,die_area_um2,2.99341e+06
gannat_cpr_eco,excepted_endpoints,7096
gannat_cpr_eco,exceptions,16
gannat_cpr_eco,hold_slack_ns,0.029695
gannat_cpr_eco,max_delays_ns,4
gannat_cpr_eco,period_ns,11.111
gannat_cpr_eco,power_mw,138.677
gannat_cpr_eco,setup_slack_ns,-0.702731
gannat_cpr_eco,synth_cells,80958
gannat_cpr_eco,timed_endpoints,24354
gannat_cpr_eco,wire_length_um,3.50912e+06
