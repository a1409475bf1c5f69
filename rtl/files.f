rtl/ahb_slave.sv
rtl/allocator.sv
rtl/cdc_handshake.sv
rtl/control.sv
rtl/fill_unit.sv
rtl/icache.sv
rtl/inv_control.sv
rtl/miss_arbiter.sv
rtl/page_walker.sv
rtl/register_block.sv
rtl/replay_queue.sv
rtl/replay_token_queue.sv
rtl/request_buffer.sv
rtl/request_crossbar.sv
rtl/request_path.sv
rtl/reset_sync.sv
rtl/response_mux.sv
rtl/sram_replay.sv
rtl/sram_walk.sv
rtl/sync_2ff.sv
rtl/tlb.sv
rtl/translation.sv
rtl/walk_cache.sv
rtl/xlat_buffer.sv
rtl/xlat_unit.sv
rtl/icache_bank.sv
rtl/bank_fill.sv
rtl/bank_lru.sv
rtl/bank_mshr.sv
rtl/bank_pick.sv
rtl/bank_pipeline.sv
rtl/bank_slots.sv
rtl/bank_sweep.sv
rtl/bank_targets.sv
rtl/sram_tag.sv
rtl/sram_data.sv
rtl/clock_gate.sv
