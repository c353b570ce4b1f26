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
