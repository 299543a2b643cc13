name,figure,value
dpa_tile,cell_area_um2,4111.97
dpa_tile,core_area_um2,6737.13
dpa_tile,die_area_um2,7096.38
dpa_tile,excepted_endpoints,0
dpa_tile,exceptions,2
dpa_tile,hold_slack_ns,0.003822
dpa_tile,period_ns,1
dpa_tile,power_mw,15.2293
dpa_tile,setup_slack_ns,-0.023188
dpa_tile,synth_cells,28730
dpa_tile,timed_endpoints,12778
dpa_tile,wire_length_um,172097
