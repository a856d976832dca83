name,figure,value
tailorbird,bench_line_cycles,1023
tailorbird,bench_mbist_cycles,40974
tailorbird,bench_noise_end_ns,491599
tailorbird,bench_noise_start_ns,254562
tailorbird,bench_obuf_margin_ns,1691.3
tailorbird,cell_area_um2,557797
tailorbird,core_area_um2,5.40732e+06
tailorbird,die_area_um2,9.81016e+06
tailorbird,excepted_endpoints,448
tailorbird,exceptions,20
tailorbird,hold_slack_ns,0.042313
tailorbird,max_delays_ns,9.43
tailorbird,period_ns,9.43
tailorbird,power_mw,221.679
tailorbird,setup_slack_ns,0.047875
tailorbird,synth_cells,21959
tailorbird,timed_endpoints,19421
tailorbird,wire_length_um,2.39449e+06
