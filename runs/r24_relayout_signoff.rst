r24: sign-off of both levels laid out again, stopped for a better test
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``6fa87da``, with the fixes of run r23: allocations keep off the ways of waiting
entries, the unlock's wake is registered, and the partition's early output
clocks tap two levels below the root through a BUFx4 of regular threshold. The
layouts of both levels came out as in the working tree that the fixes were
made in (partition setup +5.7 ps and hold +7.9 ps, top +37.5 and +22.5 ps in
the flow).

The partition's run ended SIGNOFF PASS. The top's run passed every check up
to DRC, and was stopped after 30 minutes because its mutant check had shown a
survivor that the bench must catch (below). Run r25 repeats both levels with
the better bench.

Sign-off report, partition
--------------------------

::

   slack setup/func/SS | 0.030238 ns (at least 0), req_target[1] to u_pipeline.s0_tag[11]$_DFF_P_/D
   slack output_setup/func/SS | 0.018504 ns (at least 0), u_targets.slot_replay_target[2]$_SDFFE_PP0P_/QN to slot_replay_target[2]
   slack hold/func/FF | 0.007502 ns (at least 0), u_targets.g_target[41].fetch[3]$_DFF_P_/QN to u_targets.g_target[47].fetch[3]$_DFF_P_/SI
   clocks port_skew/func/SS/gpu_clk | 0.052544 ns (at most 0.0588), u_mshr.miss_tag[21]$_DFFE_PP_/CLK at 0.149, mean 0.2016; 0 of 6858 port registers over
   gatesim synth/test=workload | passes from seed1, seed2, seed3, ones
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   power total | 34.16 mW on the run test=workload, mode func, corner TT
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught
   size cells | 24617 cells (at most 69000), buffers and ties aside; 46000 planned
   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, up to the stop
-------------------

::

   PASS  lock, size, structure, design, equiv, bench, coverage, rtl, gatesim (24 of 24),
         crossings, lvs, mutants, grid, placement, drc
   note: survivor 21 (all): rtl/cdc_handshake.sv:105: u_control.u_cdc_handshake.gpu_settle[1] inverted
   note: survivor 27 (all): rtl/request_crossbar.sv:31: u_request.u_allocator.replay_port[7] inverted
   note: survivor 98 (control): rtl/bank_mshr.sv:394: u_bank0.u_mshr.unlocked stuck at 0
   note: survivor 107 (control): rtl/bank_targets.sv:290: u_bank3.u_targets.g_target[17].event_here stuck at 0 ... in the logic of next_link

Survivors 21, 27 and 107 are those of release 1.1 (107 was numbered 105
there). Survivor 98 is the new register that carries an unlock's wake: with it
stuck at 0 a waiting miss is woken only when an entry frees, and in every
bench run some entry of the bank freed soon enough. The misses run now has a
case in which four misses of one core hold every way of a set locked while the
lookups wait for the L2, and a fifth miss of another core must be woken by the
unlock at the start of their walks: 85 cycles, against 1,053 with the mutant.

The CI of commit ``6fa87da`` on a clean clone with an empty ``HOME`` passed,
8 passed and 0 failed, in 29 minutes, beside this run.
