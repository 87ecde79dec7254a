name,figure,value
eumelanin_pfe,bench_latency_cycles,12
eumelanin_pfe,bench_march_cycles,1293
eumelanin_pfe,bench_results_per_cycle,1
eumelanin_pfe,bench_sustained_from_ns,2450.3
eumelanin_pfe,bench_sustained_to_ns,4449.5
eumelanin_pfe,cell_area_um2,1486.93
eumelanin_pfe,core_area_um2,89159.6
eumelanin_pfe,die_area_um2,89616.8
eumelanin_pfe,excepted_endpoints,46
eumelanin_pfe,exceptions,15
eumelanin_pfe,hold_slack_ns,0.008466
eumelanin_pfe,max_delays_ns,15.8333
eumelanin_pfe,period_ns,0.8333
eumelanin_pfe,power_mw,86.2572
eumelanin_pfe,setup_slack_ns,0.043767
eumelanin_pfe,synth_cells,4230
eumelanin_pfe,timed_endpoints,23992
eumelanin_pfe,wire_length_um,202062
eumelanin_pfe_eco1,bench_latency_cycles,12
eumelanin_pfe_eco1,bench_march_cycles,1293
eumelanin_pfe_eco1,bench_results_per_cycle,1
eumelanin_pfe_eco1,bench_sustained_from_ns,2450.3
eumelanin_pfe_eco1,bench_sustained_to_ns,4449.5
eumelanin_pfe_eco1,cell_area_um2,1466.41
eumelanin_pfe_eco1,core_area_um2,89159.6
eumelanin_pfe_eco1,die_area_um2,89616.8
eumelanin_pfe_eco1,excepted_endpoints,46
eumelanin_pfe_eco1,exceptions,15
eumelanin_pfe_eco1,hold_slack_ns,0.010126
eumelanin_pfe_eco1,max_delays_ns,15.8333
eumelanin_pfe_eco1,period_ns,0.8333
eumelanin_pfe_eco1,power_mw,86.1022
eumelanin_pfe_eco1,setup_slack_ns,0.048894
eumelanin_pfe_eco1,synth_cells,4227
eumelanin_pfe_eco1,timed_endpoints,24019
eumelanin_pfe_eco1,wire_length_um,201453
pfe_tile,bench_latency_cycles,12
pfe_tile,bench_march_cycles,1293
pfe_tile,bench_results_per_cycle,1
pfe_tile,bench_sustained_from_ns,2450.3
pfe_tile,bench_sustained_to_ns,4449.5
pfe_tile,cell_area_um2,4016.72
pfe_tile,core_area_um2,7005.69
pfe_tile,die_area_um2,7371.94
pfe_tile,excepted_endpoints,0
pfe_tile,exceptions,2
pfe_tile,hold_slack_ns,0.006527
pfe_tile,period_ns,0.8333
pfe_tile,power_mw,8.72876
pfe_tile,setup_slack_ns,0.021375
pfe_tile,synth_cells,16654
pfe_tile,timed_endpoints,28306
pfe_tile,wire_length_um,173378
