name,figure,value
gsq,bench_draw_latency,25
gsq,bench_list_vertex_cycles,4.469
gsq,bench_vertex_cycles,4
gsq,cell_area_um2,577602
gsq,core_area_um2,1.8958e+06
gsq,die_area_um2,1.8958e+06
gsq,excepted_endpoints,7582
gsq,exceptions,28
gsq,hold_slack_ns,0.052385
gsq,max_delays_ns,47.575
gsq,period_ns,7.575
gsq,power_mw,56.2752
gsq,setup_slack_ns,0.374323
gsq,synth_cells,37361
gsq,timed_endpoints,23730
gsq,wire_length_um,1.88141e+06
gsq_eco,bench_draw_latency,25
gsq_eco,bench_list_vertex_cycles,4.469
gsq_eco,bench_vertex_cycles,4
gsq_eco,cell_area_um2,577602
gsq_eco,core_area_um2,1.8958e+06
gsq_eco,die_area_um2,1.8958e+06
gsq_eco,excepted_endpoints,7582
gsq_eco,exceptions,28
gsq_eco,hold_slack_ns,0.052385
gsq_eco,max_delays_ns,47.273
gsq_eco,period_ns,7.273
gsq_eco,power_mw,58.529
gsq_eco,setup_slack_ns,0.075389
gsq_eco,synth_cells,37361
gsq_eco,timed_endpoints,23730
gsq_eco,wire_length_um,1.88142e+06
gsq_r11,bench_draw_latency,25
gsq_r11,bench_list_vertex_cycles,4.469
gsq_r11,bench_vertex_cycles,4
gsq_r11,cell_area_um2,577602
gsq_r11,core_area_um2,1.8958e+06
gsq_r11,die_area_um2,1.8958e+06
gsq_r11,excepted_endpoints,7582
gsq_r11,exceptions,28
gsq_r11,hold_slack_ns,0.052385
gsq_r11,max_delays_ns,47.575
gsq_r11,period_ns,7.575
gsq_r11,power_mw,56.2352
gsq_r11,setup_slack_ns,0.371902
gsq_r11,synth_cells,37351
gsq_r11,timed_endpoints,23740
gsq_r11,wire_length_um,1.88372e+06
gsq_r11_eco,bench_draw_latency,25
gsq_r11_eco,bench_list_vertex_cycles,4.469
gsq_r11_eco,bench_vertex_cycles,4
gsq_r11_eco,cell_area_um2,577602
gsq_r11_eco,core_area_um2,1.8958e+06
gsq_r11_eco,die_area_um2,1.8958e+06
gsq_r11_eco,excepted_endpoints,7582
gsq_r11_eco,exceptions,28
gsq_r11_eco,hold_slack_ns,0.052385
gsq_r11_eco,max_delays_ns,47.273
gsq_r11_eco,period_ns,7.273
gsq_r11_eco,power_mw,58.486
gsq_r11_eco,setup_slack_ns,0.075389
gsq_r11_eco,synth_cells,37351
gsq_r11_eco,timed_endpoints,23740
gsq_r11_eco,wire_length_um,1.88372e+06
