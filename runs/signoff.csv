name,figure,value
gsq,bench_draw_latency,25
gsq,bench_list_vertex_cycles,4.469
gsq,bench_vertex_cycles,4
gsq,cell_area_um2,589188
gsq,core_area_um2,1.8958e+06
gsq,die_area_um2,1.8958e+06
gsq,excepted_endpoints,7594
gsq,exceptions,28
gsq,hold_slack_ns,0.095778
gsq,max_delays_ns,47.575
gsq,period_ns,7.575
gsq,power_mw,57.8951
gsq,setup_slack_ns,0.137954
gsq,synth_cells,37361
gsq,timed_endpoints,23736
gsq,wire_length_um,1.93845e+06
