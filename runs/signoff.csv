name,figure,value
weardec,bench_bist_march_cycles,5143
weardec,bench_cycles,76605
weardec,bench_header_cycles,4
weardec,bench_payload_msteps_per_s,56.487
weardec,bench_phr_error_cycles,25
weardec,bench_saturation_cycles,1.64059e+06
weardec,bench_virus_end_ns,667462
weardec,bench_virus_start_ns,2534.56
weardec,cell_area_um2,913215
weardec,core_area_um2,3.38477e+06
weardec,die_area_um2,3.48386e+06
weardec,excepted_endpoints,32594
weardec,exceptions,17
weardec,hold_slack_ns,0.067426
weardec,max_delays_ns,8.68
weardec,multicycles,3
weardec,period_ns,8.68
weardec,power_mw,53.9216
weardec,setup_slack_ns,0.883174
weardec,synth_cells,44462
weardec,timed_endpoints,76168
weardec,wire_length_um,3.1318e+06
weardec_eco1,bench_bist_march_cycles,5143
weardec_eco1,bench_cycles,76605
weardec_eco1,bench_header_cycles,4
weardec_eco1,bench_payload_msteps_per_s,56.487
weardec_eco1,bench_phr_error_cycles,25
weardec_eco1,bench_saturation_cycles,1.64019e+06
weardec_eco1,bench_virus_end_ns,667462
weardec_eco1,bench_virus_start_ns,2534.56
weardec_eco1,cell_area_um2,902007
weardec_eco1,core_area_um2,3.38477e+06
weardec_eco1,die_area_um2,3.48386e+06
weardec_eco1,excepted_endpoints,1938
weardec_eco1,exceptions,15
weardec_eco1,hold_slack_ns,0.07085
weardec_eco1,max_delays_ns,8.68
weardec_eco1,period_ns,8.68
weardec_eco1,power_mw,53.7632
weardec_eco1,setup_slack_ns,0.898162
weardec_eco1,synth_cells,44376
weardec_eco1,timed_endpoints,75934
weardec_eco1,wire_length_um,3.10461e+06
weardec_eco2,bench_bist_march_cycles,5143
weardec_eco2,bench_cycles,76605
weardec_eco2,bench_header_cycles,4
weardec_eco2,bench_payload_msteps_per_s,56.487
weardec_eco2,bench_phr_error_cycles,25
weardec_eco2,bench_saturation_cycles,1.64059e+06
weardec_eco2,bench_virus_end_ns,667462
weardec_eco2,bench_virus_start_ns,2534.56
weardec_eco2,cell_area_um2,910647
weardec_eco2,core_area_um2,3.38477e+06
weardec_eco2,die_area_um2,3.48386e+06
weardec_eco2,excepted_endpoints,32582
weardec_eco2,exceptions,17
weardec_eco2,hold_slack_ns,0.079334
weardec_eco2,max_delays_ns,8.68
weardec_eco2,multicycles,3
weardec_eco2,period_ns,8.68
weardec_eco2,power_mw,53.3035
weardec_eco2,setup_slack_ns,0.911416
weardec_eco2,synth_cells,44363
weardec_eco2,timed_endpoints,76148
weardec_eco2,wire_length_um,3.13227e+06
weardec_square,bench_bist_march_cycles,5143
weardec_square,bench_cycles,76605
weardec_square,bench_header_cycles,4
weardec_square,bench_payload_msteps_per_s,56.487
weardec_square,bench_phr_error_cycles,25
weardec_square,bench_saturation_cycles,1.64059e+06
weardec_square,bench_virus_end_ns,667462
weardec_square,bench_virus_start_ns,2534.56
weardec_square,cell_area_um2,918130
weardec_square,core_area_um2,3.06697e+06
weardec_square,die_area_um2,3.16484e+06
weardec_square,excepted_endpoints,32590
weardec_square,exceptions,17
weardec_square,hold_slack_ns,0.038468
weardec_square,max_delays_ns,8.68
weardec_square,multicycles,3
weardec_square,period_ns,8.68
weardec_square,power_mw,55.3578
weardec_square,setup_slack_ns,0.874081
weardec_square,synth_cells,44462
weardec_square,timed_endpoints,76180
weardec_square,wire_length_um,3.3847e+06
