r08: the top's supply over the middle of the partitions
======================================================

The top of r07 was laid out again with a new grid over the partitions, on
the same partition views (r06), and taken through sign-off's ``ir``,
``grid`` and ``routing`` checks (``build/signoff/icache.ir1``) and, in runs of
their own, its ``drc`` and ``slack`` checks (``icache.drc1`` and
``icache.slack1``). The other checks of r07 were not run again.

Diagnosis
---------

Run r07 failed the top's share of the static drop:

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.9601 % (at most 1.5), 27.7 mV at u_bank1 (313.47, 92.304)
         fail drop/VSS: 3.931 % (at most 1.5), 27.5 mV at u_bank0 (175.23, 92.368)

The flow's own estimate read 0.52% and 0.88% on the placed top, for two
reasons. It gave each partition the 24.7 mW of its typical-corner Liberty
view, where the partition's own sign-off run gives 33.8 mW. Its solver, the
router's own, spreads a partition's current over every node of its pins, while
sign-off's solver draws the whole current of a pin shape at the middle of the
shape. With the full 33.8 mW the router's solver still read only 0.64% on
r07. The estimate now runs in sign-off's solver from the stage's DEF with each
partition's signed-off power, and reads 27.70 mV and 27.50 mV on r07, within
0.02 mV of sign-off.

``scripts/ir_layers.py`` splits the drop along the path of the current into
the worst pin from sign-off's current and voltage files (mV):

::

   VDD, drop in mV along the path of the current into the worst tap of each instance
   instance     solver     path    tap   arrays     M6     V6     M7     V7     M8
   u_bank0       25.14    24.98   0.03     0.13   6.45   1.85  13.24   2.52   0.92
   u_bank1       27.72    27.41   0.20     0.11  22.73   0.50   3.77   0.42   0.00
   VSS, drop in mV along the path of the current into the worst tap of each instance
   instance     solver     path    tap   arrays     M6     V6     M7     V7     M8
   u_bank0       27.52    27.39   0.08     0.05  11.42   2.56   9.82   0.67   2.92
   u_bank3       27.32    27.19   0.06     0.07  24.38   0.41   1.84   0.13   0.43

The drop built up within a few micrometres of the middle of the pins. A pin
is a minimum-width M6 wire that carries 1.34 mA to its middle, and the top met
it only from its M7 groups every 2.56 um, whose nets alternate, so that the
nearest vias of a pin's own net stood 1.0 and 1.5 um to either side of the
middle of ``u_bank1``. The current
then ran along minimum-width M7 wires for up to 5.4 um to the nearest M8 strap
of its net. M6 and M7 together took 20 to 26.5 mV, the vias 1 to 3 mV, M8 at
most 2.9 mV and the M8 to M9 arrays 0.1 mV. M9 took nothing, since sign-off
holds its pins at the supply.

Fix
---

Over the middle 2.56 um of each partition every free M7 track now carries a
minimum-width wire, VDD and VSS in turn, with a via to every pin and every M8
strap of its net (27 wires a partition). The reserved tracks stay empty. M8
became a mesh of 0.472 um straps, VDD and VSS in turn 0.04 um apart, placed
so that a VDD and a VSS strap meet over the middle of each group of the
partition's pins. M9 carries pairs of 1.6 um straps 1.0 um apart every
17.28 um, one pair centred on each partition. The estimate of the placed top
judged the design before routing.

Results
-------

Sign-off of the top with the new grid:

