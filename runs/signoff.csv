name,figure,value
dpa_tile,cell_area_um2,4057.6
dpa_tile,core_area_um2,6737.13
dpa_tile,die_area_um2,7096.38
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,1
dpa_tile,hold_slack_ns,0.005995
dpa_tile,period_ns,1
dpa_tile,power_mw,15.2752
dpa_tile,setup_slack_ns,0.016298
dpa_tile,synth_cells,28565
dpa_tile,timed_endpoints,16024
dpa_tile,wire_length_um,172349
dpa_top,bench_job_cycles,2331
dpa_top,cell_area_um2,6339.3
dpa_top,core_area_um2,153076
dpa_top,die_area_um2,154804
dpa_top,die_ratio,1.06019
dpa_top,excepted_endpoints,7386
dpa_top,exceptions,13
dpa_top,hold_slack_ns,0.002653
dpa_top,max_delays_ns,1
dpa_top,period_ns,1
dpa_top,power_mw,278.02
dpa_top,setup_slack_ns,0.009465
dpa_top,synth_cells,33132
dpa_top,timed_endpoints,49506
dpa_top,wire_length_um,1.13413e+06
