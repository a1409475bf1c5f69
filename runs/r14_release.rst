r14: both levels from a clean checkout, under the release bars
==============================================================

This is the run of record of both levels and the release run. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a clean clone of commit ``bcda088`` with
an empty ``build/``: both levels were synthesized, taken through the whole flow
to GDS and timing views, and signed off by the sign-off tool under the release
bars (``signoff run signoff/LEVEL.toml -j 12 --release``), which also compare
every figure with ``runs/signoff.csv``. The project's own checks followed on
the netlists and parasitics of this run. The flows of both levels took 9
minutes, the partition's sign-off 17 minutes, the top's 3 hours (most of it in
the DRC deck, the constraint audits, the grid and the routing check, one at a
time), and the own checks 5 minutes.

Runs r08 to r13 name commits (``f1d14a8``, ``ba91bfa``, ``1bc0c1f``) that are
not in this repository's history; their sources landed in the commits from
``ff6d5d2`` to ``f427611``. Every figure of this run that the two share agrees
with r10 and r12, as the record check shows.

What changed since r10 and r12
------------------------------

- The trunk wires of each level are repaired by script on the routed database
  (``repair_trunk_wires``, commit ``bcda088``). In the top it found
  ``clknet_7_1__f_gpu_clk`` 3.7 um off M6 and M7, moved the leaf buffer
  ``clkbuf_leaf_4_gpu_clk`` beside its driver ``clkbuf_7_1__f_gpu_clk`` (5.0 um
  away before) and routed its two nets again; the partition had nothing to
  repair. Nothing else changed in either flow.

.. list-table:: Stages (setup at SS, hold at FF, in the layout tool)
   :header-rows: 1

   * - Stage
     - Partition WNS / hold (ps)
     - Top WNS / hold (ps)
     - Notes
   * - placement
     - +19.4 / not timed
     - +45.1 / not timed
     - ideal clocks
   * - clock tree
     - +1.6 / +10.2
     - +45.7 / +10.0
     -
   * - global route
     - +13.7 / +10.0
     - +57.6 / +10.1
     - overflow 0 tracks in the partition, 3 at the top (all with free tracks)
   * - detailed route, trunk repair and fill, extracted
     - +12.2 / +10.3
     - +64.1 / +14.0
     - TNS 0 at every stage of both levels

Sign-off report, partition
--------------------------

::

   slack setup/func/SS | 0.025353 ns (at least 0), xlat_entry[4] to u_targets.g_target[9].link[2]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.013871 ns (at least 0), u_lru.g_set[16].bits[0]$_SDFF_PP0_/QN to u_lru.g_set[23].bits[0]$_SDFF_PP0_/SI
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   ir drop/VSS | 0.55057 % (at most 1), 3.85 mV at u_tag2.u_macro (67.68, 88.992)
   mutants all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage lines | 99.617 % (at least 90), 520 of 522 covered; not rtl/bank_targets.sv:170, rtl/bank_targets.sv:171
   coverage branches | 98.718 % (at least 90), 231 of 234 covered
   power total | 33.72 mW on the run test=workload, mode func, corner TT
   routing opens | 0 of 27302 signal nets open
   routing rules | 0 violations
   record setup_slack_ns | 0.025353, recorded as 0.025353 (within 0.0235)
   record hold_slack_ns | 0.013871, recorded as 0.013871 (within 0.0235)
   record wire_length_um | 2.3252e+05, recorded as 2.3252e+05 (within 4.65e+03)
   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: images/r14_icache_bank_route.png

Sign-off report, top
--------------------

::

   slack setup/func/SS | 0.088595 ns (at least 0), u_bank0/slot_busy to u_request.u_allocator.g_bank[1].u_tokens.g_entry[1].stored[0]$_DFF_P_/D
   slack hold/func/FF | 0.013719 ns (at least 0), u_request.g_response[5].u_mux.fetch_rsp_data[73]$_DFF_P_/QN to u_request.g_response[5].u_mux.fetch_rsp_data[82]$_DFF_P_/SI
   ir drop/VDD | 0.54729 % (at most 1.5), 3.83 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.56814 % (at most 1.5), 3.98 mV at u_bank0 (175.23, 92.368)
   mutants all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control | 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   coverage lines | 99.298 % (at least 90), 1414 of 1424 covered
   coverage branches | 98.336 % (at least 90), 650 of 661 covered
   clocks port_skew/func/SS/gpu_clk | 0.022127 ns (at most 0.0588), u_request.u_crossbar.g_bank[3].word_held[33]$_DFF_P_/CLK at 0.4533, mean 0.4312; 0 of 6342 port registers over
   routing opens | 0 of 45869 signal nets open
   routing rules | 0 violations
   power total | 154 mW on the run test=workload, mode func, corner TT
   levels icache_bank | build/signoff/icache_bank/report.json says PASS
   faults request_buffer_no_reset | the command exited with 2 and printed 'had an unknown control output'
   record setup_slack_ns | 0.088595, recorded as 0.086087 (within 0.0235)
   record hold_slack_ns | 0.013719, recorded as 0.013719 (within 0.0235)
   record wire_length_um | 1.1766e+06, recorded as 1.1766e+06 (within 2.35e+04)
   record power_mw | 154, recorded as 154 (within 3.08)
   SIGNOFF PASS icache: 31 passed; not applicable: frozen, antenna, rebuilt