::

   PASS  grid         7 of 7 items passed, 998 s
   FAIL  ir           2 of 3 items passed, 3243 s
         fail pending/*: nothing fails under the pending row icache:ir: remove the row
   PASS  routing      6 of 6 items passed, 3805 s
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  slack        42 of 42 items passed, 1853 s
   figures: period_ns=1.176 setup_slack_ns=0.086317 hold_slack_ns=0.012987

   Worstcase IR drop: 3.84e-03 V   Percentage drop  : 0.55 %   (VDD.log)
   Worstcase IR drop: 3.99e-03 V   Percentage drop  : 0.57 %   (VSS.log)

The ``ir`` check failed only on its pending row, which this run removes. The
split of the new drop (mV):

::

   instance     solver     path    tap   arrays     M6     V6     M7     V7     M8
   VDD u_bank0    3.84     1.60   2.11     0.14   0.00   0.47   0.23   0.59   0.31
   VSS u_bank0    3.99     3.58   0.29     0.12   2.15   0.62   0.00   0.45   0.36

The four partitions read alike. More than half of the VDD drop is now the
"tap", the piece of the pin between its middle and the nearest node of the
solver's grid, which lies 0.21 um away. The top cannot shorten it: the
solver lumps the vias near the middle into nodes 0.512 um apart, and only
shorter pin shapes in the partition would move the point where the current
is drawn.

The project's own checks on the same layout:

::

   pass ir_stack VDD/u_bank0: 1.08% (at most 2.5%): 3.12 mV at the top and 4.40 mV inside, of 699 mV
   pass ir_stack VSS/u_bank0: 1.12% (at most 2.5%): 3.99 mV at the top and 3.85 mV inside, of 700 mV
   pass dfm_icache reserved_tracks: 0 violations
   pass dfm_icache die/reserved_tracks: 0 violations (icache and 4 placements of icache_bank)
   pass dfm_icache clock_trunk: 0 violations

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - Source
   * - Static drop of the top, VDD
     - 27.72 mV (3.96%), ``u_bank1``
     - 3.84 mV (0.55%), every partition
     - sign-off ``ir``
   * - Static drop of the top, VSS
     - 27.52 mV (3.93%), ``u_bank0``
     - 3.99 mV (0.57%), every partition
     - sign-off ``ir``
   * - Flow's estimate, VDD and VSS
     - 0.52%, 0.88% (placed top)
     - 0.55%, 0.57% (routed top)
     - ``make icache-drop``
   * - Stacked drop, VDD and VSS
     - up to 4.52%, up to 4.48%
     - 1.08%, 1.12%
     - own check ``ir_stack``
   * - Grid and routing checks
     - pass, pass
     - pass, pass
     - sign-off
   * - DRC violations, stock markers not judged
     - 0, 120,126 in 15 rules
     - 0, 142,095 in 17 rules
     - sign-off ``drc``
   * - Router violations, signal wire on M7, signal wire in all
     - 0, 25,695 um, 1,212,414 um
     - 0, 26,145 um, 1,212,163 um
     - sign-off ``routing``
   * - Cells of the top besides fill and taps, buffers among them
     - 48,988, 23,062
     - 49,682, 24,700
     - ``8_fill.def``
   * - Setup WNS at SS, hold at FF, in the layout tool
     - +65.7 ps, +14.3 ps
     - +74.5 ps, +13.4 ps
     - ``8_fill``
   * - Setup slack at SS, hold slack at FF, func
     - +35.8 ps, +13.5 ps
     - +86.3 ps, +13.0 ps
     - sign-off ``slack``

Open
----

The two new rules among the stock markers are M8.S.6 and M8.S.8 (355
markers each): the deck asks 0.12 um beside an M8 edge of 0.12 to 0.5 um and
1.0 um beside an edge of 1 um or more, where the technology LEF allows
0.04 um between straps under 0.5 um wide. Sign-off does not judge these
rules, since stock blocks break them too. Straps of 1.56 um with gaps of
1.0 um, meeting the same way over the middle of each group of pins (offset
1.186 um, pitch 5.12 um), would keep 1.0 um everywhere at the cost of longer
M7 runs to the straps. The flow's estimate of that grid on the placed top
reads 5.11 mV (0.73%) on VDD and 5.45 mV (0.78%) on VSS. It was neither
routed nor taken through sign-off.

Hold moved by 0.5 ps. Setup gained 50 ps, most likely from the new layout
of the whole top (placement, tree and routing were run again, on 4 threads
where r07 used 6) rather than from the grid, which only takes M7 tracks from
the signals over the partitions' middles. No layout of the old grid on 4
threads was made to separate the two.

The routed top was not taken through the other checks of sign-off. The
``drc`` deck ran on 289 of the die's 1,444 windows, drawn at random.
