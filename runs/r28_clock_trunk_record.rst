r28: both levels laid out again with the SRAM clock feed and the trunk repair
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``0dd7a85`` with an empty ``build/``. The RTL, the bench and the constraints
are those of run r25. The flow feeds the partition's SRAM clock buffers two
tree levels above their leaf buffer, puts the top's tree root buffer with its
input under the clock port, and repairs off-layer trunk nets as the flow
document's Routing of the top describes (runs r26 and r27 tried the first two
steps on commits that did not land). The make run took 1 hour 43 minutes, of
which the top's sign-off took 5,222 s.

In the flow the partition routed at setup +4.4 ps and hold +11.0 ps (+4.9 and
+11.6 ps on the kit's extraction), the top at +67.3 and +20.1 ps (+70.5 and
+18.9 ps on the kit's extraction). The route stage's trunk repair:

- partition: no trunk net off M5-M6 after routing, nothing repaired;
- top: two inner nets of the registers' tree, ``clknet_6_0__f_gpu_clk`` and
  ``clknet_8_6__f_gpu_clk``, changed track through M4 and M5 for 0.33 um
  each; no buffer was in reach to move, and both were routed again alone
  without double spacing, after which every trunk net ran on M6-M7.

Both whole runs end SIGNOFF PASS: the partition with 28 checks passed, the
top with 30. The hand-off was built. Of the project's own checks, scan shift,
flat timing, clock tree, SLVT share, stacked drop, floorplan and DFM pass; the
two checks of the timing views fail (below) and stand in ``signoff/pending``.
``runs/signoff.csv`` was renewed by this run.

.. image:: images/r28_icache_bank_route.png
   :width: 60%

The routed partition (the flow's routed picture, run r28).

.. image:: images/r28_icache_route.png
   :width: 100%

The routed top (the flow's routed picture, run r28).

Sign-off report, partition
--------------------------

::

   slack output_setup/func/SS | 0.017223 ns (at least 0), u_sweep.inv_sweep_busy$_SDFF_PP0_/QN to inv_sweep_busy
   slack setup/func/SS | 0.026914 ns (at least 0), req_target[2] to u_pipeline.s0_set[2]$_DFF_P_/D
   slack hold/func/FF | 0.013259 ns (at least 0), u_lru.g_set[18].bits[2]$_SDFF_PP0_/QN to u_lru.g_set[3].bits[1]$_SDFF_PP0_/SI
   clocks port_skew/func/SS/gpu_clk | 0.05203 ns (at most 0.0588), u_targets.slot_replay_target[4]$_SDFFE_PP0P_/CLK at 0.1502, mean 0.2022; 0 of 6858 port registers over
   coverage lines | 100 % (at least 90), 570 of 570 covered
   coverage branches | 99.231 % (at least 90), 258 of 260 covered; not rtl/bank_mshr.sv:510 (cond_then), rtl/bank_targets.sv:173 (cond_then)
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   ir drop/VSS | 0.55071 % (at most 1), 3.85 mV at u_tag2.u_macro (67.68, 88.992)
   power total | 34.13 mW on the run test=workload, mode func, corner TT
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught
   note: survivor 0 (all): rtl/bank_targets.sv:316: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_targets.g_target[55].pushed
   note: survivor 16 (all): rtl/bank_targets.sv:290: u_targets.g_target[10].event_here stuck at 0 ...
   size cells | 24617 cells (at most 69000), buffers and ties aside; 46000 planned
   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off report, top
--------------------

::

   slack setup/func/SS | 0.06559 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[31]$_SDFFE_PP0P_/D
   slack output_setup/func/SS | 0.19739 ns (at least 0), u_control.u_register_block.g_slot[5].slot_root[0]$_SDFFE_PP0P_/QN to scan_out[6]
   slack hold/func/FF | 0.019046 ns (at least 0), u_translation.u_replay_queue.port_address[0]$_DFF_P_/QN to u_translation.u_replay_queue.u_sram.u_macro/addr_in[0]
   clocks port_skew/func/SS/gpu_clk | 0.048663 ns (at most 0.0588), u_request.g_port[7].u_buffer.g_entry[0].stored[7]$_DFF_P_/CLK at 0.4645, mean 0.4158; 0 of 6345 port registers over
   gatesim final/test=misses | passes from seed1, seed2, seed3, ones   (24 of 24 items)
   coverage lines | 99.457 % (at least 90), 1465 of 1473 covered
   coverage branches | 98.54 % (at least 90), 675 of 685 covered
   ir drop/VDD | 0.554 % (at most 1.5), 3.88 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.575 % (at most 1.5), 4.03 mV at u_bank0 (175.23, 92.368)
   power total | 155.9 mW on the run test=workload, mode func, corner TT
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught
   note: survivor 21 (all): rtl/cdc_handshake.sv:105: u_control.u_cdc_handshake.gpu_settle[1] inverted
   note: survivor 27 (all): rtl/request_crossbar.sv:31: u_request.u_allocator.replay_port[7] inverted ...
   note: survivor 107 (control): rtl/bank_targets.sv:290: u_bank3.u_targets.g_target[17].event_here stuck at 0 ...
   goals bench_fetch_blocks_per_cycle | 3.505 (at least 3.2)
   goals bench_hit_latency_cycles | 8 (at most 9)
   levels icache_bank | build/signoff/icache_bank/report.json says PASS
   size cells | 22702 cells (at most 54000), buffers and ties aside; 36000 planned
   SIGNOFF PASS icache: 30 passed; not applicable: frozen, antenna, rebuilt, record

The mutant survivors are those of r25.

Own checks
----------

::

   pass check-scan-shift      all 11 chains (2 in the partition, 9 at the top, up to 4,489 flops)
   pass check-flat-timing     func SS setup +50.2 ps, FF hold +11.5 ps
   pass check-clock-tree      SS skew 96.5 ps (at most 100); TT 71.3, FF 60.8; insertion 495.5 ps SS
   pass check-slvt            partition 15.3%, top 10.6% (at most 32%)
   pass check-ir-stack        1.23% VDD, 1.12% VSS at each partition (at most 2.5%)
   pass check-floorplan       partition 56.3% placed (50 to 60), channels 8.96 um (at most 12)
   pass check-dfm             clock trunk, reserved tracks and padding: 0 violations in both levels and the die
   FAIL check-partition-model 1 of 8,928 pin checks more than 1 ps optimistic: setup at FF, u_bank0/miss_tag[4], +1.2 ps
   FAIL check-top-model       3 of 1,784 ports: setup at gpu_rst_n and fab_rst_n, hold at fetch_req_vaddr[127] +2.2 ps at SS, +1.7 ps at FF

The skew over both levels is 96.5 ps at SS, against 109.0 in r25 and 84.4 in
r27. The partitions' sinks now spread from 399.0 to 469.9 ps (386.4 to
495.4 in r25). The latest sink is now one of the top's own registers: of
port 7 at SS and TT (495.5 ps at SS), of port 4 at FF (299.9 ps). Both lie below
``clknet_6_0__f_gpu_clk``, one of the two nets that the trunk repair routed
again without double spacing, and the top's registers spread from 412.2 to
495.5 ps (440.0 to 480.1 in r25). The repair runs after the routed timing
repair, so no later step balances the tree again; the 3.5 ps left under the
limit is the least of any corner.

The checks of the timing views fail for the causes in ``signoff/pending``.
The partition's views were within 1 ps in r27; in this run one setup check
at FF reads 1.2 ps optimistic.
