name,figure,value
alanya_stx,bench_cycles,13110
alanya_stx,bench_read_mbps,8512
alanya_stx,cell_area_um2,494272
alanya_stx,core_area_um2,7.21138e+06
alanya_stx,die_area_um2,7.25622e+06
alanya_stx,excepted_endpoints,9254
alanya_stx,exceptions,18
alanya_stx,hold_slack_ns,0.035249
alanya_stx,max_delays_ns,77.518
alanya_stx,own_power_mw,14.1862
alanya_stx,period_ns,7.518
alanya_stx,power_mw,182.621
alanya_stx,setup_slack_ns,0.235929
alanya_stx,synth_cells,14939
alanya_stx,timed_endpoints,31764
alanya_stx,wire_length_um,2.18171e+06
stx_site,bench_cycles,13110
stx_site,bench_read_mbps,8512
stx_site,cell_area_um2,418598
stx_site,core_area_um2,1.50523e+06
stx_site,die_area_um2,1.54374e+06
stx_site,excepted_endpoints,0
stx_site,exceptions,4
stx_site,hold_slack_ns,0.068707
stx_site,period_ns,7.518
stx_site,power_mw,42.1088
stx_site,setup_slack_ns,0.045048
stx_site,synth_cells,19661
stx_site,timed_endpoints,20386
stx_site,wire_length_um,2.47569e+06
