name,figure,value
icache,bench_fetch_blocks_per_cycle,3.505
icache,bench_hit_latency_cycles,8
icache,bench_loaded_latency_mean_cycles,14.9
icache,cell_area_um2,6202.42
icache,core_area_um2,137950
icache,die_area_um2,138598
icache,excepted_endpoints,15990
icache,exceptions,29
icache,hold_slack_ns,0.021786
icache,max_delays_ns,13.676
icache,multicycles,3
icache,period_ns,1.176
icache,power_mw,155.932
icache,setup_slack_ns,0.016166
icache,synth_cells,22713
icache,timed_endpoints,36902
icache,wire_length_um,1.18916e+06
icache_bank,bench_fetch_blocks_per_cycle,3.505
icache_bank,bench_hit_latency_cycles,8
icache_bank,bench_loaded_latency_mean_cycles,14.9
icache_bank,cell_area_um2,4883.86
icache_bank,core_area_um2,12175.8
icache_bank,die_area_um2,12286.8
icache_bank,excepted_endpoints,0
icache_bank,exceptions,1
icache_bank,hold_slack_ns,0.012315
icache_bank,period_ns,1.176
icache_bank,power_mw,34.0897
icache_bank,setup_slack_ns,0.014517
icache_bank,synth_cells,24385
icache_bank,timed_endpoints,36481
icache_bank,wire_length_um,252079
icache_inv_irq,bench_fetch_blocks_per_cycle,3.483
icache_inv_irq,bench_hit_latency_cycles,8
icache_inv_irq,bench_loaded_latency_mean_cycles,14.98
icache_inv_irq,cell_area_um2,6338.98
icache_inv_irq,core_area_um2,137950
icache_inv_irq,die_area_um2,138598
icache_inv_irq,excepted_endpoints,15990
icache_inv_irq,exceptions,29
icache_inv_irq,hold_slack_ns,0.022101
icache_inv_irq,max_delays_ns,13.676
icache_inv_irq,multicycles,3
icache_inv_irq,period_ns,1.176
icache_inv_irq,power_mw,154.555
icache_inv_irq,setup_slack_ns,0.072681
icache_inv_irq,synth_cells,22782
icache_inv_irq,timed_endpoints,36902
icache_inv_irq,wire_length_um,1.19081e+06
