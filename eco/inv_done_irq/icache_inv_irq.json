{
 "top": "icache",
 "files": [
  "rtl/ahb_slave.sv",
  "rtl/allocator.sv",
  "rtl/cdc_handshake.sv",
  "rtl/control.sv",
  "rtl/fill_unit.sv",
  "rtl/icache.sv",
  "rtl/inv_control.sv",
  "rtl/miss_arbiter.sv",
  "rtl/page_walker.sv",
  "build/icache_inv_irq/src/rtl/register_block.sv",
  "rtl/replay_queue.sv",
  "rtl/replay_token_queue.sv",
  "rtl/request_buffer.sv",
  "rtl/request_crossbar.sv",
  "rtl/request_path.sv",
  "rtl/reset_sync.sv",
  "rtl/response_mux.sv",
  "rtl/sram_replay.sv",
  "rtl/sram_walk.sv",
  "rtl/sync_2ff.sv",
  "rtl/tlb.sv",
  "rtl/translation.sv",
  "rtl/walk_cache.sv",
  "rtl/xlat_buffer.sv",
  "rtl/xlat_unit.sv",
  "rtl/icache_bank.sv",
  "rtl/bank_fill.sv",
  "rtl/bank_lru.sv",
  "rtl/bank_mshr.sv",
  "rtl/bank_pick.sv",
  "rtl/bank_pipeline.sv",
  "rtl/bank_slots.sv",
  "rtl/bank_sweep.sv",
  "rtl/bank_targets.sv",
  "rtl/sram_tag.sv",
  "rtl/sram_data.sv",
  "rtl/clock_gate.sv"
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
   "tb/icache_bench_if.sv",
   "build/icache_inv_irq/src/tb/icache_ref_pkg.sv",
   "tb/ahb_master.sv",
   "build/icache_inv_irq/src/tb/icache_bench_pkg.sv",
   "tb/core_driver.sv",
   "build/icache_inv_irq/src/tb/l2_model.sv",
   "tb/icache_tb.sv"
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
