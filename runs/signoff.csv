name,figure,value
icache_bank,cell_area_um2,4792.99
icache_bank,core_area_um2,11522.6
icache_bank,die_area_um2,11629.9
icache_bank,excepted_endpoints,0
icache_bank,exceptions,1
icache_bank,hold_slack_ns,0.00954
icache_bank,period_ns,1.176
icache_bank,setup_slack_ns,0.029537
icache_bank,synth_cells,21166
icache_bank,timed_endpoints,35322
icache_bank,wire_length_um,225111
