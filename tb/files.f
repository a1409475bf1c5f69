tb/icache_bench_if.sv
tb/icache_ref_pkg.sv
tb/ahb_master.sv
tb/icache_bench_pkg.sv
tb/core_driver.sv
tb/l2_model.sv
tb/icache_tb.sv
