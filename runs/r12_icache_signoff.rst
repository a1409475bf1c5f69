r12: the top on the 64-target partitions, signed off
====================================================

This is the top's run of record. The clean clone of r10 and r11 was brought to
commit ``ba91bfa``, which changes only the top's early output clock (r11) and
documents. The partition's stages were unchanged and were not run again. The
top was laid out from its floorplan on, and the sign-off tool's whole run was
made with ``--record`` (``signoff run signoff/icache.toml -j 12 --record``), on
the partition's own whole run r10. The project's own checks (``make checks``)
followed on the netlists and parasitics of r10 and r12.

What changed since r07
----------------------

- The partitions are those of r10 (64 targets, chains by clock branch).
- The supply over the partitions of r08: every free M7 track near each
  partition's middle, an M8 mesh of 0.472 um straps and a pair of 1.6 um M9
  straps over each partition.
- The top's chains are dealt by whole clock branches along the loop, with a
  large branch cut into pieces.
- The trunk root stands in the top row under the clock pin, and a trunk buffer
  with no place beside its driver moves beyond 4 um.
- The early buffer of an output register hangs beside its leaf (r11).

.. list-table:: Stages (setup at SS, hold at FF, in the layout tool)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +45.1
     - 0
     - not timed
     - ideal clocks
   * - clock tree
     - +45.7
     - 0
     - +10.0
     - early clock for the output registers of one leaf
   * - global route
     - +57.6
     - 0
     - +10.1
     - overflow 3 tracks (23 edges over the adjusted capacity, all with free tracks)
   * - detailed route and fill, extracted
     - +64.1
     - 0
     - +14.0
     - 2,678 hold buffers

Sign-off report
---------------

::

   slack setup/func/SS | 0.086087 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[19]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.013719 ns (at least 0), u_request.g_response[5].u_mux.fetch_rsp_data[73]$_DFF_P_/QN to u_request.g_response[5].u_mux.fetch_rsp_data[82]$_DFF_P_/SI
   ir drop/VDD | 0.54729 % (at most 1.5), 3.83 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.56814 % (at most 1.5), 3.98 mV at u_bank0 (175.23, 92.368)
   mutants all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see /var/cache/icache-release/signoff/icache/mutants/mutants.csv
   mutants control | 80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see /var/cache/icache-release/signoff/icache/mutants/mutants.csv
   coverage lines | 99.298 % (at least 90), 1414 of 1424 covered; not rtl/ahb_slave.sv:121, rtl/ahb_slave.sv:122, rtl/ahb_slave.sv:123, rtl/ahb_slave.sv:124 and 6 more; s
   coverage branches | 98.336 % (at least 90), 650 of 661 covered; not rtl/ahb_slave.sv:121 (case), rtl/bank_targets.sv:170 (if), rtl/bank_targets.sv:173 (cond_then), rtl/ba
   clocks port_skew/func/SS/gpu_clk | 0.022054 ns (at most 0.0588), u_request.u_crossbar.g_bank[3].word_held[33]$_DFF_P_/CLK at 0.4533, mean 0.4313; 0 of 6342 port registers over
   routing opens | 0 of 45869 signal nets open
   routing rules | 0 violations
   drc deck | ran 258 rules; markers in /var/cache/icache-release/signoff/icache/drc/violations.txt
   power total | 154 mW on the run test=workload, mode func, corner TT
   levels icache_bank | build/signoff/icache_bank/report.json says PASS
   SIGNOFF PASS icache: 30 passed; not applicable: frozen, antenna, rebuilt, record

The DRC deck ran on 289 of the die's 1,444 windows, as the sign-off tool
draws them, and found no violation outside the rules that stock blocks break
too (136,499 markers in 17 such rules, not judged).

Own checks
----------

::

   pass flat_timing func/SS/setup: WNS 64.8 ps, TNS 0.0 ps
   pass flat_timing func/FF/hold: WNS 13.7 ps, TNS 0.0 ps
   pass clock_tree SS/skew: 96.0 ps (at most 100) over 33046 sinks, 26 of them macros
   pass clock_tree SS/insertion: 502.6 ps (at most 600) at u_bank1/u_tag1.u_macro/clk
   pass clock_tree FF/skew: 56.3 ps (at most 100)
   pass ir_stack VDD/u_bank0: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VSS/u_bank0: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass slvt_share_icache cells: 12.0% (at most 32%), 5241 SLVT of 43770 cells
   pass scan_shift_icache chain0: 4399 flops on gpu_clk, 4545 inversions, 0 mismatches over two patterns
   FAIL dfm_icache clock_trunk: 1 violation
        clknet_7_1__f_gpu_clk: 2.136 um on M5, 1.551 um on M4, the longest at (354.000, 152.352)
   FAIL partition_model SS/hold: 2232 pins, model at most +16.2 ps against flat (at most +1) at u_bank1/rsp_n_data[22]
   FAIL partition_model FF/hold: 2232 pins, model at most +7.6 ps against flat (at most +1) at u_bank2/rsp_n_data[22]

Added cells
-----------

The cells that the flow added to the top, by the names that the steps give
them (``build/icache/8_fill.v``):

.. list-table::
   :header-rows: 1

   * - Purpose
     - r07
     - r12
   * - Setup repair and bus repeaters (``rebuffer``)
     - 14,538
     - 15,233
   * - Hold buffers (``hold``)
     - 7,491
     - 2,678
   * - Slew and load buffers (``load``)
     - 1,596
     - 1,075
   * - Port buffers (``input``, ``output``)
     - 1,254
     - 1,243
   * - Repair's remapped cells (``remap``)
     - 1,655
     - 86
   * - Clock tree buffers (``clkbuf``, ``clock``)
     - 634
     - 603
   * - Scan hop buffers (``scan``)
     - 217
     - 151

The hold buffers by the pins that they delay, at FF with the extracted
parasitics (``make icache-hold-classes``):

::

   hold buffers: 2678
       1064  flop D
        882  output port
        300  flop SI
        203  macro input
         98  logic input
         92  logic input and macro input
         38  flop D and logic input
          1  flop SI and logic input

Of the scan hops, 100 run between clock branches (65 of them with hold
buffers) and 6,332 inside one branch (205 with hold buffers). In r07, 3,677
hops between branches carried 5,183 hold buffers.

Open items
----------

- 658 hold buffers stand before ``fetch_rsp_data`` (176 in r07). The response
  registers of the port stages are clocked ahead of the mean, and the output
  budget counts from the mean. Their cause in the tree was not found in this
  run.
- One trunk net of the top leaves its layers (own DFM check, above).
- The global route of the top overflows by 3 tracks, all with free tracks
  (0 in r07). The detailed route is clean.
- No release run of the top was made.
