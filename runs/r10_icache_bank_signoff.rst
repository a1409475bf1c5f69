r10: the partition on the 64-target pool, signed off
====================================================

This is the partition's run of record. ``make signoff SIGNOFF_FLAGS=--record``
was run in a clean clone of commit ``f1d14a8`` with an empty ``build/``. The
partition was synthesized, taken through the whole flow to GDS and its three
timing views, and signed off by the sign-off tool, which wrote its figures to
``runs/signoff.csv``. The verdict is SIGNOFF PASS. An earlier ``make signoff``
in the same clone, with ``--release --record``, had built every level from the
empty folder and stopped at the sign-off tool's refusal of the two flags
together. The second run reused those layouts, since every stage is keyed on
the content of its inputs.

What changed since r06
----------------------

- Each bank's target pool holds 64 targets, not 68 (design review S7). Target
  indexes are 6 bits wide, the replayed target's state is decoded from its two
  low bits, and the sweep holds one write in place of a two-place buffer.
  Synthesis gives 21,501 cells (the sign-off tool counts 21,495) against
  22,681 in r06 and the planned 23,000.
- Scan chains are stitched one clock branch at a time (run r09).
- The side groups of north pins stop short of the tag row. On the 64-target
  netlist they had reached 3 um over its corners, where the request pins'
  wires turn, and global routing overflowed by 5 tracks at the east corner.
  The flow now starts detailed routing only from no overflow.
- The trunk procedures of the top (guides lifted onto the trunk layers, trunk
  buffers moved beside their driver or beyond 4 um) now serve the partition.
- The early clock of the output registers hangs two levels below the port.
  With the sweep's single write the tree grew a fourth level, and from three
  levels down the early buffer hung below a BUFx4 70 um from its driver. After
  the tree, ``miss_tag[13]`` and ``slot_replay_target[2]`` then missed their
  output budget by 30 ps:

::

   5_cts wns -31.0 ps tns -1488.0 ps
   Startpoint: u_mshr.miss_tag[13]$_DFFE_PP_
    90.4  192.1 ^ clkbuf_3_0__f_gpu_clk/Y (BUFx4_ASAP7_75t_L)
    52.9  245.1 ^ clkbuf_leaf_24_gpu_clk_early/Y (BUFx8_ASAP7_75t_L)
   -1020.0  319.2   output external delay
              -30.3   slack (VIOLATED)

.. list-table:: Stages of the run of record (setup at SS, hold at FF, in the layout tool)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +19.4
     - 0
     - not timed
     - ideal clocks, 50.7% of the core less the macros (own check)
   * - clock tree
     - +1.6
     - 0
     - +10.2
     -
   * - global route
     - +13.7
     - 0
     - +10.0
     - overflow 0 tracks
   * - detailed route and fill, extracted
     - +12.2
     - 0
     - +10.3
     - 54.4% routed (own check), 2,265 hold buffers

Sign-off report
---------------

::

   slack setup/func/SS | 0.025353 ns (at least 0), xlat_entry[4] to u_targets.g_target[9].link[2]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.013871 ns (at least 0), u_lru.g_set[16].bits[0]$_SDFF_PP0_/QN to u_lru.g_set[23].bits[0]$_SDFF_PP0_/SI
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   ir drop/VSS | 0.55057 % (at most 1), 3.85 mV at u_tag2.u_macro (67.68, 88.992)
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 100 % (at least 70), 20 of 20 caught
   coverage lines | 99.617 % (at least 90), 520 of 522 covered
   coverage branches | 98.718 % (at least 90), 231 of 234 covered
   clocks port_skew/func/SS/gpu_clk | 0.047018 ns (at most 0.0588)
   routing opens | 0 of 27302 signal nets open
   drc deck | ran 258 rules ... drc_violations 0
   lvs: 7 of 7 items passed
   power total | 33.72 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - Cells at synthesis (sign-off count)
     - 22,675
     - 21,495
   * - Hold buffers, filled
     - 5,831
     - 2,265
   * - Routed utilization (own check)
     - 66.5%
     - 54.4%
   * - Global-route overflow
     - 2 tracks
     - 0
   * - Setup, SS (sign-off)
     - +19.1 ps
     - +25.4 ps
   * - Hold, FF (sign-off)
     - +11.1 ps
     - +13.9 ps
   * - Static drop, VDD (sign-off)
     - 0.63%
     - 0.63%
   * - Mutants caught
     - 24 of 30
     - 28 of 30
   * - Clock trunk nets off their layers (own DFM check)
     - 2
     - 0
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Notes
-----

The two surviving mutants are a reset value that the first use always
overwrites (target 55's pushed flag) and a priority between a fill event and a
park of the same entry, which never meet in one cycle (assertions
``a_taken_by_miss`` and ``a_event_parked`` hold in every bench run).

The deeper advance clocks the 60 early output registers 47 ps before the
mean arrival at SS (``u_mshr.miss_tag[3]`` at 151 ps against a mean of 198 ps,
from the sign-off tool's port skew item), where the failing run had them 57 ps
after it. Their outputs then need more hold delay, in the partition against
its own output hold budget and at the top, so the partition holds more hold
buffers than r09's 1,839 (64 targets, before the sweep change, with the
shallower advance).

The timing views are still written from the layout tool's own extraction,
which gives the partition's outputs 1 to 8 ps more delay at SS than the
sign-off tool's extraction of the same layout. The own check of the views
against flat timing lists the difference (pending row ``partition_model``).
