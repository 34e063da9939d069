name,figure,value
heron_pxc,bench_d2h_lines_per_kcycle,423
heron_pxc,bench_full_end_ns,9748
heron_pxc,bench_full_start_ns,5748
heron_pxc,bench_h2d_lines_per_kcycle,425
heron_pxc,bench_hit_latency_cycles,11
heron_pxc,bench_idle_end_ns,17749
heron_pxc,bench_idle_start_ns,13749
heron_pxc,bench_quarter_end_ns,13748
heron_pxc,bench_quarter_start_ns,9748
heron_pxc,bench_spread_hits_per_kcycle,2000
heron_pxc,bench_word_hits_per_kcycle,1000
heron_pxc,cell_area_um2,11752.4
heron_pxc,core_area_um2,209750
heron_pxc,die_area_um2,213838
heron_pxc,excepted_endpoints,2988
heron_pxc,exceptions,20
heron_pxc,hold_slack_ns,-0.053441
heron_pxc,max_delays_ns,16
heron_pxc,period_ns,1
heron_pxc,power_mw,214.687
heron_pxc,setup_slack_ns,-0.271302
heron_pxc,synth_cells,56261
heron_pxc,timed_endpoints,56602
heron_pxc,wire_length_um,2.28712e+06
heron_slice,bench_d2h_lines_per_kcycle,428
heron_slice,bench_full_end_ns,9748
heron_slice,bench_full_start_ns,5748
heron_slice,bench_h2d_lines_per_kcycle,429
heron_slice,bench_hit_latency_cycles,11
heron_slice,bench_idle_end_ns,17853
heron_slice,bench_idle_start_ns,13853
heron_slice,bench_quarter_end_ns,13818
heron_slice,bench_quarter_start_ns,9818
heron_slice,bench_spread_hits_per_kcycle,2000
heron_slice,bench_word_hits_per_kcycle,1000
heron_slice,cell_area_um2,5745.93
heron_slice,core_area_um2,23988.4
heron_slice,die_area_um2,24672
heron_slice,excepted_endpoints,0
heron_slice,exceptions,2
heron_slice,hold_slack_ns,0.003236
heron_slice,period_ns,1
heron_slice,power_mw,44.2208
heron_slice,setup_slack_ns,0.007129
heron_slice,synth_cells,33849
heron_slice,timed_endpoints,31928
heron_slice,wire_length_um,396060
