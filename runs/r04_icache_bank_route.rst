r04: the partition routed and signed off
========================================

The partition of r02 (16 line entries) was taken through the clock tree, hold
repair at the slow and fast corners, global and detailed routing on M1 to M6,
fill, GDS and its hand-off views, and then through a whole run of the sign-off
tool (``build/signoff/icache_bank``, recorded in ``runs/signoff.csv``).

.. list-table:: Stages (setup at SS, hold at FF, in the layout tool)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area with macros (um2)
     - Notes
   * - placement
     - +1.2
     - 0
     - +21.5 (SS)
     - 7,290
     - ideal clocks
   * - clock tree
     - 0.0
     - 0
     - +10.0
     - 7,785
     - 441 tree buffers, 4,849 hold buffers
   * - global route
     - -4.2
     - -4.2
     - +9.8
     - 7,865
     - overflow 2 tracks
   * - detailed route, extracted
     - +7.0
     - 0
     - +10.1
     - 7,912
     - 0 router markers
   * - fill, extracted
     - +7.0
     - 0
     - +10.1
     - 7,912
     -

The sign-off tool reads setup about 20 ps better than the layout tool's own
extraction. Its figures:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   setup_slack_func_SS_ns 0.029537   hold_slack_func_FF_ns 0.00954
   clock_latency_ns 0.205   clock_skew_ns 0.064   port_skew_ns 0.042
   utilisation_pct 68.7   drc_violations 0   router_violations 0

The function checks (bench, coverage, gate simulation, power, drop and
mutants) could not run in this pass: the partition's configuration lacked the
model of the walk-cache macro, which the top's RTL around the partition needs
in the bench. The entry was added and those checks were run again on their
own (see the README's table).

The tree keeps its trunk on M5 and M6 with double spacing. The macro clock
pins are hung on buffers fed above the nearest ungated leaf, because a macro
hung straight on a leaf slowed that leaf's registers by up to 80 ps. 61 output
registers are fed after the tree's third buffer, 20 to 50 ps ahead of the mean,
because the 5% derates cost the ``slot_*``, ``miss_*`` and ``inv_*`` outputs
about 25 ps of their 1,020 ps budget. About 4,200 of the roughly 6,000 hold
buffers sit on scan hops into flops on a later clock-gate branch.

.. image:: images/r04_icache_bank_route.png

Not settled here: the global-route gate allows 2 tracks of overflow, one on
each of two edges at the west corner of the tag macros, which detailed routing
cleared.
