Layout runs
===========

Each row is one run of the flow on the RTL of the commit named, at the slow
corner (SS, 0.63 V, 100 C) with the 35 ps setup uncertainty and 5% derates
(10% on the macros). Slacks before the clock tree use ideal clocks. Macro
timing rests on a typical-only view, so every slack is an estimate. Area is
the standard-cell area reported by the layout tool, without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 10 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - ``icache_bank``
     - placement
     - -44.8
     - -4,322
     - +18.5
     - not run
     - not run
     - about 7,300
   * - r02
     - ``icache_bank``
     - placement
     - +1.2
     - 0
     - +18.5
     - not run
     - not run
     - 7,290
   * - r03
     - ``icache``
     - placement, first global route
     - +73.6 (placed), -211 (global route)
     - 0 (placed), -2,500 (global route)
     - +18.6
     - 3
     - not run
     - 52,955

   * - r04
     - ``icache_bank``
     - routed, filled, signed off
     - +29.5 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 2 (global route)
     - 0
     - 4,793

   * - r05
     - ``icache``
     - routed, filled, signed off
     - +101.4 (sign-off, SS)
     - 0
     - +12.7 (sign-off, FF)
     - 3 (global route)
     - 0
     - 6,354
   * - r06
     - ``icache_bank``, 17 line entries
     - routed, filled, signed off but for mutants
     - +19.1 (sign-off, SS)
     - 0
     - +11.1 (sign-off, FF)
     - 2 (global route)
     - 0
     - 4,974
   * - r07
     - ``icache``, on the 17-entry partitions
     - routed, filled, signed off
     - +35.8 (sign-off, SS)
     - 0
     - +13.5 (sign-off, FF)
     - 0 (global route)
     - 0
     - 6,426
   * - r08
     - ``icache``, grid over the partitions' middles
     - routed, filled; sign-off's drop, grid, routing, DRC and slack
     - +86.3 (sign-off, SS)
     - 0
     - +13.0 (sign-off, FF)
     - 0 (global route)
     - 0
     - not measured (49,682 cells)
   * - r09
     - ``icache_bank``, 64 targets, chains stitched by clock branch
     - routed, filled, not signed off
     - +10.4 (layout tool, SS)
     - 0
     - +13.6 (layout tool, FF)
     - 4 (global route, over the limit of 2)
     - 0
     - 4,547 (layout tool)

   * - r10
     - ``icache_bank``, 64 targets, run of record
     - routed, filled, SIGNOFF PASS
     - +25.4 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0 (global route)
     - 0
     - 4,544
   * - r11
     - ``icache``, on the partition of r10
     - routed, filled; sign-off stopped on a clock slew
     - passed (sign-off, SS)
     - 0
     - +14.0 (layout tool, FF)
     - 1 (global route)
     - 0
     - not measured
   * - r12
     - ``icache``, early response clock beside its leaf, run of record
     - routed, filled, SIGNOFF PASS
     - +86.1 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 3 (global route)
     - 0
     - 5,825
   * - r13
     - ``icache_bank``, under the release bars
     - routed, filled, SIGNOFF PASS with ``--release``
     - +25.4 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0 (global route)
     - 0
     - 4,544
   * - r14
     - both levels from a clean checkout, trunk wires repaired, run of record and release run
     - routed, filled, SIGNOFF PASS with ``--release`` at both levels
     - +25.4 partition, +88.6 top (sign-off, SS)
     - 0
     - +13.9 partition, +13.7 top (sign-off, FF)
     - 0 partition, 3 top (global route)
     - 0
     - 4,544 partition, 5,825 top
   * - r15
     - ``icache_bank`` timing views from the sign-off tool's extraction, a trial on r14
     - views only; the top not laid out on them
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
   * - r16
     - views from the kit's extraction, the top laid out again on them, record renewed
     - routed, filled; partition SIGNOFF PASS, top's moved checks with ``--record``
     - +25.4 partition, +72.7 top (sign-off, SS)
     - 0
     - +13.9 partition, +22.1 top (sign-off, FF)
     - 0 partition, 0 top (global route)
     - 0
     - 4,544 partition, 6,336 top
   * - r17
     - both levels from a clean checkout, run of record and release run of 1.0.1
     - routed, filled, SIGNOFF PASS with ``--release`` at both levels
     - as r16
     - 0
     - as r16
     - as r16
     - 0
     - as r16
   * - r18
     - ``icache_inv_irq``, the interrupt change on the routed top of r17, first sign-off
     - routed, filled; sign-off stopped on new flop names at power and drop
     - +54.6 (flow, SS)
     - 0
     - +22.9 (flow, FF)
     - none (148 nets rerouted)
     - 0
     - design area 56,157 in the flow's report with the partitions (56,154 in r17)
   * - r19
     - ``icache_inv_irq``, whole sign-off of the change
     - routed, filled, signed off but for the levels check
     - +72.7 (sign-off, SS)
     - 0
     - +22.1 (sign-off, FF)
     - none
     - 0
     - 6,339 (sign-off's cell area of the top, without partitions)
   * - r20
     - ``icache_inv_irq``, first release run of release 1.1
     - routed, filled, signed off but for the power record; the 1.0.1 top stopped for memory
     - +72.7 (sign-off, SS)
     - 0
     - +22.1 (sign-off, FF)
     - none
     - 0
     - 6,339 (as r19)
   * - r21
     - both levels and ``icache_inv_irq``, release run of release 1.1
     - routed, filled, signed off (all three configurations)
     - +72.7 (sign-off, SS)
     - 0
     - +22.1 (sign-off, FF)
     - none
     - 0
     - 6,339 (as r19)
   * - r22
     - both levels and ``icache_inv_irq``, r21 repeated on a replaced machine
     - routed, filled, signed off (all three configurations); same DEF files as r21
     - +72.7 (sign-off, SS)
     - 0
     - +22.1 (sign-off, FF)
     - none
     - 0
     - 6,339 (as r19)
   * - r23
     - both levels, laid out again on the mended RTL
     - routed, filled; partition SIGNOFF FAIL on gate-level simulation and port skew, top stopped
     - +12.8 (partition sign-off, SS)
     - 0
     - +10.4 (partition sign-off, FF)
     - none
     - 0
     - 4,961.6 (sign-off's cell area of the partition)
   * - r24
     - both levels, with the fixes of r23
     - routed, filled; partition SIGNOFF PASS, top stopped after DRC for a better test
     - +18.5 (partition sign-off, SS); +37.5 (top, flow)
     - 0
     - +7.5 (partition sign-off, FF); +22.5 (top, flow)
     - none
     - 0
     - 4,946.5 (sign-off's cell area of the partition)
   * - r25
     - both levels, the layouts of r24 with the unlock case in the bench
     - routed, filled; SIGNOFF PASS at both levels; own checks of skew, trunk layers and both views miss
     - +18.5 (partition sign-off, SS); +46.7 (top sign-off, SS)
     - 0
     - +7.5 (partition sign-off, FF); +21.9 (top sign-off, FF)
     - none
     - 0
     - 4,946.5 (sign-off's cell area of the partition)
   * - r26
     - both levels, the partition's SRAM clock buffers fed a level higher (commits not landed)
     - routed, filled; partition SIGNOFF PASS; top stopped: the trunk repair moved its branch buffers to the root
     - +17.2 (partition sign-off, SS)
     - 0
     - +13.3 (partition sign-off, FF); +7.7 (top, kit's extraction)
     - none
     - 0
     - 4,920.6 (sign-off's cell area of the partition)
   * - r27
     - both levels, with the trunk repair bounded to 4 um (commits not landed)
     - routed, filled; SIGNOFF PASS at both levels; own checks of trunk layers and the top's views miss
     - +17.2 (partition sign-off, SS); +36.5 (top sign-off, SS)
     - 0
     - +13.3 (partition sign-off, FF); +16.0 (top sign-off, FF)
     - none
     - 0
     - 4,920.6 (sign-off's cell area of the partition)
   * - r28
     - both levels, with the SRAM clock feed, the tree root under the clock port and the trunk repair
     - routed, filled; SIGNOFF PASS at both levels; own checks of both views miss
     - +17.2 (partition sign-off, SS); +65.6 (top sign-off, SS)
     - 0
     - +13.3 (partition sign-off, FF); +19.0 (top sign-off, FF)
     - none
     - 0
     - 4,920.6 (sign-off's cell area of the partition)
   * - r29
     - both levels, the RTL with the crowded-invalidation mend
     - routed, filled; SIGNOFF PASS at both levels; own checks of the skew over both levels (116.4 ps at SS) and both views miss
     - +14.5 (partition sign-off, SS); +11.1 (top sign-off, SS)
     - 0
     - +12.3 (partition sign-off, FF); +22.3 (top sign-off, FF)
     - none
     - 0
     - 4,883.9 (sign-off's cell area of the partition)
   * - r30
     - both levels, the layouts of r29 with the new bench cases and the planted displacement fault
     - partition SIGNOFF PASS (29 checks); stopped during the top's sign-off
     - +14.5 (partition sign-off, SS)
     - 0
     - +12.3 (partition sign-off, FF)
     - none
     - 0
     - 4,883.9 (sign-off's cell area of the partition)
   * - r31
     - top, three delay buffers ahead of each partition clock pin, on r29's partition
     - routed, filled; skew 90.3 ps at SS; own flat timing misses setup by 3.7 ps; stopped during the top's sign-off
     - +19.2 (top, flow)
     - 0
     - +20.1 (top, flow, FF)
     - none
     - 0
     - 4,883.9 (sign-off's cell area of the partition)
   * - r32
     - top, two delay buffers ahead of each partition clock pin, on r29's partition
     - routed, filled; partition SIGNOFF PASS; top SIGNOFF FAIL on one item (no buffer behind gpu_rst_n); own checks of both views miss
     - +14.5 (partition sign-off, SS); +16.2 (top sign-off, SS)
     - 0
     - +12.3 (partition sign-off, FF); +21.8 (top sign-off, FF)
     - none
     - 0
     - 4,883.9 (sign-off's cell area of the partition)

The records below give the cause and the fix of each run that decided
something.

.. toctree::

   r01_icache_bank_place
   r02_icache_bank_place
   r03_icache_place
   r04_icache_bank_route
   r05_icache_route
   r06_icache_bank_route
   r07_icache_route
   r08_icache_grid
   r09_icache_bank_hold
   r10_icache_bank_signoff
   r11_icache_route
   r12_icache_signoff
   r13_icache_bank_release
   r14_release
   r15_partition_views
   r16_views_record
   r17_release
   r18_eco_names
   r19_eco_signoff
   r20_release_memory
   r21_release
   r22_release_repeat
   r23_relayout_first
   r24_relayout_signoff
   r25_relayout_record
   r26_r27_clock_trials
   r28_clock_trunk_record
   r29_r32_crowded_invalidation
