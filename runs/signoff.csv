name,figure,value
holme_lbc,bench_latency_cycles,14
holme_lbc,bench_line_rate_pct,100
holme_lbc,cell_area_um2,1944.69
holme_lbc,core_area_um2,106898
holme_lbc,die_area_um2,108815
holme_lbc,excepted_endpoints,1742
holme_lbc,exceptions,18
holme_lbc,hold_slack_ns,0.007433
holme_lbc,latency_spread_cycles,0
holme_lbc,max_delays_ns,13
holme_lbc,period_ns,1
holme_lbc,power_mw,192.034
holme_lbc,setup_slack_ns,0.051714
holme_lbc,synth_cells,9734
holme_lbc,timed_endpoints,15866
holme_lbc,wire_length_um,160166
link_checker,bench_latency_cycles,14
link_checker,bench_line_rate_pct,100
link_checker,cell_area_um2,7328.32
link_checker,core_area_um2,19934.1
link_checker,die_area_um2,20540.3
link_checker,excepted_endpoints,4078
link_checker,exceptions,16
link_checker,hold_slack_ns,0.007144
link_checker,latency_spread_cycles,0
link_checker,max_delays_ns,1
link_checker,period_ns,1
link_checker,power_mw,42.096
link_checker,setup_slack_ns,0.039157
link_checker,synth_cells,42708
link_checker,timed_endpoints,30872
link_checker,wire_length_um,370765
