name,figure,value
urpf,bench_latency_cycles,25
urpf,bench_lookup_mps,1000
urpf,cell_area_um2,3030.54
urpf,core_area_um2,49114.8
urpf,die_area_um2,51074.3
urpf,excepted_endpoints,4056
urpf,exceptions,12
urpf,hold_slack_ns,0.010931
urpf,max_delays_ns,1
urpf,multicycles,4
urpf,period_ns,1
urpf,power_mw,130.443
urpf,setup_slack_ns,0.08628
urpf,synth_cells,15637
urpf,timed_endpoints,25333
urpf,wire_length_um,230376
urpf_a1,bench_latency_cycles,25
urpf_a1,bench_lookup_mps,1000
urpf_a1,cell_area_um2,3030.54
urpf_a1,core_area_um2,49114.8
urpf_a1,die_area_um2,51074.3
urpf_a1,excepted_endpoints,4056
urpf_a1,exceptions,12
urpf_a1,hold_slack_ns,0.010598
urpf_a1,max_delays_ns,1
urpf_a1,multicycles,4
urpf_a1,period_ns,1
urpf_a1,power_mw,130.444
urpf_a1,setup_slack_ns,0.086289
urpf_a1,synth_cells,15668
urpf_a1,timed_endpoints,25335
urpf_a1,wire_length_um,231025
urpf_b0,bench_latency_cycles,25
urpf_b0,bench_lookup_mps,1200.5
urpf_b0,cell_area_um2,3395.14
urpf_b0,core_area_um2,49114.8
urpf_b0,die_area_um2,51074.3
urpf_b0,excepted_endpoints,4056
urpf_b0,exceptions,12
urpf_b0,hold_slack_ns,0.014846
urpf_b0,max_delays_ns,1.833
urpf_b0,multicycles,4
urpf_b0,period_ns,0.833
urpf_b0,power_mw,98.9145
urpf_b0,setup_slack_ns,0.04928
urpf_b0,synth_cells,16920
urpf_b0,timed_endpoints,25050
urpf_b0,wire_length_um,237147
urpf_c0,bench_latency_cycles,25
urpf_c0,bench_lookup_mps,1000
urpf_c0,cell_area_um2,3166.89
urpf_c0,core_area_um2,38164.6
urpf_c0,die_area_um2,43231.4
urpf_c0,excepted_endpoints,4056
urpf_c0,exceptions,12
urpf_c0,hold_slack_ns,0.017468
urpf_c0,max_delays_ns,1
urpf_c0,multicycles,4
urpf_c0,period_ns,1
urpf_c0,power_mw,82.2693
urpf_c0,setup_slack_ns,0.068436
urpf_c0,synth_cells,16904
urpf_c0,timed_endpoints,25359
urpf_c0,wire_length_um,238111
urpf_d0,bench_latency_cycles,25
urpf_d0,bench_lookup_mps,1000
urpf_d0,bench_traffic_from_ns,229970
urpf_d0,bench_traffic_to_ns,249970
urpf_d0,cell_area_um2,3258.78
urpf_d0,core_area_um2,66914
urpf_d0,die_area_um2,69200.2
urpf_d0,excepted_endpoints,4652
urpf_d0,exceptions,12
urpf_d0,hold_slack_ns,0.013105
urpf_d0,max_delays_ns,1
urpf_d0,multicycles,4
urpf_d0,period_ns,1
urpf_d0,power_mw,126.694
urpf_d0,setup_slack_ns,0.090021
urpf_d0,synth_cells,16916
urpf_d0,timed_endpoints,26069
urpf_d0,wire_length_um,279413
urpf_d1,bench_latency_cycles,25
urpf_d1,bench_lookup_mps,1000
urpf_d1,bench_traffic_from_ns,229970
urpf_d1,bench_traffic_to_ns,249970
urpf_d1,cell_area_um2,3258.78
urpf_d1,core_area_um2,66914
urpf_d1,die_area_um2,69200.2
urpf_d1,excepted_endpoints,4652
urpf_d1,exceptions,12
urpf_d1,hold_slack_ns,0.013717
urpf_d1,max_delays_ns,1
urpf_d1,multicycles,4
urpf_d1,period_ns,1
urpf_d1,power_mw,126.703
urpf_d1,setup_slack_ns,0.089951
urpf_d1,synth_cells,16846
urpf_d1,timed_endpoints,26077
urpf_d1,wire_length_um,281017
