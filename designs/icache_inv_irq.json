{
 "top": "icache",
 "files": [
  "build/icache_inv_irq/src/rtl/ahb_slave.sv",
  "build/icache_inv_irq/src/rtl/allocator.sv",
  "build/icache_inv_irq/src/rtl/cdc_handshake.sv",
  "build/icache_inv_irq/src/rtl/control.sv",
  "build/icache_inv_irq/src/rtl/fill_unit.sv",
  "build/icache_inv_irq/src/rtl/icache.sv",
  "build/icache_inv_irq/src/rtl/inv_control.sv",
  "build/icache_inv_irq/src/rtl/miss_arbiter.sv",
  "build/icache_inv_irq/src/rtl/page_walker.sv",
  "build/icache_inv_irq/src/rtl/register_block.sv",
  "build/icache_inv_irq/src/rtl/replay_queue.sv",
  "build/icache_inv_irq/src/rtl/replay_token_queue.sv",
  "build/icache_inv_irq/src/rtl/request_buffer.sv",
  "build/icache_inv_irq/src/rtl/request_crossbar.sv",
  "build/icache_inv_irq/src/rtl/request_path.sv",
  "build/icache_inv_irq/src/rtl/reset_sync.sv",
  "build/icache_inv_irq/src/rtl/response_mux.sv",
  "build/icache_inv_irq/src/rtl/sram_replay.sv",
  "build/icache_inv_irq/src/rtl/sram_walk.sv",
  "build/icache_inv_irq/src/rtl/sync_2ff.sv",
  "build/icache_inv_irq/src/rtl/tlb.sv",
  "build/icache_inv_irq/src/rtl/translation.sv",
  "build/icache_inv_irq/src/rtl/walk_cache.sv",
  "build/icache_inv_irq/src/rtl/xlat_buffer.sv",
  "build/icache_inv_irq/src/rtl/xlat_unit.sv",
  "build/icache_inv_irq/src/rtl/icache_bank.sv",
  "build/icache_inv_irq/src/rtl/bank_fill.sv",
  "build/icache_inv_irq/src/rtl/bank_lru.sv",
  "build/icache_inv_irq/src/rtl/bank_mshr.sv",
  "build/icache_inv_irq/src/rtl/bank_pick.sv",
  "build/icache_inv_irq/src/rtl/bank_pipeline.sv",
  "build/icache_inv_irq/src/rtl/bank_slots.sv",
  "build/icache_inv_irq/src/rtl/bank_sweep.sv",
  "build/icache_inv_irq/src/rtl/bank_targets.sv",
  "build/icache_inv_irq/src/rtl/sram_tag.sv",
  "build/icache_inv_irq/src/rtl/sram_data.sv",
  "build/icache_inv_irq/src/rtl/clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "gpu_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "fab_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "gpu_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "icache_tb",
  "files": [
   "build/icache_inv_irq/src/tb/icache_bench_if.sv",
   "build/icache_inv_irq/src/tb/icache_ref_pkg.sv",
   "build/icache_inv_irq/src/tb/ahb_master.sv",
   "build/icache_inv_irq/src/tb/icache_bench_pkg.sv",
   "build/icache_inv_irq/src/tb/core_driver.sv",
   "build/icache_inv_irq/src/tb/l2_model.sv",
   "build/icache_inv_irq/src/tb/icache_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=misses",
   "+test=walks",
   "+test=faults",
   "+test=invalidate",
   "+test=l2_error",
   "+test=reset_gpu",
   "+test=reset_fab",
   "+test=review",
   "+test=inv_irq",
   "+test=inv_irq_reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/icache_inv_irq/src/tb/icache_ref_pkg.sv",
 "macros": [
  "fakeram_32x46",
  "fakeram7_128x64",
  "fakeram_256x128",
  "icache_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/icache/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
