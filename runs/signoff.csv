name,figure,value
skylark_dmc,bench_hc_idle_act_cycles,6
skylark_dmc,bench_hc_pattern_cycles,24
skylark_dmc,cell_area_um2,10939.2
skylark_dmc,core_area_um2,40341.8
skylark_dmc,die_area_um2,42103
skylark_dmc,excepted_endpoints,16
skylark_dmc,exceptions,7
skylark_dmc,hold_slack_ns,-0.017123
skylark_dmc,max_delays_ns,1.25
skylark_dmc,period_ns,1.25
skylark_dmc,power_mw,83.0726
skylark_dmc,setup_slack_ns,0.044847
skylark_dmc,synth_cells,65291
skylark_dmc,timed_endpoints,57083
skylark_dmc,wire_length_um,929502
