name,figure,value
annex_sdd,bench_coded_gbps,272.05
annex_sdd,bench_cycles,1035
annex_sdd,bench_decode_latency,22
annex_sdd,cell_area_um2,2672.89
annex_sdd,core_area_um2,68528.3
annex_sdd,decode_latency_spread,0
annex_sdd,die_area_um2,69155.9
annex_sdd,excepted_endpoints,1086
annex_sdd,exceptions,14
annex_sdd,hold_slack_ns,0.013506
annex_sdd,max_delays_ns,1.741
annex_sdd,multicycles,-1
annex_sdd,period_ns,0.941
annex_sdd,power_mw,120.527
annex_sdd,setup_slack_ns,0.023542
annex_sdd,synth_cells,7617
annex_sdd,timed_endpoints,22982
annex_sdd,top_own_power_mw,16.5803
annex_sdd,wire_length_um,655075
sdd_tile,bench_coded_gbps,272.05
sdd_tile,bench_cycles,1035
sdd_tile,bench_decode_latency,22
sdd_tile,cell_area_um2,2969.3
sdd_tile,core_area_um2,5553.23
sdd_tile,die_area_um2,5879.82
sdd_tile,excepted_endpoints,0
sdd_tile,exceptions,2
sdd_tile,hold_slack_ns,0.013182
sdd_tile,period_ns,0.941
sdd_tile,power_mw,3.1661
sdd_tile,setup_slack_ns,0.073477
sdd_tile,synth_cells,19732
sdd_tile,timed_endpoints,11018
sdd_tile,wire_length_um,115976
sdd_tile_eco_trial,bench_coded_gbps,272.05
sdd_tile_eco_trial,bench_cycles,1035
sdd_tile_eco_trial,bench_decode_latency,22
sdd_tile_eco_trial,cell_area_um2,2969.3
sdd_tile_eco_trial,core_area_um2,5553.23
sdd_tile_eco_trial,die_area_um2,5879.82
sdd_tile_eco_trial,excepted_endpoints,0
sdd_tile_eco_trial,exceptions,2
sdd_tile_eco_trial,hold_slack_ns,0.013185
sdd_tile_eco_trial,period_ns,0.941
sdd_tile_eco_trial,power_mw,3.16614
sdd_tile_eco_trial,setup_slack_ns,0.0734
sdd_tile_eco_trial,synth_cells,19732
sdd_tile_eco_trial,timed_endpoints,11018
sdd_tile_eco_trial,wire_length_um,115980
