r25: both levels laid out again and signed off, with the unlock case in the bench
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``fe9cd12`` with an empty ``build/``, on a replaced machine. The RTL, the
constraints and the flow are those of run r24; the bench adds the misses case
in which the unlock at a walk's start must wake a waiting miss. Both layouts
came out as in r24: the partition at setup +5.7 ps and hold +7.9 ps in the
flow (+5.3 and +7.5 ps on the kit's extraction), the top at +37.5 and +22.5 ps
(+41.9 and +21.1 ps on the kit's extraction). The make run took about an hour
and a half, of which the top's sign-off took 4,535 s.

Both whole runs end SIGNOFF PASS: the partition with 28 checks passed, the
top with 30. The hand-off was built. Of the project's own checks, scan shift,
flat timing, SLVT share, stacked drop and floorplan pass; four fail (below),
and each stands in ``signoff/pending``. ``runs/signoff.csv`` was renewed by
this run.

.. image:: images/r25_icache_bank_route.png
   :width: 60%

The routed partition (``make icache_bank-route-images``, run r25).

.. image:: images/r25_icache_route.png
   :width: 100%

The routed top (``make icache-route-images``, run r25).

Sign-off report, partition
--------------------------

::

   slack setup/func/SS | 0.030238 ns (at least 0), req_target[1] to u_pipeline.s0_tag[11]$_DFF_P_/D
   slack output_setup/func/SS | 0.018504 ns (at least 0), u_targets.slot_replay_target[2]$_SDFFE_PP0P_/QN to slot_replay_target[2]
   slack hold/func/FF | 0.007502 ns (at least 0), u_targets.g_target[41].fetch[3]$_DFF_P_/QN to u_targets.g_target[47].fetch[3]$_DFF_P_/SI
   clocks port_skew/func/SS/gpu_clk | 0.052544 ns (at most 0.0588), u_mshr.miss_tag[21]$_DFFE_PP_/CLK at 0.149, mean 0.2016; 0 of 6858 port registers over
   coverage lines | 100 % (at least 90), 570 of 570 covered
   coverage branches | 99.231 % (at least 90), 258 of 260 covered; not rtl/bank_mshr.sv:510 (cond_then), rtl/bank_targets.sv:173 (cond_then)
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   ir drop/VSS | 0.55071 % (at most 1), 3.85 mV at u_tag2.u_macro (67.68, 88.992)
   power total | 34.16 mW on the run test=workload, mode func, corner TT
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught
   note: survivor 0 (all): rtl/bank_targets.sv:316: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_targets.g_target[55].pushed
   note: survivor 16 (all): rtl/bank_targets.sv:290: u_targets.g_target[10].event_here stuck at 0 ...
   size cells | 24617 cells (at most 69000), buffers and ties aside; 46000 planned
   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off report, top
--------------------

::

   slack setup/func/SS | 0.046749 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[35]$_SDFFE_PP0P_/D
   slack output_setup/func/SS | 0.17091 ns (at least 0), u_control.u_register_block.g_slot[5].slot_root[20]$_SDFFE_PP0P_/QN to scan_out[6]
   slack hold/func/FF | 0.02192 ns (at least 0), u_request.g_port[7].u_buffer.pending[2][1]$_SDFFE_PP0P_/QN to u_request.g_port[7].u_buffer.age[2]$_SDFFE_PP0P_/SI
   clocks port_skew/func/SS/gpu_clk | 0.025027 ns (at most 0.0588), u_request.u_crossbar.g_bank[2].word_held[21]$_DFF_P_/CLK at 0.4519, mean 0.4269
   gatesim final/test=misses | passes from seed1, seed2, seed3, ones   (24 of 24 items)
   coverage lines | 99.457 % (at least 90), 1465 of 1473 covered
   coverage branches | 98.54 % (at least 90), 675 of 685 covered
   ir drop/VDD | 0.55457 % (at most 1.5), 3.88 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.57557 % (at most 1.5), 4.03 mV at u_bank0 (175.23, 92.368)
   power total | 156.2 mW on the run test=workload, mode func, corner TT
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

The survivors are those of r24 and of release 1.1 (107 was numbered 105
there). Mutant 98 of r24, the register that carries an unlock's wake, is now
caught by the unlock case.

Own checks
----------

::

   pass check-scan-shift      all 11 chains (2 in the partition, 9 at the top, up to 4,489 flops)
   pass check-flat-timing     func SS setup +49.4 ps, FF hold +7.5 ps
   FAIL check-clock-tree      SS skew 109.0 ps (at most 100); TT 80.0, FF 71.6; insertion 495.4 ps SS
   pass check-slvt            partition 15.5%, top 11.5% (at most 32%)
   pass check-ir-stack        1.13% VDD and VSS at each partition (at most 2.5%)
   pass check-floorplan       partition 56.3% placed (50 to 60), channels 8.96 um (at most 12)
   FAIL check-dfm             clock trunk: 1 net of the partition off M5-M6 (4 on the die); reserved tracks and padding 0
   FAIL check-partition-model 1 of 8,928 pin checks more than 1 ps optimistic: hold at SS, u_bank1/rsp_s_valid[0], +1.1 ps
   FAIL check-top-model       3 of 1,784 ports: setup at gpu_rst_n and fab_rst_n, hold at fetch_req_vaddr[127] +1.1 ps at FF

The checks of the two timing views fail as in r17 and r21, for the causes in
``signoff/pending``; the partition's views are now optimistic at one pin
instead of four.

Two own checks that passed in r17 fail on the layouts laid out again:

- Skew over both levels, 109.0 ps at SS. The earliest sinks are the
  partitions' output registers that the tree clocks early for their port
  budgets, 386.4 ps in ``u_bank1``; the latest are the tag SRAMs' clock pins,
  495.4 ps in ``u_bank2``. Inside one partition they lie 102 ps apart: the
  early registers 59 ps before the partition's mean, against sign-off's port
  skew limit of 58.8 ps, and the tag SRAMs 43 ps after it. The SRAMs' clock
  comes through the leaf level's ``BUFx4`` (53 ps at SS) and a ``BUFx12`` of
  its own below each SRAM (49 ps). In r17 the earliest partition sink
  arrived at 402.1 ps and the partitions' sinks spread over 93 ps; on the
  mended RTL the tree's branch two levels below the root comes earlier
  (run r23), and the partitions' sinks spread over 109 ps.
- Clock trunk layers. The partition's trunk net ``clknet_2_0__f_gpu_clk``
  runs 9.8 um on M4, 2.0 um on M3 and 1.2 um on M2 between the leaf buffers
  that it drives. The flow's trunk repair reported it and found no free place
  beside the driver for ten of those buffers, and the flow does not stop on it.

Neither was mended in this run. The partition's setup and hold margins are
thin (output setup +18.5 ps, hold +7.5 ps), so both would need the tree
changed and judged again at routing at both levels.
