name,figure,value
mmc,bench_hit_latency_cycles,19
mmc,bench_lookups_per_cycle,1.064
mmc,bench_lookups_per_cycle_random,1.49
mmc,bench_power_from_ns,1177.2
mmc,bench_power_to_ns,1976.41
mmc,cell_area_um2,9005.61
mmc,core_area_um2,65840.1
mmc,die_area_um2,229932
mmc,excepted_endpoints,20
mmc,exceptions,6
mmc,hold_slack_ns,0.009163
mmc,max_delays_ns,11.0417
mmc,period_ns,1.04167
mmc,power_mw,524.037
mmc,setup_slack_ns,0.028795
mmc,synth_cells,27801
mmc,timed_endpoints,48550
mmc,wire_length_um,1.36154e+06
mmc_1050,bench_hit_latency_cycles,19
mmc_1050,bench_lookups_per_cycle,1.064
mmc_1050,bench_lookups_per_cycle_random,1.49
mmc_1050,bench_power_from_ns,1177.2
mmc_1050,bench_power_to_ns,1976.41
mmc_1050,cell_area_um2,8997.35
mmc_1050,core_area_um2,65840.1
mmc_1050,die_area_um2,229932
mmc_1050,excepted_endpoints,20
mmc_1050,exceptions,6
mmc_1050,hold_slack_ns,0.009163
mmc_1050,max_delays_ns,10.9524
mmc_1050,period_ns,0.952381
mmc_1050,power_mw,548.596
mmc_1050,setup_slack_ns,0.010553
mmc_1050,synth_cells,27801
mmc_1050,timed_endpoints,48550
mmc_1050,wire_length_um,1.36134e+06
mmc_1g,bench_hit_latency_cycles,19
mmc_1g,bench_lookups_per_cycle,1.064
mmc_1g,bench_lookups_per_cycle_random,1.49
mmc_1g,bench_power_from_ns,1177.2
mmc_1g,bench_power_to_ns,1976.41
mmc_1g,cell_area_um2,9005.61
mmc_1g,core_area_um2,65840.1
mmc_1g,die_area_um2,229932
mmc_1g,excepted_endpoints,20
mmc_1g,exceptions,6
mmc_1g,hold_slack_ns,0.009163
mmc_1g,max_delays_ns,11
mmc_1g,period_ns,1
mmc_1g,power_mw,534.981
mmc_1g,setup_slack_ns,0.017735
mmc_1g,synth_cells,27801
mmc_1g,timed_endpoints,48550
mmc_1g,wire_length_um,1.36161e+06
mmc_bank,bench_hit_latency_cycles,19
mmc_bank,bench_lookups_per_cycle,1.064
mmc_bank,bench_lookups_per_cycle_random,1.49
mmc_bank,bench_power_from_ns,1177.2
mmc_bank,bench_power_to_ns,1976.41
mmc_bank,cell_area_um2,5181.45
mmc_bank,core_area_um2,17819.8
mmc_bank,die_area_um2,18199.9
mmc_bank,excepted_endpoints,8
mmc_bank,exceptions,6
mmc_bank,hold_slack_ns,0.010277
mmc_bank,max_delays_ns,11.0417
mmc_bank,period_ns,1.04167
mmc_bank,power_mw,62.706
mmc_bank,setup_slack_ns,0.062578
mmc_bank,synth_cells,22480
mmc_bank,timed_endpoints,37530
mmc_bank,wire_length_um,281479
mmc_bank_1050,bench_hit_latency_cycles,19
mmc_bank_1050,bench_lookups_per_cycle,1.064
mmc_bank_1050,bench_lookups_per_cycle_random,1.49
mmc_bank_1050,bench_power_from_ns,1177.2
mmc_bank_1050,bench_power_to_ns,1976.41
mmc_bank_1050,cell_area_um2,5181.45
mmc_bank_1050,core_area_um2,17819.8
mmc_bank_1050,die_area_um2,18199.9
mmc_bank_1050,excepted_endpoints,8
mmc_bank_1050,exceptions,6
mmc_bank_1050,hold_slack_ns,0.010277
mmc_bank_1050,max_delays_ns,10.9524
mmc_bank_1050,period_ns,0.952381
mmc_bank_1050,power_mw,65.5112
mmc_bank_1050,setup_slack_ns,0.013748
mmc_bank_1050,synth_cells,22480
mmc_bank_1050,timed_endpoints,37530
mmc_bank_1050,wire_length_um,281477
mmc_bank_1g,bench_hit_latency_cycles,19
mmc_bank_1g,bench_lookups_per_cycle,1.064
mmc_bank_1g,bench_lookups_per_cycle_random,1.49
mmc_bank_1g,bench_power_from_ns,1177.2
mmc_bank_1g,bench_power_to_ns,1976.41
mmc_bank_1g,cell_area_um2,5181.45
mmc_bank_1g,core_area_um2,17819.8
mmc_bank_1g,die_area_um2,18199.9
mmc_bank_1g,excepted_endpoints,8
mmc_bank_1g,exceptions,6
mmc_bank_1g,hold_slack_ns,0.010277
mmc_bank_1g,max_delays_ns,11
mmc_bank_1g,period_ns,1
mmc_bank_1g,power_mw,63.9527
mmc_bank_1g,setup_slack_ns,0.052873
mmc_bank_1g,synth_cells,22480
mmc_bank_1g,timed_endpoints,37530
mmc_bank_1g,wire_length_um,281477