The fault check of the top ran inside this whole run and passed: with the
patch ``request_buffer_no_reset``, which takes a register's reset away, the
project's four-state reset check failed with the expected message.
The check of the level below read the partition's PASS.

.. image:: images/r14_icache_overview.png

Own checks
----------

::

   pass scan_shift_icache_bank: 2 chains (3,334 and 3,335 flops), 0 mismatches over two patterns
   pass scan_shift_icache: 9 chains (up to 4,399 flops), 0 mismatches over two patterns
   pass flat_timing func/SS/setup: WNS 64.8 ps, TNS 0.0 ps
   pass flat_timing func/FF/hold: WNS 13.7 ps, TNS 0.0 ps
   pass clock_tree SS/skew: 96.0 ps (at most 100) over 33046 sinks, 26 of them macros
   pass clock_tree SS/insertion: 502.6 ps (at most 600) at u_bank1/u_tag1.u_macro/clk
   pass clock_tree FF/skew: 56.3 ps (at most 100)
   pass slvt_share_icache_bank cells: 3.0% (at most 32%), 800 SLVT of 26625 cells
   pass slvt_share_icache cells: 12.0% (at most 32%), 5241 SLVT of 43770 cells
   pass ir_stack VDD/u_bank0: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VSS/u_bank0: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass utilization_icache_bank placed: 50.7% (50 to 60)
   pass channels_icache u_bank0-u_bank1: 8.960 um (at most 12)
   pass dfm_icache_bank clock_trunk: 0 violations
   pass dfm_icache clock_trunk: 0 violations
   pass dfm_icache die/clock_trunk: 0 violations (icache and 4 placements of icache_bank)
   pass dfm_icache die/reserved_tracks: 0 violations (icache and 4 placements of icache_bank)
   pass dfm_icache die/padding: 0 violations (icache and 4 placements of icache_bank)
   FAIL partition_model SS/setup: 2232 pins, model at most +4.7 ps against flat (at most +1) at u_bank3/req_tag[15]
   FAIL partition_model SS/hold: 2232 pins, model at most +16.2 ps against flat (at most +1) at u_bank1/rsp_n_data[22]
   FAIL partition_model FF/setup: 2232 pins, model at most +2.8 ps against flat (at most +1) at u_bank1/scan_in[1]
   FAIL partition_model FF/hold: 2232 pins, model at most +7.6 ps against flat (at most +1) at u_bank2/rsp_n_data[22]
   FAIL partition_model misses: 2821 boundary pins where the model is more than 1 ps optimistic, of 8928 compared

Added cells
-----------

The top's added cells by the names that the steps give them
(``build/icache/8_fill.v``) are those of r12: 15,233 from setup repair and bus
repeaters, 2,678 hold buffers, 1,075 slew and load buffers and 1,243 port
buffers. The trunk repair moved one buffer and added none. The partition's
2,265 hold buffers are those of r10.

Open items
----------

- The partition's timing views are more than 1 ps optimistic against its own
  netlist and parasitics at 2,821 of 8,928 boundary pin checks (2,827 in
  r12), most on hold at the response outputs (up to 16.2 ps at SS). The
  views are written from the layout tool's extraction, one corner a session
  from constraints without a driving cell; the flat timing reads the sign-off
  tool's extraction. The flat timing of both levels meets setup and hold, so
  the optimism stays inside the block. The row stays in ``signoff/pending``.
- ``runs/signoff.csv`` holds the figures of r10 and r12. Every figure of this
  run lies within the sign-off tool's tolerance of them; the top's setup slack
  reads +88.6 ps against the recorded +86.1 ps. The record was not written
  again, since the sign-off tool refuses ``--record`` in a release run.
- 658 hold buffers stand before ``fetch_rsp_data``, as in r12, and the top's
  global route overflows by 3 tracks (all with free tracks; the detailed
  route is clean). Their causes were not worked on in this run.
- The skew over both levels reads 96.0 ps at SS against the limit of 100 ps.
