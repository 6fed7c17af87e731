name,figure,value
gsq,bench_draw_latency,25
gsq,bench_list_vertex_cycles,4.469
gsq,bench_vertex_cycles,4
gsq,cell_area_um2,568187
gsq,core_area_um2,1.8958e+06
gsq,die_area_um2,1.8958e+06
gsq,excepted_endpoints,7592
gsq,exceptions,28
gsq,hold_slack_ns,0.071176
gsq,max_delays_ns,47.575
gsq,period_ns,7.575
gsq,power_mw,56.3455
gsq,setup_slack_ns,0.251402
gsq,synth_cells,37361
gsq,timed_endpoints,23735
gsq,wire_length_um,1.87664e+06
gsq_eco,bench_draw_latency,25
gsq_eco,bench_list_vertex_cycles,4.469
gsq_eco,bench_vertex_cycles,4
gsq_eco,cell_area_um2,568274
gsq_eco,core_area_um2,1.8958e+06
gsq_eco,die_area_um2,1.8958e+06
gsq_eco,excepted_endpoints,7592
gsq_eco,exceptions,28
gsq_eco,hold_slack_ns,0.071176
gsq_eco,max_delays_ns,47.273
gsq_eco,period_ns,7.273
gsq_eco,power_mw,58.6026
gsq_eco,setup_slack_ns,0.00819
gsq_eco,synth_cells,37361
gsq_eco,timed_endpoints,23735
gsq_eco,wire_length_um,1.87682e+06
