name,figure,value
gannat_cpr,bench_drain_words_per_kcycle,1000
gannat_cpr,bench_loop_latency_cycles,7
gannat_cpr,bench_loop_round_trip_cycles,9
gannat_cpr,cell_area_um2,638835
gannat_cpr,core_area_um2,2.9192e+06
gannat_cpr,die_area_um2,2.99341e+06
gannat_cpr,excepted_endpoints,452
gannat_cpr,exceptions,15
gannat_cpr,hold_slack_ns,0.063954
gannat_cpr,max_delays_ns,4
gannat_cpr,period_ns,11.111
gannat_cpr,power_mw,137.05
gannat_cpr,setup_slack_ns,-1.40659
gannat_cpr,synth_cells,79377
gannat_cpr,timed_endpoints,30187
gannat_cpr,wire_length_um,3.55128e+06
