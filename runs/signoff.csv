name,figure,value
sdd_tile,bench_coded_gbps,272.05
sdd_tile,bench_cycles,1035
sdd_tile,bench_decode_latency,22
sdd_tile,cell_area_um2,2898.04
sdd_tile,core_area_um2,5553.23
sdd_tile,die_area_um2,5879.82
sdd_tile,excepted_endpoints,0
sdd_tile,exceptions,2
sdd_tile,hold_slack_ns,0.01
sdd_tile,period_ns,0.941
sdd_tile,power_mw,3.04607
sdd_tile,setup_slack_ns,0.044623
sdd_tile,synth_cells,19732
sdd_tile,timed_endpoints,11018
sdd_tile,wire_length_um,113846
