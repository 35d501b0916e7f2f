name,figure,value
holme_lbc,bench_latency_cycles,14
holme_lbc,bench_line_rate_pct,100
holme_lbc,bench_peak_from_ns,1751
holme_lbc,bench_peak_to_ns,3751
holme_lbc,cell_area_um2,1937.87
holme_lbc,core_area_um2,106898
holme_lbc,die_area_um2,108815
holme_lbc,excepted_endpoints,6683
holme_lbc,exceptions,16
holme_lbc,hold_slack_ns,0.008126
holme_lbc,latency_spread_cycles,0
holme_lbc,max_delays_ns,13
holme_lbc,period_ns,1
holme_lbc,power_mw,221.734
holme_lbc,setup_slack_ns,0.034217
holme_lbc,synth_cells,9734
holme_lbc,timed_endpoints,17998
holme_lbc,wire_length_um,162125
link_checker,bench_latency_cycles,14
link_checker,bench_line_rate_pct,100
link_checker,bench_peak_from_ns,972
link_checker,bench_peak_to_ns,2972
link_checker,cell_area_um2,7314.99
link_checker,core_area_um2,19934.1
link_checker,die_area_um2,20540.3
link_checker,excepted_endpoints,21366
link_checker,exceptions,15
link_checker,hold_slack_ns,0.005983
link_checker,latency_spread_cycles,0
link_checker,max_delays_ns,11
link_checker,period_ns,1
link_checker,power_mw,49.3863
link_checker,setup_slack_ns,0.027819
link_checker,synth_cells,43089
link_checker,timed_endpoints,37885
link_checker,wire_length_um,364465
