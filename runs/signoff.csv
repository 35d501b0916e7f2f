name,figure,value
link_checker,bench_latency_cycles,14
link_checker,bench_line_rate_pct,100
link_checker,cell_area_um2,7411.36
link_checker,core_area_um2,19934.1
link_checker,die_area_um2,20540.3
link_checker,excepted_endpoints,4078
link_checker,exceptions,16
link_checker,hold_slack_ns,-0.004881
link_checker,latency_spread_cycles,0
link_checker,max_delays_ns,1
link_checker,period_ns,1
link_checker,power_mw,42.183
link_checker,setup_slack_ns,-0.004254
link_checker,synth_cells,42708
link_checker,timed_endpoints,30872
link_checker,wire_length_um,370691
