name,figure,value
urpf,bench_latency_cycles,25
urpf,bench_lookup_mps,1000
urpf,cell_area_um2,3031.12
urpf,core_area_um2,49114.8
urpf,die_area_um2,51074.3
urpf,excepted_endpoints,4056
urpf,exceptions,12
urpf,hold_slack_ns,0.011955
urpf,max_delays_ns,1
urpf,multicycles,4
urpf,period_ns,1
urpf,power_mw,130.437
urpf,setup_slack_ns,0.082179
urpf,synth_cells,15637
urpf,timed_endpoints,25333
urpf,wire_length_um,230238
