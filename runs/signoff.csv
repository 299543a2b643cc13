name,figure,value
dpa_tile,cell_area_um2,4057.6
dpa_tile,core_area_um2,6737.13
dpa_tile,die_area_um2,7096.38
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,2
dpa_tile,hold_slack_ns,0.005995
dpa_tile,period_ns,1
dpa_tile,power_mw,15.2752
dpa_tile,setup_slack_ns,0.016298
dpa_tile,synth_cells,28565
dpa_tile,timed_endpoints,12814
dpa_tile,wire_length_um,172349
dpa_top,bench_job_cycles,2331
dpa_top,cell_area_um2,6241.7
dpa_top,core_area_um2,153076
dpa_top,die_area_um2,154804
dpa_top,die_ratio,1.06019
dpa_top,excepted_endpoints,204
dpa_top,exceptions,14
dpa_top,hold_slack_ns,0.003419
dpa_top,max_delays_ns,1
dpa_top,period_ns,1
dpa_top,power_mw,276.33
dpa_top,setup_slack_ns,0.00078
dpa_top,synth_cells,32885
dpa_top,timed_endpoints,42316
dpa_top,wire_length_um,1.12998e+06
