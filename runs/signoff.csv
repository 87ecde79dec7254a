name,figure,value
pfe_tile,bench_latency_cycles,12
pfe_tile,bench_march_cycles,1293
pfe_tile,bench_results_per_cycle,1
pfe_tile,bench_sustained_from_ns,2450.3
pfe_tile,bench_sustained_to_ns,4449.5
pfe_tile,cell_area_um2,4001.45
pfe_tile,core_area_um2,7005.69
pfe_tile,die_area_um2,7371.94
pfe_tile,excepted_endpoints,0
pfe_tile,exceptions,2
pfe_tile,hold_slack_ns,0.006527
pfe_tile,period_ns,0.8333
pfe_tile,power_mw,6.63746
pfe_tile,setup_slack_ns,0.021375
pfe_tile,synth_cells,16654
pfe_tile,timed_endpoints,28306
pfe_tile,wire_length_um,173378
