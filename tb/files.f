tb/icache_ref_pkg.sv
tb/l2_model.sv
tb/ahb_master.sv
tb/core_driver.sv
tb/icache_tb.sv
