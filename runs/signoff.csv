name,figure,value
gsq,bench_draw_latency,25
gsq,bench_list_vertex_cycles,4.469
gsq,bench_vertex_cycles,4
gsq,cell_area_um2,578848
gsq,core_area_um2,1.8958e+06
gsq,die_area_um2,1.8958e+06
gsq,energy_per_cycle_pj,400.054
gsq,excepted_endpoints,7472
gsq,exceptions,28
gsq,hold_slack_ns,0.049072
gsq,max_delays_ns,47.575
gsq,period_ns,7.575
gsq,power_mw,52.8124
gsq,setup_slack_ns,0.125244
gsq,synth_cells,35699
gsq,timed_endpoints,23774
gsq,wire_length_um,1.87525e+06
gsq_eco,bench_draw_latency,25
gsq_eco,bench_list_vertex_cycles,4.469
gsq_eco,bench_vertex_cycles,4
gsq_eco,cell_area_um2,578921
gsq_eco,core_area_um2,1.8958e+06
gsq_eco,die_area_um2,1.8958e+06
gsq_eco,energy_per_cycle_pj,399.702
gsq_eco,excepted_endpoints,7472
gsq_eco,exceptions,28
gsq_eco,hold_slack_ns,0.05612
gsq_eco,max_delays_ns,47.273
gsq_eco,period_ns,7.273
gsq_eco,power_mw,54.9569
gsq_eco,setup_slack_ns,-0.06274
gsq_eco,synth_cells,35699
gsq_eco,timed_endpoints,23774
gsq_eco,wire_length_um,1.8757e+06
gsq_r11,bench_draw_latency,25
gsq_r11,bench_list_vertex_cycles,4.469
gsq_r11,bench_vertex_cycles,4
gsq_r11,cell_area_um2,578848
gsq_r11,core_area_um2,1.8958e+06
gsq_r11,die_area_um2,1.8958e+06
gsq_r11,energy_per_cycle_pj,399.745
gsq_r11,excepted_endpoints,7472
gsq_r11,exceptions,28
gsq_r11,hold_slack_ns,0.049083
gsq_r11,max_delays_ns,47.575
gsq_r11,period_ns,7.575
gsq_r11,power_mw,52.7716
gsq_r11,setup_slack_ns,0.125244
gsq_r11,synth_cells,35867
gsq_r11,timed_endpoints,23784
gsq_r11,wire_length_um,1.87767e+06
gsq_r11_eco,bench_draw_latency,25
gsq_r11_eco,bench_list_vertex_cycles,4.469
gsq_r11_eco,bench_vertex_cycles,4
gsq_r11_eco,cell_area_um2,578921
gsq_r11_eco,core_area_um2,1.8958e+06
gsq_r11_eco,die_area_um2,1.8958e+06
gsq_r11_eco,energy_per_cycle_pj,399.383
gsq_r11_eco,excepted_endpoints,7472
gsq_r11_eco,exceptions,28
gsq_r11_eco,hold_slack_ns,0.05612
gsq_r11_eco,max_delays_ns,47.273
gsq_r11_eco,period_ns,7.273
gsq_r11_eco,power_mw,54.9131
gsq_r11_eco,setup_slack_ns,-0.06274
gsq_r11_eco,synth_cells,35867
gsq_r11_eco,timed_endpoints,23784
gsq_r11_eco,wire_length_um,1.87813e+06
