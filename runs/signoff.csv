name,figure,value
skylark_dmc,bench_hc_idle_act_cycles,6
skylark_dmc,bench_hc_pattern_cycles,23
skylark_dmc,cell_area_um2,10599.1
skylark_dmc,core_area_um2,40341.8
skylark_dmc,die_area_um2,42103
skylark_dmc,excepted_endpoints,16
skylark_dmc,exceptions,7
skylark_dmc,hold_slack_ns,0.006852
skylark_dmc,max_delays_ns,1.25
skylark_dmc,period_ns,1.25
skylark_dmc,power_mw,82.2379
skylark_dmc,setup_slack_ns,0.063214
skylark_dmc,synth_cells,62943
skylark_dmc,timed_endpoints,55749
skylark_dmc,wire_length_um,912681
