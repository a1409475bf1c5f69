Implementation flow
===================

The block is built in two levels. The partition ``icache_bank`` is synthesized and laid out alone and placed
four times at the top. The top ``icache`` is synthesized with ``icache_bank`` as a black box (instances
``u_bank0`` to ``u_bank3``). Each level goes through the same stages, driven by its own settings, and every
stage saves a database and a DEF in ``build/LEVEL/``. The tools that run each step are listed in
``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stage
     - Script
     - Result
   * - Synthesis
     - ``tools/synth.tcl``
     - ``synth/LEVEL.v`` at the slow corner, with reports and the inner stages for the equivalence check
   * - Floorplan
     - ``flow/common/floorplan.tcl``
     - outline, tracks, macros, pins, rows and taps, routing blockages on the reserved tracks (``1_floorplan``)
   * - Power grid
     - ``flow/common/pdn.tcl``
     - rails, straps, macro connections and the supply pins (``2_pdn``)
   * - Scan swap
     - ``flow/common/scan_swap.tcl``
     - every flop replaced by its scan twin, scan enable connected (``3_scan``)
   * - Placement
     - ``flow/common/place.tcl``
     - timing-driven global placement, chain stitching, port buffers, repair, detailed placement (``4_place``,
       with ``4_place.v``)
   * - Clock tree
     - ``flow/common/cts.tcl``
     - the register tree, macro clock buffers, trunk rule, early output registers, trunk buffers beside
       their drivers, setup and hold repair (``5_cts``)
   * - Global route
     - ``flow/common/groute.tcl``
     - global route, repair on its parasitics, overflow and slack gate (``6_groute``)
   * - Detailed route
     - ``flow/common/route.tcl``
     - detailed route, a repair round on extracted wires, and the repair of trunk wires off their layers
       (``7_route``, with ``7_route.spef``)
   * - Fill
     - ``flow/common/fill.tcl``
     - fill cells, then extraction and the final timing at both corners (``8_fill``, with ``8_fill.v`` and
       ``8_fill.spef``)
   * - Extraction with the kit's rules
     - ``flow/common/extract.tcl``, ``flow/common/rc_timing.tcl``
     - the routed DEF extracted as sign-off extracts it (``8_fill.rcx.spef``), and the final timing on it
       (``reports/8_fill.rcx.corners.rpt``)

A stage script reads ``flow/LEVEL/settings.tcl`` and the level's own parts (``macros.tcl``, ``pins.tcl``,
``grid.tcl``). The procedures shared by both levels are in ``flow/common/`` (``dfm.tcl`` for the yield
rules, ``power.tcl``, ``scan.tcl``, ``report.tcl``).

Each stage is keyed on the content of its inputs: the stage before, the scripts and settings it reads, the
constraints, and the tool versions. A stage is redone when that hash changes, and a stage that produces the
same database leaves the later stages alone. Every tool call uses ``THREADS`` threads, 6 unless the make
call sets another number (runs r08 and r09 used 4). The number is part of each stage's key.

.. list-table:: Make targets (``LEVEL`` is ``icache_bank`` or ``icache``)
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Action
   * - ``LEVEL-synth``, ``-floorplan``, ``-pdn``, ``-scan``, ``-place``
     - runs the flow up to that stage
   * - ``LEVEL-check``
     - holds the placed DEF and the settings to the floorplan and scan targets (``scripts/check_layout.tcl``)
   * - ``LEVEL-equiv``
     - proves the placed netlist equal to the RTL in functional mode
   * - ``LEVEL-images``
     - pictures of the placed level (``images/4_place.png``, ``4_place_grid.png``)
   * - ``ci-flow``
     - the partition through placement, its check and its equivalence
   * - ``LEVEL-cts``, ``-groute``, ``-route``, ``-fill``
     - runs the back end up to that stage (``flow/common/backend.mk``)
   * - ``LEVEL-gds``, ``-views``, ``-ir``, ``-route-images``
     - the GDS, the abstract and the three timing views, the static drop estimate, and pictures of the
       routed level (``images/8_fill.png``, ``8_fill_upper.png``)
   * - ``LEVEL-hold-classes``
     - hold buffers by the pins they delay and scan hops by their clock branches, at the fast corner, for
       the tree and the filled level (``reports/5_cts.hold_classes.rpt``, ``8_fill.hold_classes.rpt``)
   * - ``LEVEL-backend``
     - all of the above

A stage fails on an unconstrained endpoint or any other fault that ``check_setup`` lists, on a constraint
that names nothing, on an illegal placement or macro, and on a supply shape that is not connected.

Synthesis
---------

Both levels are synthesized at the slow corner (SS, 0.63 V, 100 C) from the kit's LVT, RVT and SLVT
libraries, with the macros' Liberty read last. Flops are held to LVT, which is fast enough for the
1,176 ps clock and leaks far less than SLVT. Every LVT flop has a scan twin of the same threshold, and
the tree stage builds the clock tree of LVT buffers for the same reason (``clock_tree_buffers``). The
tiny ``xp`` cells are barred, as the kit does, and so are DFFHQx4 (no scan twin), the falling-edge flops
and the latches. The flop with a clear is left for the release stages of the two reset synchronizers at
the top, which stay out of the chains.

.. list-table:: Synthesis of each level, run r14
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Plan
     - Ceiling
     - Estimated slack
   * - ``icache_bank``
     - 21,495
     - 6,669
     - 23,000
     - 46,000
     - -5 ps (output ``slot_busy``)
   * - ``icache``
     - 22,743
     - 6,449
     - 18,000
     - 36,000
     - +6 ps (``u_bank1/slot_busy`` into the crossbar)

The cells are the standard cells of the synthesized netlist as the sign-off tool counts and records them
(``synth_cells``). The synthesis report also counts the macros, and at the top the four partitions, so it
reads six more at each level. The estimated slack is synthesis's own estimate of the layout, before any
repair. The first synthesis, at 16 line entries and before the port-stage response registers, is recorded
with runs r01 and r03.

Constraints
-----------

Each level has one SDC for each mode (``func.sdc``, ``shift.sdc``) and a second file for the scan ports
(``scan.sdc``), read after the mode's file. Times are in ps and loads in fF. The clocks keep their names in
both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty, setup and hold
   * - ``gpu_clk``
     - 1,176 ps
     - 10,000 ps
     - 35 ps, 8 ps
   * - ``fab_clk``
     - 2,500 ps
     - 10,000 ps
     - 75 ps, 8 ps

Cells and nets carry a 5% derate early and late. The macros have a typical view only, so they carry 10%,
and every figure that rests on their timing is an estimate. Inputs are driven by BUFx4_ASAP7_75t_R and
outputs load 4 fF. Every port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``). In scan shift the enable is held high by case analysis and every port has 40% of
the period on each side. The scan ports have 40% of the period in both modes.

The top's crossings are the register handshake between ``fab_clk`` and ``gpu_clk`` and the two resets. Each
is bounded by ``set_max_delay -ignore_clock_latency`` to one period and has no hold check, with its reason
beside it in the SDC. There is no false path between the clocks as a whole.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from where each port's other end lies in the strip. A repeated M6 wire is
taken to cost 1.36 ps/um at the slow corner (610 ps over 450 um), and a register's clock-to-output 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 32

   * - Ports
     - Other end
     - Budget
     - Arithmetic
   * - ``req_*``, ``bank_rst``, ``slot_replay_credit``
     - a register at the centre, up to 300 um away
     - input 470 ps
     - 60 + 300 x 1.36 = 468, leaving 671 ps to the S0 registers
   * - ``miss_ready``, ``xlat_*``, ``fill_*``, ``inv_start``, ``inv_asid``, ``inv_window``
     - a register at the east end, up to 450 um away
     - input 680 ps
     - 60 + 450 x 1.36 = 672, leaving 461 ps inside the bank
   * - ``rsp_n_*``, ``rsp_s_*``
     - the port register of the farthest core at the top, across 450 um and the 4:1 AND-OR response mux
     - output 700 ps
     - 450 x 1.36 + 40 = 652, and 48 ps for the port register's setup, leaving 441 ps for the output
       register, its port buffer and the wire to the pin
   * - ``slot_*`` outputs, ``miss_*`` outputs, ``inv_sweep_busy``, ``inv_stale_busy``
     - logic at the centre or the east end
     - output 1,020 ps
     - 1,176 - 35 - 120, where 120 ps covers the output register, its port buffer and 45 um of wire

Every output of the partition leaves a register. The signoff configuration of the partition states these
budgets as its ``[[timing.port]]`` entries (input or output, in ns, with the driver and load above).

Partition floorplan
-------------------

Size
~~~~

The partition was sized from its synthesis at 17 line entries with 68 targets (run r06) for a utilization
of 52%, counted as the area of the standard cells (after the scan swap, with one padding site on each side
of every cell with five or more signal pins) over the core less the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Cells after the scan swap (6,920 SDFHx1 in place of DFFHQNx1)
     - 4,197 um2
   * - Padding (14,720 cells)
     - 429 um2
   * - Macros (2 x 16.72 x 84 and 4 x 6.08 x 11.2)
     - 3,081 um2
   * - Core at 52%: 3,081 + (4,197 + 429) / 0.52
     - 11,977 um2

The height is set by the data macros (84 um) and the tag row above them: 350 rows of 0.27 um plus one row
of margin at the top and at the bottom gives 95.04 um, a multiple of 0.32 um. The core width is then
11,977 / 94.5 = 126.7 um, and the die width the next multiple of 0.256 um above it with the margins,
127.232 um. The die is widened to 129.28 um (505 x 0.256 um), so that the partition origins at the top
step by 20 x 6.912 um and leave channels of 8.96 um. The core holds 2,386 sites of 0.054 um from
x = 0.216 um and 350 rows from y = 0.27 um, so the utilization came to 50.9% on that netlist. On the
64-target netlist the placed partition comes to 50.7% (own check, run r14). The die is wider than the
plan's first cut of about 95 x 94 um, whose cell area was an estimate. At 16 line entries the same rule
gave 122.368 um.

Macros
~~~~~~

The fakeram macros have all their pins on the left edge of their own frame, on M4. The two data macros
stand against the west and east core edges, flush with the south edge. The west one is mirrored (MY) and
the east one is R0, so both face their pins inward. The four tag macros sit at the centre of the north
edge, flush with it, in two pairs (MY then R0) whose pins face a 4 um channel of their own. Rows end 3 um
from a macro on either side and 1 um above and below it. The channels and every row piece shorter than
6 um are left without rows. Each macro's y is a multiple of 0.048 um, so its pins lie on M4 tracks.

.. list-table:: Macro places (lower left corner, um)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - ``u_data0`` (ways 0 and 1)
     - 0.216, 0.288
     - MY
   * - ``u_data1`` (ways 2 and 3)
     - 112.34, 0.288
     - R0
   * - ``u_tag0`` to ``u_tag3``
     - 48.48, 58.56, 64.64, 74.72 at y 83.568
     - MY, R0, MY, R0

Pins
~~~~

North and south pins are on M5, west pins on M4. The clock pin is at the middle of the north edge, where
the top's trunk ends.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - North, centre
     - ``gpu_clk``, ``bank_rst``, ``req_*``
     - 59
   * - North, west part
     - ``rsp_n_*``
     - 136
   * - North, east part (toward the allocator and the east end)
     - ``slot_*``, ``miss_*``, ``xlat_*``, ``inv_*``
     - 89
   * - South
     - ``rsp_s_*`` to the west, ``fill_*`` to the east
     - 272
   * - West, above the west data macro
     - ``scan_*``
     - 5

Tracks and origins
------------------

M6 tracks lie at y = 0.016 + 0.064k and M7 tracks at x = 0.016 + 0.064k in the frame of each level. The
reserved tracks are chosen by their index in the die: every fifth M6 track (k divisible by 5) and, at the
top, every fourth M7 track. A partition whose origin sits on a multiple of 0.32 um in y (five M6 pitches)
and 0.256 um in x (four M7 pitches) keeps the same tracks reserved in both levels. Its rows and sites also
line up with the top's when the origin is a multiple of 0.27 and 0.054 um, so partition origins sit on
multiples of 8.64 um in y and 6.912 um in x. The partition's width and height are multiples of 0.256 and
0.32 um for the same reason.

Each reserved M6 track of the partition carries a routing blockage of its own width across the die (297 of
1,485 tracks). Global routing does not derate M6 for these blockages, so the routing stages take a fifth
off its capacity (``reserved_track_adjustment``).

The clock trunk rule (``clock_trunk_layers``) binds the clock nets that reach no register clock pin, which
are the trunk from the root to the last buffer above the flops, to M5 and M6. The tree stage calls it
ahead of global routing.

Power grid
----------

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the rows, 0.018 um
   * - M5
     - the bulk: VDD and VSS straps of 0.12 um, 0.6 um apart, every 5.4 um
   * - M5 over the tag macros
     - straps of 0.12 um every 0.72 um, to the macros' M4 pin stripes
   * - M6
     - groups of four minimum-width wires (VDD, VSS, VDD, VSS) on the four free tracks after a reserved
       track, every 5.12 um; these are the partition's supply pins

A strap wider than the minimum (0.032 um) needs 0.072 um to a later wire on a reserved track, which no gap
between two reserved tracks leaves, so M6 carries groups of minimum-width wires only. The macros take their
supply from the M5 straps that cross their M4 pins. The M6 groups and their vias to M5 are drawn by
``add_strap_groups`` from the database, since pdngen builds no via between a minimum-width M6 wire and a
wider M5 strap. The grid ends at M6, the partition's top routing layer, and the top reaches it from M7.

The static IR drop limit of 2.5% per rail is shared as 1.0% in the partition (7.0 mV at 0.70 V) and 1.5% at
the top (10.5 mV), since the drops add. With the partition fed at its M6 pins, the drop is what the M5
straps, the vias and the rails add below them. The M6 groups put a feed within 2.6 um of every row,
and the M5 straps one within 2.7 um along it. The macros draw most of the power (6 mW for each data macro
and 1.2 mW for each tag macro), and the narrow tag macros need straps of their own: with the core straps
alone, each took its current through one or two straps and dropped 16.5 mV.

.. list-table:: Static drop of the placed partition (estimate: slow corner, sources at the M6 pins, Liberty powers, 22.4 mW in all)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.63 V
   * - VDD
     - 4.8 mV
     - 0.76%
   * - VSS
     - 4.4 mV
     - 0.69%

Scan
----

After the power grid every DFFHQNx1, x2 and x3 is replaced by SDFHx1, x2 and x3 of the same threshold,
keeping its name, place and connections, and its SE pin is tied to ``scan_en``. After the first global
placement the flops are stitched into the chains. Each chain takes the flops of one clock
(``scan_chain_clocks``). No chain ends on the first stage of a synchronizer. SDFH has QN only, so the data
inverts at every stage. A hop longer than 10 um gets a buffer beside the flop that drives it, so that the
chain wire never loads a functional net. The scan outputs, tied low in the RTL, are connected to the last
flop of each chain, and repair builds the buffer tree of ``scan_en``.

In the partition a chain takes the flops of one clock branch together, a branch being the flops behind
one clock gate or those on the ungated tree. A hop from one branch to another loses the common path of the
tree below the split, and the 5% derates on the rest cost it 10 to 20 ps of hold at the fast corner. The
scan hop is the shortest path in the level, so each such hop took a hold buffer. The branches are cut into
the chains from the north down by the centre of each branch, so only the branch at the cut is shared. Each
chain is a snake over the centres of its branches that starts and ends on the west side, near the scan
pins, and the flops of a branch are taken in nearest-neighbour order from where the last branch ended and
then untangled. The branches of the target pool and the MSHR lines are spread over up to 30 x 65 um, so
the chains are longer than a chain by place alone.

.. list-table:: Chains of the partition, run r10
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Hop buffers
   * - 0 (north)
     - ``gpu_clk``
     - 3,334
     - 204
   * - 1 (south)
     - ``gpu_clk``
     - 3,335
     - 72

The top's chains pass through the partitions and share one loop over the strip, north half from west to
east and south half back. They are dealt whole branches in the order of the branches' centres along the
loop, each branch to the chain with the fewest flops so far, and a branch larger than half a chain's share
(the ungated tree) is first cut into pieces along the loop. Dealt flop by flop, as before, 3,677 of the
top's hops crossed branches and carried 5,183 hold buffers (run r07). Dealt by whole branches, the ungated
tree's 1,700 flops fell to one chain, which then held 2,293 top flops against about 560 in the others.

Placement
---------

Placement runs with the functional constraints, the scan enable left free so that shift paths are timed
and repaired too. The padding is set again in every session, since the database does not keep it. Global
placement is timing-driven at a density of 0.62. The chains are stitched, every port gets a buffer, and
repair fixes slew, capacitance and fanout and then setup, before detailed placement.

The figures below are those of run r01, with the first response budget of
1,060 ps. They led to the response register at each port stage, after which
the partition's response outputs have 700 ps and the partition places with
+1.2 ps (run r02).

.. list-table:: Placed partition, run r01 (slow corner, ideal clocks, 5% derates, uncertainty)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -44.8 ps (target: no worse than -59 ps)
   * - Total negative slack
     - -4,322 ps
   * - Worst hold slack
     - +18.5 ps
   * - Slew, capacitance and fanout faults
     - 0
   * - Utilization (padded cells over core less macros)
     - 54.1%
   * - SLVT share of cells
     - 10.1%
   * - Global route, not part of the flow (M6 derated by a fifth)
     - overflow of 10 tracks on M6, worst setup slack -43.1 ps

Every failing endpoint is an output of the partition. Inside the partition every register-to-register path
meets the clock.

.. list-table:: Worst failing outputs, by register
   :header-rows: 1

   * - Output
     - Slack
     - Clock to QN
     - QN inverter
     - Port buffer
     - Wire
   * - ``rsp_n_data``
     - -44.8 ps
     - 62 ps
     - 12 ps
     - 25 ps
     - 27 ps
   * - ``rsp_n_valid``, ``rsp_s_id``, ``rsp_n_fault``, ``rsp_s_data``
     - -15 to -17 ps
     - 57 ps
     - 11 ps
     - 23 ps
     - 5 to 7 ps
   * - ``slot_busy``, ``slot_replay_port``
     - -5 ps
     - 57 to 66 ps
     - 13 ps
     - 28 to 34 ps
     - 19 to 22 ps

A response output needs at least 90 ps at the slow corner: the flop's clock to QN, the inverter that
restores the RTL's polarity behind the QN-only flop, and the port buffer. The pipeline leaves it 81 ps. The
inverter goes if the RTL keeps the complement in these output registers and drives the port with its
inverse, since synthesis then puts the inverter ahead of the flop, where there is slack. The rest needs
about 20 ps more of the response budget than the plan gives the partition.

Clock tree
----------

The tree of ``gpu_clk`` starts at the clock pin in the middle of the north edge. It is built of LVT buffers
(BUFx4, BUFx8 and BUFx12, with a BUFx12 at the root) in clusters of at most 24 sinks within 40 um, and its
skew is bounded to 30 ps. The clock gates are sinks of the tree like the registers, and the branches behind
them are balanced against the free ones. The tree of the first routed partition had 441 buffers in four or
five levels (run r04).

The top allows 600 ps of insertion and 100 ps of skew over both levels. The partition takes 300 ps of the
insertion and leaves the other half to the top, for its trunk across the strip and its own tree. Sign-off
reads a mean arrival of 198 ps at the registers at the slow corner, so the partition keeps about 100 ps of
its share in hand (run r14).

.. list-table:: Clock arrival at the registers of the routed partition (layout tool, derates included, run r14)
   :header-rows: 1

   * - Figure
     - Slow corner, late
     - Fast corner, early
   * - Mean arrival
     - 217.5 ps
     - 104.9 ps
   * - Earliest and latest register
     - 163.2 and 246.2 ps
     - 86.5 and 125.4 ps
   * - Port register farthest from the mean
     - -54.3 ps (``u_mshr.miss_tag[3]``)
     - +20.5 ps (``u_pipeline.s0_tag_write_mask[2]``)

The macros' clock pins are taken off before the tree is built, since the tree builder gives macros a tree
of their own that clocks them well ahead of the registers. Each macro then gets a BUFx12 near its pin, fed
from the net two levels above the output of the nearest leaf buffer that no clock gate precedes
(``clock_macro_feed_levels``; one level at the top), so the macro is clocked with the registers around it
despite its own buffer. Fed one level above, the tag macros were clocked 43 ps after the partition's mean,
and the skew over both levels was 109.0 ps at the slow corner (run r25). Their input paths had at least
260 ps of setup slack, and the earlier clock adds hold slack on their output paths. Hung on a leaf net
directly, a macro's pin and wire slowed that leaf and every register on it by up to 80 ps. The tag macros face a channel without rows, so their buffers are placed below the
macros. Legalized from the channel, both buffers of a pair went to the top row beyond the macros, where the
VSS rail dropped 7.4 mV (1.06%).

Port budgets count from the mean clock arrival. An output path is timed from its register's late arrival to
the early arrival of the reference register, so the 5% derates alone cost it about 25 ps. The 121 ps that
the ``slot_*``, ``miss_*`` and ``inv_*`` outputs leave inside the partition then do not hold the register,
its inverter and its port buffer (about 110 ps). The output registers that miss by less than 30 ps
therefore get a BUFx8 for each leaf, fed from the net after the second buffer of the tree, which clocks
them 47 ps ahead of the mean at the slow corner (run r14). Fed after the third buffer, they hung below a
BUFx4 70 um from its driver once the 64-target tree grew a fourth level, and were clocked 57 ps after the
mean (run r10). Sign-off holds a port register to within 5% of the period of the mean (58.8 ps). Their own
inputs lose as much, which setup repair takes up in the logic ahead of them. Fed from the net just above
the leaf, the new buffer slowed that net's driver by as much as it gained, and a fixed two levels above the
leaf took the shallow leaves 70 ps early.

The trunk is every clock net that reaches no register or macro clock pin. It is bound to M5 and M6 and
carries a non-default rule of double spacing (135 nets). M5 and M6 allow no width between the least (0.024
and 0.032 um) and five times it, so the router writes a rule of double width back at the least width and
drops its spacing too. A strap of the next allowed width would cover a reserved M6 track.

After the tree the constraints are read again with the tree marked as built, so that every port budget
counts from the tree's mean arrival. Setup is repaired, then hold at the slow and the fast corner together,
with both libraries and the macros' typical view in one session. The hold margin is 10 ps, since timing
across both levels reads hold inside a partition 4 to 6 ps worse than the partition alone. With chains
stitched by place alone, 4,652 of the partition's 5,831 hold buffers sat on scan hops between clock
branches (run r06), although the capture clock of such a hop is no later than the launch clock on the
median. The common path that they lose is what the buffers made up for (see Scan). With the chains stitched
by branch, the routed partition holds 1,839 hold buffers, of which 409 are on scan hops (run r09), and
2,265 with the earlier clock of the output registers (run r10).

Routing
-------

Signal nets are routed on M2 to M6, and on M1 only within the cells' pins. The reserved M6 tracks keep the
routing blockages of the floorplan, and global routing takes a fifth off the capacity of M6
(``reserved_track_adjustment``). The global route stage repairs setup and hold on the global routes, routes
the changed nets again and fails unless both of these hold:

- the congestion report shows no overflow;
- the worst setup slack on the global routes is no worse than -20 ps.

The groups of north pins beside the request pins stop short of the tag row. Reaching 3 um over its corners,
where the request pins' wires turn onto M6, they overflowed the global route by 5 tracks on the 64-target
netlist, and the gate stopped the flow there. After the detailed route, one round of
setup and hold repair on extracted wires runs at margins of 5 and 10 ps, with the touched nets routed again.
ASAP7 has no antenna rules, and ``check_antennas`` finds nothing.

Fill, extraction and GDS
------------------------

Every gap in the rows is filled with FILLER and FILLERxp5 cells of the three thresholds, and the taps stay.
The stage writes its database, DEF and netlist before it extracts, because extraction drops the router's
patches. The SPEF is read into both corners for the final timing.

The router's own extraction, which the stages and the routed repair use, reads more capacitance than the
sign-off extraction from the same rules file: 9.5% more at the partition and 6.5% more at the top of run
r14, and 10% to 22% more net by net (quartiles, partition). Its resistance agrees within 2%, vias included,
because the kit's RC script that every stage sources also sets the cut layers' resistance. No option of the
router's extraction brought the capacitance to the sign-off's figure. The timing views and the routed timing
report are therefore written from a second extraction of the routed DEF by OpenROAD with the kit's rules file
and the kit's cut resistances (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3, from the kit's RC
script), which gave the sign-off's parasitics of run r14 net by net. ``scripts/spef_compare.py`` compares two
extractions. The flow's own figures on the two extractions and the sign-off's are given in the run records
from r16 on.

The GDS is merged by KLayout from the filled DEF and the kit's cell layouts, with a run-time copy of the
kit's technology file that names every LEF by its full path. The kit has no layout for the fakeram macros,
so they stay empty cells, and sign-off takes them as black boxes at their LEF pins.

The static drop is estimated at the typical corner (0.70 V) with the tool's default activity, the
specification's macro powers and sources along every M6 supply pin, 2.7 um apart. The estimate fails above
1.0% on either rail. It was seen to fail with the limit set to 0.5%.

.. list-table:: Static drop estimate of the routed partition, run r04 (27.7 mW in all)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.70 V
   * - VDD
     - 5.2 mV (beside the clock buffer of ``u_tag2``)
     - 0.74%
   * - VSS
     - 4.8 mV (at ``u_data1``)
     - 0.68%

Sign-off solves the drop with the current of the workload test (33.7 mW) and reads 0.63% on VDD and 0.55%
on VSS at ``u_tag2``, against the partition's 1.0% (run r14).

Hand-off views
--------------

.. list-table:: Views in ``build/icache_bank/views/`` and beside the databases
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``icache_bank.lef``
     - the abstract: every layer in use obstructed over the frame, the signal pins, and the supply pins on
       the M6 groups
   * - ``icache_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing view of each corner
   * - ``func.sdc``, ``scan.sdc``
     - the copies of the constraints that the timing views are made from
   * - ``../8_fill.v``, ``../8_fill.rcx.spef``, ``../icache_bank.gds``
     - the final netlist, its parasitics with the kit's rules and the GDS

Each timing view is written in a session of its own with only that corner's libraries and the parasitics
of the extraction with the kit's rules. With several corners loaded, the fast view gets the slow
clock-to-output and hides hold misses at the top. The constraints are read without their
``set_driving_cell`` lines, because the driver of the clock port would be counted into every arc. The
abstract fails unless both supply nets have pins on M6, which was seen on a copy with the VDD pin renamed.

The view times each input from an ideal ramp and adds the whole step slew of the wire behind the pin (7.1 ps
at the clock pin, 0.9 to 2 ps at data inputs), which a net driven at the top does not gain. After the view is
written, the slew index of its early tables (early clock-to-output, the clock side of setup checks, the data
side of hold checks and the early clock tree path) is moved by that step, so that early arcs take the edge as
it reaches the loads and late arcs keep the whole step. Flat timing falls between the two. The script fails
if it moves no table.

Back-end results
----------------

.. list-table:: Partition by stage, run r14 (setup at the slow corner, hold at the fast corner)
   :header-rows: 1

   * - Stage
     - Worst setup
     - Total negative
     - Worst hold
     - Cell area with macros
     - Other
   * - Placement (ideal clocks)
     - +19.4 ps
     - 0
     - not timed
     - 7,328 um2 (60%)
     -
   * - Clock tree
     - +1.6 ps
     - 0
     - +10.2 ps
     - 7,596 um2 (62%)
     -
   * - Global route, before repair
     - -7.4 ps
     - -17.5 ps
     - -0.7 ps
     -
     -
   * - Global route
     - +13.7 ps
     - 0
     - +10.0 ps
     - 7,631 um2 (63%)
     - overflow of 0 tracks
   * - Detailed route (extracted)
     - +12.2 ps
     - 0
     - +10.3 ps
     - 7,663 um2 (63%)
     - no router violation
   * - Fill (extracted)
     - +12.2 ps
     - 0
     - +10.3 ps
     - 7,663 um2 (63%)
     - 2,265 hold buffers

The GDS takes 8 s and each timing view about 14 s. In run r14 the flows of both levels took 9 minutes and
the partition's whole sign-off run 17 minutes.

.. list-table:: Sign-off of the routed partition, run r14
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func (SS, TT, FF)
     - +25.4, +62.5, +75.0 ps
   * - Hold slack, func (SS, TT, FF)
     - +36.6, +21.6, +13.9 ps
   * - Mean clock arrival (SS, TT, FF)
     - 198, 144, 114 ps
   * - Clock skew, port register from the mean, clock slew at TT
     - 76 ps, 47 ps (limit 58.8 ps), 30 ps (limit 60 ps)
   * - Cell area, utilization (as sign-off counts them)
     - 4,544 um2, 62.9%
   * - Signal wire, vias
     - 232,519 um, 311,501
   * - Router and DRC markers
     - 0 and 0 (19,818 stock markers)
   * - Power of the workload test at TT
     - 33.7 mW, 31.3 mW of it in the macros

The whole run ends SIGNOFF PASS under the release bars, with 29 checks passed. Among them are the checks
that run the testbench (bench, gate simulation, coverage, mutants, power and drop), which could not run on
the first routed partition (run r04).

Top level
---------

The top places the four partitions as hardened blocks, the walk cache and the replay queue, and its own
logic of 22,743 cells at synthesis (run r14) in the strip around them. It goes through the same stages as
the partition, with its own parts in ``flow/icache/``: ``macros.tcl``, ``pins.tcl``, ``grid.tcl``, and
``regions.tcl``, which the placement stage sources when a level has one.

Partition views
~~~~~~~~~~~~~~~

The top reads the partition's routed hand-off views (its abstract, its timing views at SS, TT and FF, and
its stream), which ``flow/icache/top.mk`` copies as one set into ``build/icache/partition/``. The copy keeps
the top's layout, its stream and sign-off on the same partition while the partition's own flow goes on.
With ``PARTITION_SOURCE=4_place`` the top reads views written from the partition's placed database by
``flow/icache/views.tcl`` instead, which lets the top start before the partition is routed. Those are
estimates with ideal clocks. The abstract obstructs M1 to M6 over the whole frame and keeps the signal pins
and the M6 supply pins. The timing views are written for each corner in a session of its own with only
that corner's libraries, from the partition's SDC with the ``set_driving_cell`` lines removed. The
partition's power at each corner is read from its database in the same way. The drop analysis of the top
takes each copy's power from the partition's sign-off report instead (``power_mw``).

.. list-table:: Make targets of the top beside the common ones
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Action
   * - ``icache-partition-views``
     - the partition's abstract, its three timing views, its stream and its power
   * - ``icache-bands``
     - a global route of the placed top, with the wires across each band (``bands/overflow.rpt``)
   * - ``icache-drop``
     - the static drop of the routed top, or of ``DROP_STAGE`` (``drop/STAGE/drop.rpt``)

Band heights
~~~~~~~~~~~~

Each band is sized from the wires that cross it at the centre of the strip, at no more than 85% of the
horizontal supply that global routing gives there. M4 has 20.8 tracks per um and M6 12.5 once every fifth
track is reserved. With a quarter taken off for vias and pin access that is 25 tracks per um. The bus
widths are those of the partition pins and fetch ports in the synthesized netlist. The fill bus shares its
data, entry, last and error wires between the four banks and has one valid for each.

.. list-table:: Wires crossing a cut beside the centre
   :header-rows: 1
   :widths: 40 30 30

   * - Bus
     - North band
     - South band
   * - Responses of four banks (136 wires each)
     - 544
     - 544
   * - Requests to two banks (57) and from two ports (53)
     - 220
     - 106 (ports only)
   * - Slots of two banks (14)
     - 28
     -
   * - Miss, translation and invalidation of two banks (75)
     - 150
     -
   * - Fill bus (128 data, 5 entry, last, error, 4 valid)
     -
     - 139
   * - Total
     - 942
     - 789
   * - Least height, wires / (0.85 x 25)
     - 44.3 um
     - 37.1 um

The south band's height is the partition origin in y, so it goes up to the next multiple of 8.64 um,
43.20 um. The north band goes up to the next multiple of 0.32 um, 44.48 um. The die is then
43.20 + 95.04 + 44.48 = 182.72 um tall. Partition origins step by 138.24 um (20 x 6.912 um), which leaves
channels of 8.96 um, and the row is 3 x 138.24 + 129.28 = 544.0 um long. The die is 758.528 um long (a
multiple of 0.256 um), which leaves 103.9 um east of the row for the walk-cache and replay-queue macros
and the translation logic. A centred row would start at 107.264 um. The nearest multiple of 6.912 um is
110.592 um, which puts the row 3.3 um east of the centre, and the row of four starts at x = 110.592,
248.832, 387.072 and 525.312 um. The farthest core is then about 490 um from a bank.

All eight request buffers stand in the north band (see Placement), so the requests of ports 4 to 7 cross
the row on M7, and up to 106 more wires can run in the north band at the cut. The first global route of
the placed top confirms the heights:

.. list-table:: Global route of the placed top (``icache-bands``, M6 derated by a fifth and M7 by a quarter)
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2, M3, M4, M5
     - 18.5%, 6.2%, 25.1%, 3.9%
     - 0
   * - M6
     - 21.2%
     - 3 tracks in one gcell
   * - M7
     - 1.8%
     - 0

Floorplan
~~~~~~~~~

The partitions are placed R0 at their origins. Rows stop 1.5 um to either side of every block, so the 5.96 um that
each channel leaves is below the 6 um row minimum and the channels hold no cells. They carry the wires
that cross the row. With rows in them, repair buffers for nets above the partitions were legalized into
the channels, and global routing overflowed at their mouths.

The walk cache stands in the north-east corner of the core and the replay queue 4 um below it, both R0
against the east core edge with their pins facing west, toward the translation unit. Each macro's y is a
multiple of 0.048 um, so its pins lie on M4 tracks.

.. list-table:: Pins of the top
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - North
     - fetch ports 0 to 3
     - each port within 20 um of the middle of its core's quarter (91.36, 274.08, 456.80, 639.52 um)
   * - North
     - ``gpu_clk``, ``gpu_rst_n``
     - the middle of the edge, 2 um apart
   * - South
     - fetch ports 4 to 7
     - as ports 0 to 3
   * - East
     - ``l2_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - from y = 4 um to 4 um below the replay queue
   * - West
     - ``scan_*``, ``test_mode``
     - within 10 um of the middle of the edge

North and south pins are on M5, east and west pins on M4.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the top's rows, 0.018 um
   * - M5
     - straps of 0.12 um, 0.6 um apart, every 5.4 um in the top's rows, and every 0.72 um over the two macros
   * - M6
     - groups of four minimum-width wires (VDD, VSS, VDD, VSS) on the four free tracks after a reserved
       track, every 5.12 um, stopped 1 um short of the partitions
   * - M7
     - groups of three minimum-width wires on the three free tracks after a reserved track, every
       2.56 um over the full height, VDD VSS VDD and VSS VDD VSS in turn. They drop onto the M6 groups
       and onto the partitions' M6 supply pins, and take their supply from every M8 strap of their net
       that they cross.
   * - M7 over the middle of each partition
     - a minimum-width wire on every free track within 1.28 um of the middle, VDD and VSS in turn, from
       0.5 um below the partition's lowest supply pin to 0.5 um above its highest, with a via to every
       pin and every M8 strap of its net
   * - M8
     - the bulk: straps of 0.472 um, VDD and VSS in turn 0.04 um apart (1.024 um pitch for each net),
       to the die edge. A VDD strap below and a VSS strap above meet over the middle of each of the
       partitions' M6 groups.
   * - M9
     - pairs of 1.6 um straps, VDD then VSS 1.0 um apart, every 17.28 um, one pair centred on each
       partition; the top's supply pins. Vias to M8 at a cut pitch of 0.114 um (4 by 14 cuts).

The M6 and M7 groups, the middle columns and their vias are drawn from the database, as in the partition.
M8 runs to the die edge. Ended short of it, M8 left the replay queue 22.5 mV below the supply (run r05).
pdngen pins M8 where it reaches the edge, so the supply pins are rebuilt on M9 alone.

Over the walk cache and the replay queue every free M6 and M7 track carries a minimum-width supply wire,
VDD and VSS in turn, tied down to the macro's M5 straps and up to the M8 straps. A net whose M9 straps
all lie more than 3.2 um from the replay queue gets one more M9 strap over it, drawn from the database
since pdngen drops a second stripe set on one layer. Fed only by the M7 groups, the replay queue drew its
current through a few minimum-width wires and single cuts and dropped 2.84% at sign-off (run r05).

The top's share of the drop is 1.5%, which is 10.5 mV at 0.70 V, the typical corner at which sign-off
judges it. ``flow/icache/drop.tcl`` solves the drop of a stage of the top as sign-off does, from the
stage's DEF: ``make icache-drop`` reads the routed ``8_fill`` and ``DROP_STAGE=4_place`` judges a grid
before routing. The grid is fed over the M9 pins. M8 and M9, which the kit leaves without resistance, take
M7's 0.401 ohm a square as in sign-off. Each partition draws the power of its own sign-off run
(``power_mw`` in ``build/signoff/icache_bank/report.json``, 33.7 mW in run r14), each macro its Liberty
power beside the specification's, and the top's own cells their typical-corner power at the default
activity (11.6 mW, where sign-off's workload gives 11.2 mW). The estimate writes the voltage at every
instance pin and the current in every resistor (``drop/STAGE/NET.csv`` and ``NET.current.csv``) and fails
above 1.5%.

The solver must be sign-off's own. The router's solver spreads a partition's current over all the nodes
of its pins, while sign-off's draws the whole current of each pin shape at the middle of the shape, which
for the partition is the middle of a minimum-width M6 wire 128.8 um long. On the routed top of run r07
the router's solver read 0.64% with the partitions' full 33.8 mW, and the earlier estimate, which also took
the partitions' power from their typical-corner Liberty view (24.7 mW each), read 0.52% on the placed top.

.. list-table:: Static drop of run r07's routed top, estimate and sign-off
   :header-rows: 1

   * - Net
     - Estimate before (router's solver, 24.7 mW a partition, placed top)
     - Estimate
     - Sign-off
   * - VDD
     - 3.6 mV (0.52%)
     - 27.70 mV (3.96%), ``u_bank1``
     - 27.72 mV (3.96%), ``u_bank1``
   * - VSS
     - 6.2 mV (0.88%)
     - 27.50 mV (3.93%), ``u_bank0``
     - 27.52 mV (3.93%), ``u_bank0``

On the routed top of run r08 the estimate read 3.84 mV (0.55%) on VDD and 3.99 mV (0.57%) on VSS, the
same figures as sign-off. A rail takes about 3.5 minutes on the placed top and 9 minutes on the routed
top, whose fill cells add about 2.7 million instance pins.

Placement of the top
~~~~~~~~~~~~~~~~~~~~

Synthesis names registers by their hierarchy but not the gates between them. ``regions.tcl`` therefore
finds each unit's registers by name and adds the gates that feed those registers and nothing else. Each
unit is held to a region for the first global placement only. The regions are dropped before repair,
because the buffers that the placer adds join the region of their driver and were held at its edge: one
such buffer at the east region's edge failed a path to ``u_bank0`` by 303 ps.

.. list-table:: Placement regions
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Box
     - Contents
   * - Centre
     - north band, 66 um either side of the centre channel (x = 302.8 to 434.8 um)
     - all eight request buffers, the allocator, the crossbar and the ``gpu_clk`` reset synchronizer
   * - Port stage ``p``
     - 40 x 36 um of the band at port ``p``'s pins
     - the port's response register and its 4:1 response mux
   * - East end
     - from 12 um east of ``u_bank3`` to the east core edge, full height
     - translation unit, fill unit, control group (AHB-Lite slave, crossing, registers), fabric reset
   * - Bank reset
     - 16 x 8 um above each partition's ``bank_rst`` pin
     - that partition's reset register

The allocation loop runs from the request buffers through the allocator and the crossbar back to the
buffers in one cycle. With the buffers of ports 4 to 7 in the south band the loop crossed the partition row
three times and missed by 370 ps after global routing, so all eight buffers stay in the north band. The
scan and test logic at the west end is the scan ports' buffers; the rest of the west end is empty.

Global placement runs at a density of 0.40 to keep the regions' wiring spread. The first placed top had
this timing (slow corner, ideal clocks, 5% derates and 10% on the macros, the uncertainty).

.. list-table:: Placed top, run r03
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +73.6 ps (target: no worse than -59 ps)
   * - Total negative slack
     - 0
   * - Worst hold slack
     - +18.6 ps
   * - Slew, capacitance and fanout faults
     - 0
   * - Cells (taps apart), of which buffers
     - 40,986, 18,107
   * - Utilization (padded cells over core less blocks)
     - 7.2%
   * - SLVT share of cells
     - 1.3%
   * - Global route, not part of the flow
     - overflow of 3 tracks, worst setup slack -211 ps

The closest endpoints were the translation results into ``u_bank1`` and ``u_bank0`` (+74 and +85 ps),
which cross about 450 um from the east end, and the response registers of port 3 (+93 ps). After global
routing the worst path was the response from ``u_bank0`` to port 3's register: 229 ps from the partition's
clock pin, then ten BUFx2 repeaters of about 100 ps each over 500 um, 2 ps/um against the 1.36 ps/um of the
budgets. The routing stages therefore give these nets stronger repeaters on the upper layers (see Long
buses). Most of the placed buffers repeat the strip's long buses. They do not count against the top's
36,000 cells, which sign-off applies to the synthesized netlist. The placed top of run r14 has +45.1 ps of
setup slack.

Scan at the top
~~~~~~~~~~~~~~~

The nine chains run as the plan gives them. Chain 2b+c passes through ``u_bank<b>`` ``scan_in[c]`` and
``scan_out[c]``, and chain 8 holds the ``fab_clk`` flops. The ``gpu_clk`` flops of the top are laid out in
a loop: the north half of the core from west to east, then the south half back, in columns 10 um wide that
alternate in direction. They are dealt out to chains 0 to 7 a whole clock branch at a time along the loop
(see Scan, run r12), and each chain enters its partition where the north leg passes the partition's scan
pins. Every chain then starts and ends near the scan ports on the west edge. Cut into blocks by place
instead, chains ended up to 600 um from their scan outputs and missed the 40% output budget by up to
455 ps. A hop of more than 10 um, and the hop into a partition, starts with a buffer beside the flop that
drives it.

.. list-table:: Chains of the top, run r14 (own scan check)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each, with the partition chain
     - Partition chain
   * - 0 to 7
     - ``gpu_clk``
     - 4,021 to 4,399
     - ``u_bank<k/2>`` chain ``k mod 2``, 3,334 or 3,335 flops
   * - 8
     - ``fab_clk``
     - 103
     -

Constraints of the top
~~~~~~~~~~~~~~~~~~~~~~

The reset ports carry a zero input delay, which only makes them clocked start points, and their bound to
one period of their own clock. ``scan_en`` feeds every flop of the strip and cannot reach the east end
within 60% of a ``gpu_clk`` period, so its paths to ``gpu_clk`` take two periods in functional mode. The
enable switches only between shift and capture, with at least a shift period to settle. Sign-off reads this
multicycle path as one that the project must prove or assert.

Checks of the top
~~~~~~~~~~~~~~~~~

For the top, ``scripts/check_layout.tcl`` also reads the partition's abstract from the partition folder
beside the DEF and fails on a partition away from its origin or off the 6.912 by 8.64 um grid, a channel over
12 um, a macro that is not R0 against the east core edge, a fetch pin away from its quarter, a supply pin
off M9, a reserved M7 track without its blockage or with a supply wire on it, a chain that passes through
no partition, through the wrong one or through one already used, and a partition without a via on its
supply pins. The top has no utilization target, so the check reports it only. The check was seen to fail
on copies of the placed DEF with ``u_bank1`` moved 3.456 um east, one M7 blockage removed, a pin of port 0
moved to x = 300 um, and the scan inputs of ``u_bank2`` and ``u_bank3`` swapped.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The top's stages after placement run scripts of their own in ``flow/icache/`` (``cts.tcl``, ``groute.tcl``,
``route.tcl``, ``fill.tcl``) with the procedures of ``flow/common/``. Every session reads the partition's own
timing view at each corner, the slow view in the slow corner and the fast view in the fast corner.

``gpu_clk`` reaches the four partitions through a trunk of its own (``trunk.tcl``), an H of BUFx12 cells: one
in the top row with its input under the clock pin, one between each pair of partitions 12 um above their
north edge, and one 6 um above each partition's clock pin, so that the last net climbs to M7 on its way down. From 2 um the router
took that net down on M3 and M5. The tree builder then builds the registers' tree from the clock pin with
the trunk's nets left out, and balances the registers against the trunk and the partitions' own insertion
as their timing views give it. Built as one tree with the registers, the partitions hung five levels down
and their clock pins were reached after 285 ps.

Two BUFx2 cells after each leaf of the trunk delay each partition by 52.0 ps (``clock_partition_delay``,
run r32). The tree builder balances the top's registers against the partitions' maximum clock tree path,
so a late tail in the partition's own tree draws the top's registers later than the partitions' median.
With one BUFx2 (33.4 ps, run r29) and a partition tree whose tail had grown by 30 ps, the medians were 449.5
and 487.3 ps at the slow corner and the skew over both levels 116.4 ps. With three (70.6 ps, run r31) the
skew was 90.3 ps, but own flat timing, whose port budgets count from the mean arrival over both levels,
missed setup by 3.7 ps at the top's input ``l2_req_ready``. The delay is added after the tree is built and
before timing repair, which then sees the responses lose as much as the requests gain. The SRAM clock pins hang on the
register tree as in the partition, and ``fab_clk`` has its own tree.

The tree builder's root buffer, which drives the trunk's root and the registers' tree, is put after the
tree is built in the row nearest the clock pin, with its input under the pin, and locked there, so that
legalization moves the cells it lands on (``place_tree_root``). Where the builder left it 21 um down the
core, the trunk came 23 ps late; at the nearest free place beside the pin its input stood 1.1 um aside, and
the router joined the two on M4 (runs r26 and r27).

The nets into the partitions' clock pins and every inner clock net longer than 40 um, the trunk's included,
get the double-spacing rule (``partition_clock_rule``, ``space_long_tree_nets``, 115 nets in run r16). Long
clock nets in the north band run beside the long buses on M6 and M7, and unspaced they read up to 0.23 fF/um
routed against the 0.15 fF/um that the tree builder priced. The branches that cross the band then came up to
50 ps late, the trunk's east branch 11 ps after the west one, and the skew over both levels reached 113 ps.
With the rule on every net of the register tree's trunk, in an earlier layout, global routing overflowed in
the centre band and the router took 16 trunk nets off M6 and M7.

The top repairs hold with a margin of 20 ps, where the partition uses 10 ps. The top's port budgets count
from the register nearest the mean clock arrival, which the flow picks among the top's registers and
sign-off among those of both levels, and the router's extraction reads more capacitance than sign-off's.
With 10 ps a hold path from ``l2_rsp_data`` read +10.1 ps in the flow and -4.7 ps flat. The margin costs
8,518 hold buffers in run r16, against 2,678 with 10 ps in r14. The layer range binds global routing only
loosely, so before detailed routing each trunk net whose global route leaves M6 and M7 away from its pins
is given guides lifted onto those layers, with a stack of every layer in the gcell of each pin. The router
joins two pins a few micrometres apart on M2 or M3 whatever the guides say, so a trunk buffer that stands
0.8 to 4 um from its driver is moved beside it (``join_trunk_buffers``), or, where no place is free beside
it, to the nearest free place 4 to 7 um away, from where its net rises to the trunk layers. The partition
calls the same procedures. With the root buffer 3 um below the clock pin, the port's net ran 1.3 um on M4,
and two buffers that found no place beside their driver were joined on M2 for 1.8 and 2.9 um; with the
root under the pin and the move beyond 4 um, no trunk net of the top of r11 or the partition of r10 left its
layers. The top of r12 had one again, on a net that the new tree put elsewhere: ``clknet_7_1__f_gpu_clk``
joined a driver and a leaf buffer 5.0 um apart on M4 and M5 for 3.7 um, since both pins fell in
neighbouring gcells, whose guides span every layer, and the driver's pin lay under an M6 supply group.

After detailed routing and timing repair, each level therefore repairs its trunk wires by script on the
routed database (``repair_trunk_wires``). It finds every trunk net with wire off the trunk layers beyond
1 um of its pins (``clock_pin_access``) and mends it in two steps:

- Each buffer that the net drives 0.8 to 4 um from the driver's output is moved to the free place nearest
  that output, within 0.8 um of it, or, where none is free, to the nearest free place 4 to 7 um away.
  Buffers further away are the tree's branches and stay: moved to the root, the top's west and east branch
  buffers put the partitions' clock pins 49 ps apart (run r26). The nets on the moved buffers' pins are
  routed again, on guides lifted anew, since the incremental global route writes every net's guides
  afresh; every other net keeps its wires. Routed again on unlifted guides, a net that the repair had not
  changed went from 0.3 to about 23 um off its layers (run r27).
- A net still off its layers, which then changes track through lower layers far from its pins, loses its
  double spacing and is routed again alone. With that rule a trunk net on M6 has two tracks of each five
  between the reserved ones, the two side by side, and a one-track move between them on the trunk layers
  needs two cuts closer than the cut spacing allows; where a neighbour blocks its track, the router takes
  it down to M4 and M5 for 0.2 to 0.4 um.

A trunk net still off its layers after both steps stops the stage, with the routed database written to
``7_route.trunk_off.odb``. The nets that each step mended are listed in the route log and in the run
records.

The top's output registers that leave less than 30 ps of their budget after the tree get an early buffer of
their own, as in the partition, but fed from the net that feeds the register's own leaf buffer. Three levels
below the clock pin, as in the partition, is a net beside the root in the top's deeper tree: in run r11 it
fed the early buffer of port 7's response registers over 420 um, with 0.47 ns of slew at its input, and
clocked them 250 ps ahead of the mean, which cost 849 hold buffers on ``fetch_rsp_data``.

.. list-table:: Clock arrival of ``gpu_clk`` over both levels (routed, late arrivals, 5% derates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow corner
     - Fast corner
     - Limit
   * - Insertion delay, latest sink
     - 502.6 ps
     - 314.6 ps
     - 600 ps
   * - Skew over both levels
     - 96.0 ps
     - 56.3 ps
     - 100 ps
   * - Top's registers and macros
     - 437.8 to 481.8 ps
     - 271.7 to 297.5 ps
     -
   * - Registers and macros of the partitions
     - 406.5 to 502.6 ps
     - 258.4 to 314.6 ps
     -

The figures are measured as in the flat timing of both levels (see Flat timing and clock tree), on the
netlists and parasitics of the sign-off run r14. The spread at the slow corner runs from the
partitions' early-clocked output registers to their tag macros' clock pins. It was 70.5 ps on r06 and r07;
the partitions' output registers are now clocked from two levels below the port (see Clock tree), which
brings them 25 ps earlier.

Long buses
~~~~~~~~~~

A bus bit is the tree of nets from its driver through the repeaters that placement gave it to its loads.
``buses.tcl`` keeps every such tree of at most eight loads to upper layers by its span: M4 to M7 from
150 um, which keeps it off M2 and M3, and M6 and M7 from 400 um. The responses of every bank reach all four
port stages of their band, so nearly all of them span more than 400 um, and so do the translation results
from the east end to ``u_bank0`` and ``u_bank1``. Nets shorter than 20 um stay free, so that a repeater
beside its load needs no via stack. The ranges are given again in every routing session, and the nets
behind new repeaters take them over.

.. list-table:: Worst response and translation paths, slow corner
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - First global route of the top, run r05
     - Routed top, run r05
   * - ``u_bank0`` response to the register of port 3
     - -127.1 ps: 8 repeaters (674 ps) and 206 ps of wire
     - met; the worst bank (``u_bank1``) leaves +193 ps, with 5 repeaters of BUFx2 to BUFx5 and 616 ps
       from the partition pin to the register, 1.37 ps/um
   * - Invalidation ASID from the east end to ``u_bank0``
     - -128.5 ps: 7 repeaters (534 ps) and 212 ps of wire
     - +322.5 ps: 6 repeaters, 328 ps

On the placed top, with ideal clocks, the same response crossed ten BUFx2 at about 2 ps/um, mostly on M2
and M4.

The layout tool's repair also buffers nets over and into hardened blocks against switching neighbours,
which no sign-off limit asks for. At the first global route of the top it added 26,577 buffers, which took
the top to 64,437 cells. The top's stages turn it off, and the same repair then adds fewer than 100.

Routing of the top
~~~~~~~~~~~~~~~~~~

Signal nets are routed on M2 to M7. Global routing takes a fifth off M6 and a quarter off M7 for the
reserved tracks. Setup repair on the global routes aims 10 ps past zero. Aimed at zero, it left the stage
21 ps short at a clock gate's enable, a path that the routed top then met. The stage fails on a worst
setup slack below -20 ps and on an overflow of more than 10 tracks. The overflow that remains lies in the
gcells that straddle the partitions' north edges near the centre, which keep only a few tracks above the
blocks. The router finds free tracks on every one of them, and the detailed route has no violation. A full
second route to clear them lost 23 ps of setup. After the detailed route, setup and hold are repaired on
extracted wires as in the partition. The padding is set again before that repair, whose buffers had stood
unpadded beside 19 cells with five or more signal pins.

Stream of the top
~~~~~~~~~~~~~~~~~

The filled DEF is streamed with the kit's cells, the partition left empty. ``merge_partition.py`` then copies
the partition's own stream into that cell: its shapes and its instances, which name the kit's cells already
in the stream. Read whole into the top's stream, the partition's file would add a second copy of every kit
cell to the first. The partition's stream is copied with its views into ``build/icache/partition/``, so
that the top's layout, its stream and sign-off see the same partition while the partition goes on.

The picture ``images/8_fill.png`` shows the placement density under the macros and partitions, since at the
strip's scale a cell is smaller than a pixel.

.. list-table:: Back-end stages of the top, run r14 (slow and fast corners, 5% derates, the macros' typical view)
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Stage
     - WNS
     - TNS
     - Hold, slow and fast
     - Routing
   * - ``4_place`` (ideal clocks)
     - +45.1 ps
     - 0
     -
     -
   * - ``5_cts``
     - +45.7 ps
     - 0
     - +29.9, +10.0 ps
     -
   * - ``6_groute``, first route
     - -336.3 ps
     - -17,167 ps
     - +19.4, +1.1 ps
     -
   * - ``6_groute``
     - +57.6 ps
     - 0
     - +31.6, +10.1 ps
     - overflow of 3 tracks
   * - ``7_route``, ``8_fill``
     - +64.1 ps
     - 0
     - +37.4, +14.0 ps
     - no router violation

The routed top of run r14 holds 43,770 cells besides fill and taps, in 5,825 um2, and 12.0% of them are
SLVT. Its worst setup path at sign-off runs from the ``slot_busy`` output of ``u_bank0`` to a token register
of the allocator, with +88.6 ps. The top's whole sign-off run took 3 hours, most of it in the DRC deck, the
constraint audits, the grid and the routing check.

.. list-table:: Make targets of the top's back end
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``icache-cts``, ``-groute``, ``-route``, ``-fill``
     - ``5_cts`` to ``8_fill`` in ``build/icache/``, each a database and a DEF
   * - ``icache-gds``
     - ``icache.gds``, the top with the kit's cells and the partition's stream
   * - ``icache-route-images``
     - ``images/8_fill.png``, 960 px wide

Checks
------

``scripts/check_layout.tcl`` reads the placed DEF and the level's settings and fails on any of these:

- a die that differs from the settings or is off the 0.256 and 0.32 um phase, or a core origin off the
  site and row grid;
- a macro that is not fixed, lies outside the core, overlaps another, has its M4 pins off the tracks, or
  is not in its place and orientation with its pins facing inward;
- a cell in a macro's keep-out, a padded cell that touches a neighbour, or a cell more than 30 um from a
  tap along its rows;
- a utilization outside the target less 2 or plus 8 points, or an SLVT share over 32%;
- a port on another edge than its settings give, a pin off the pin layers, a supply pin off M6, or a clock
  pin away from the middle of the north edge;
- a wire above the top routing layer, a reserved track without its blockage, a supply wire on a reserved
  track or wider than the minimum on M6, or a macro without a via on its supply pins;
- a chain that breaks, passes a flop twice, leaves a flop out, holds a flop of another clock or ends on a
  synchronizer's first stage, or a scan flop whose SE does not come from ``scan_en``.

The check was seen to fail on a copy of the placed DEF with the west data macro turned to R0. The
equivalence check was seen to fail (exit 1) on a copy of the placed netlist with one AND2 turned into an
OR2. A constraint naming a port that does not exist stopped both synthesis and the floorplan, and an SDC
without the output delays of the miss port stopped placement on its unconstrained endpoints.

Own checks
----------

The sign-off tool judges each level in a run of its own. The checks in ``scripts/checks/`` measure what it
does not: the scan chains, timing and the ``gpu_clk`` tree over both levels, the SLVT share, the drop where
the levels stack, the partition's utilization and channels, and the DFM rules in the routed layout. Each has
a make target in ``signoff.mk`` and writes ``build/checks/CHECK/result.txt`` with one line per item:

.. code-block:: text

   FAIL clock_tree SS/skew: 149.5 ps (at most 100) over 32898 sinks, 26 of them macros, ...

The second word is the key under which a miss can be listed in ``signoff/pending``. A check whose input is
missing, whose tool stops or whose run exceeds an hour writes a failing ``run`` item, never a pass. The
checks read the final netlists and parasitics that sign-off wrote (``build/signoff/LEVEL/layout/final.v``
and ``parasitics/CORNER.spef``) and the routed databases (``build/LEVEL/8_fill.odb``). With
``CHECK_SOURCE=flow`` they read the flow's own ``8_fill.v`` and ``8_fill.rcx.spef`` instead. Fill, tap and decap
cells are removed from the netlists first.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Target
     - Keys
     - Bar
   * - ``check-scan-shift``
     - ``scan_shift_LEVEL``
     - a pattern leaves every chain of each level intact, and ``scan_en`` keeps each value for two
       ``gpu_clk`` cycles around every change
   * - ``check-flat-timing``
     - ``flat_timing``
     - no negative setup or hold slack, and every loaded net annotated, in ``func`` and ``shift`` at SS and FF
   * - ``check-clock-tree``
     - ``clock_tree``
     - ``gpu_clk`` skew at most 100 ps and insertion delay at most 600 ps at SS, TT and FF
   * - ``check-slvt``
     - ``slvt_share_LEVEL``
     - at most 32% of the logic cells of each level are SLVT
   * - ``check-ir-stack``
     - ``ir_stack``
     - the top's drop at each partition plus the partition's own drop is at most 2.5% on each rail
   * - ``check-floorplan``
     - ``utilization_icache_bank``, ``channels_icache``
     - placed partition within 50% to 60%, channels between partitions at most 12 um
   * - ``check-dfm``
     - ``dfm_LEVEL``
     - no violation of the three DFM rules in either level or in the die
   * - ``check-partition-model``
     - ``partition_model``
     - at no partition pin of the top is the partition's timing view more than 1 ps more optimistic than its
       netlist and parasitics, in setup or hold at SS and FF

``make checks`` runs all eight and lists each result in ``build/checks/checks.txt``. ``make check-faults``
runs each check once on a bad input and passes only if every one fails on the item expected.

Scan shift
~~~~~~~~~~

``scan_chains.py`` traces each chain in the netlist from ``scan_in[c]`` through the SI pins to
``scan_out[c]``. Buffers and inverters are followed, and the top's chains are followed through the
partitions' ports. The trace fails on a chain that breaks, forks, passes a flop twice, ends on another port
or takes flops of two clocks. Every SDFH inverts (QN only), and the inverters on the way are counted too, so
the parity of each chain comes from the netlist and not from the plan.

The testbench ``tb/scan/scan_tb.sv`` runs the netlist in the four-state simulator with cell models written
from the slow-corner Liberty (``cell_models.py``). The clock gate's model is written by hand, since Liberty
gives its latch as a state table. Both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.
A random pattern of 64 bits is shifted through every chain and compared at ``scan_out`` after exactly the
traced length. ``scan_en`` then drops for a capture window of two cycles, and a second pattern unloads the
chains. The assertion ``enable_held`` fails if ``scan_en`` changes without having held its value for the
two ``gpu_clk`` cycles before, or keeps the new value for less than two. The two-cycle path from
``scan_en`` in the functional SDC is valid only under this condition.

Flat timing and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are read as one design: the partition's netlist and the top's, linked at ``icache``, with the
top's parasitics and the partition's read once for each instance (``read_spef -path``). Each corner and mode
runs in a session of its own with that corner's Liberty and the committed SDC of the mode. The SDC sets
its port budgets from the mean clock arrival, which in the flat design includes the partitions' registers,
so the port slack differs from that of the top's own run.

Skew is the spread of the ``gpu_clk`` arrivals over every register clock pin and macro clock pin of both
levels, taken over the late arrivals and over the early arrivals, whichever is wider. Clock gates pass the
clock on and are not sinks. Insertion delay is the latest late arrival, from the clock port with its driving
cell. ``arrival_CORNER.tsv`` lists every sink.

Partition views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``partition_model.tcl`` times the top in ``func`` at SS and at FF twice, each in a session of its own: once
with every partition as the cell of its timing view of that corner (the views that the top was signed off
with), and once flat as above. At each signal pin of each partition instance it takes the worst setup and
hold slack of the paths through the pin. In the model that is the slack at the cell's pin. Flat, it is the
worst over the leaf pins that the pin's net reaches inside the partition (its loads for an input, its
driver for an output), which every path through the pin passes and no other path does.
``partition_model.py`` joins the two, writes ``partition_model.rst`` with the bus of each pin where the model
is most optimistic, and lists every pin at which the model slack exceeds the flat slack by more than 1 ps as
a miss. A pin timed flat but left unconstrained by the model is a miss as well.

Both sessions apply the same port budgets. The top's constraints count each budget from the register
nearest the mean clock arrival, which a session with the partitions as views picks among the top's
registers alone. The flat session therefore records the constraints it resolved and its reference
arrivals, and the model session moves each budget to the partition's clock pin with the difference in
arrival added. The model session fails without that record.

``make check-partition-model-signoff-rc`` makes the same comparison with views written from the sign-off
tool's own extraction of the partition (``FLOW_VIEW_SPEF``, into ``build/icache_bank/views_signoff_rc``).
Trial r15 used it to show that the router's extraction caused most of the optimism of the views of r14. The
views of record have been written from an equal extraction since run r16.

Top views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_model.tcl`` times each of the top's hand-off views (SS and FF) in a harness that holds one instance of
the view's cell with every pin on a port of its own name, under the top's constraints with each port budget
moved from its reference register to the clock edge by that register's arrival in the flat session. It
compares every port's worst setup and hold slack with flat timing of the routed top on both levels' sign-off
netlists and parasitics, and lists each port where the view is more than 1 ps optimistic. Outputs are
compared against flat slack without the reconvergence credit between the launching and the reference
register, which a view cannot carry. Each arc is judged at the constraints' drive, load and clock slew
only. Ports bounded by ``set_max_delay -ignore_clock_latency`` (``gpu_rst_n``, ``fab_rst_n``, ``scan_en``,
``test_mode``) cannot be expressed by a view, whose arcs count from the clock pin, so they fail with the
latency as their optimism. ``make check-top-model-fault`` makes the FF view 20 ps optimistic at two ports and
requires the check to fail at both.

SLVT share and stacked drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share counts the cells of each level's netlist that end in ``_SL``, fill and taps aside. The
top's count leaves out the partitions, which are counted at their own level.

Sign-off judges the drop of each level against its share (1.0% and 1.5%). ``ir_stack.py`` reads both runs'
``ir`` items and the top's voltage file, takes the worst drop of the top's grid at each partition's pins,
adds the partition's own worst drop on the same rail, and holds the sum to the 2.5% of the rail. The supply
is read from the top's figures. The check cannot run until both sign-off runs have an ``ir`` result.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as in the floorplan: standard cells with one site of padding on each side where they
have five or more signal pins, over the core less the macros. The sizing target is 52%, and the placed
partition is held to 52% less 2 or plus 8 points. The routed figure is printed as a note, since the tree and
the hold buffers add to it after sizing. The channels are the gaps between neighbouring partitions in the
top's routed database.

DFM rules
~~~~~~~~~

``dfm.tcl`` reads each routed database and ``dfm_report.py`` writes the compliance report,
``build/checks/dfm/dfm.rst``, with the count of each rule for the partition, the top and the die, and the
places of the violations in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - As checked
   * - Reserved tracks
     - No wire, via landing, special wire, pin or fill on M6 or M7 overlaps the width of a reserved track.
       The tracks are taken from the die's own track grid: index 0 is the die's first track, and every fifth
       M6 and every fourth M7 track is reserved. The partition's shapes are mapped into the die at each of
       its four placements.
   * - Clock trunk
     - Trunk nets are traced from each clock port through buffers and inverters. A net that drives any flop,
       macro or clock gate is a leaf, and the trunk stops there. At the top a net into a partition's clock pin
       is still trunk. Trunk wires must lie on M6 and M7 at the top and on M5 and M6 in the partition. A
       segment on another layer passes only as pin access, inside 1 um of a pin of its own net.
   * - Padding
     - Every placed cell with five or more signal pins has a free site on each side in its row. Fill cells
       count as free, taps and every other cell do not.

Sign-off run
~~~~~~~~~~~~

``make signoff`` builds the partition to its GDS, hand-off views and routed timing report
(``icache_bank-gds``, ``icache_bank-views``, ``icache_bank-rc-timing``), runs ``signoff run
signoff/icache_bank.toml``, builds the top the same way (``icache-partition-views``, ``icache-gds``,
``icache-rc-timing``), runs ``signoff run signoff/icache.toml``, each with its own ``--out`` under
``build/signoff/``, then ``make handoff``, whose views the own checks judge, and ``make checks``. It passes
only if both runs end in ``SIGNOFF PASS``, the hand-off is built and every own check passes. ``build/checks/signoff.txt`` holds the verdicts. From a clean
checkout the whole run takes hours and is not part of CI.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case in ``tests/cases/``
     - Failing item
   * - ``scan_se_tied_low.sed``
     - SE of the partition's first scan flop tied low: the chain of ``icache_bank`` that holds it
   * - ``scan_short_capture.args``
     - capture window of one cycle: ``scan_shift_icache_bank enable_held``
   * - ``flat_timing_uncertainty.sdc``
     - 300 ps of setup uncertainty on ``gpu_clk``: ``flat_timing func/SS/setup``
   * - ``clock_tree_late_leaf.tcl``
     - a leaf buffer in ``u_bank0`` made 150 ps slower: ``clock_tree SS/insertion``
   * - ``slvt_all_slvt.sed``
     - every RVT and LVT cell renamed to SLVT: ``slvt_share_icache_bank``
   * - ``ir_stack/``
     - a partition at 1.3% under a top that drops 1.3% at ``u_bank3``: ``ir_stack VDD/u_bank3``
   * - ``floorplan_moved_partition.tcl``
     - ``u_bank1`` moved 6.912 um east and 2,000 cells added to the placed partition:
       ``channels_icache u_bank0-u_bank1``, ``utilization_icache_bank placed``
   * - ``dfm_violations.tcl``
     - an M6 strap on a reserved track and a tap against a scan flop in the partition:
       ``dfm_icache_bank reserved_tracks``, ``dfm_icache_bank padding``
   * - ``partition_model_fast_view.tcl``
     - the view of ``u_bank2`` 20% too fast on late arcs (``make check-partition-model-fault``):
       ``partition_model SS/setup``, 10 ps or more at a pin of ``u_bank2``
   * - ``abstract_closed_track.sed``
     - one reserved M7 track closed and the first ``VDD`` pin shape on M8 in the top's abstract
       (``make handoff-abstract-fault``): ``abstract_icache reserved/M7``, ``abstract_icache supply/VDD``

Hand-off
--------

``flow/handoff.mk`` writes what chip integration takes of each level into ``build/handoff/LEVEL/``:
the routed database and its DEF, the GDS, the abstract, the timing views at SS, TT and FF, the routed
netlist with and without fill, tap, decap and tie cells, the SPEF of each corner that sign-off extracted,
and the constraints of each mode, with a ``manifest.rst`` that names the run, the checkout and each file's
source and hash. ``make handoff`` builds both levels, ``make handoff-LEVEL`` one.

The rules read the routed results as they stand and never rebuild them. Each level's folder is keyed on the
content of its inputs, because the layout stages are keyed on the settings words as well, and a call with
other words (``THREADS=4``) would otherwise start the whole layout again.

The partition's abstract, timing views and stream are copied from ``build/icache/partition/``, the set that
the top was laid out, streamed and signed off with. The top's abstract is written by ``abstract.tcl`` with
``FLOW_ABSTRACT_OPEN_TRACKS=1``, which cuts each reserved M6 and M7 track of the die out of the
obstructions, by its width and the spacing on either side. ``abstract_tracks.py`` then holds the abstract to
the track grid of the routed DEF and fails on any obstruction or pin over a reserved track and on a supply
pin off M9. The top's timing views are written by ``views.tcl`` as the partition's are, one corner to a
session, with the partition's view of that corner. ``flow/handoff/sdc.tcl`` reads each mode's constraints on
the final database at both corners with the final parasitics and writes them out, so that the port budgets
name the reference register that the sign-off tool's SDC procedure chose and need no such procedure at the chip. The kit's
extraction rules have one corner, so the three SPEF files of a level hold the same extraction.

``make dfm-doc`` runs ``check-dfm`` and writes ``doc/dfm.rst``, the compliance report for chip
integration. ``make integration-figures`` writes the generated tables of the integration notes into
``doc/figures/``.

Changes on the routed top
-------------------------

A change asked for on a finished layout can be made as an ECO. The document
"Invalidation-done interrupt (release 1.1)" describes the one of release 1.1,
whose patches, scripts and sign-off configuration are in ``eco/inv_done_irq/``.
The RTL now holds that change and both levels are laid out from it, so those
files are outside the build and CI, and they run at commit ``3469137``. There
make applies the patches to copies under ``build/icache_inv_irq/src/``,
synthesizes them with the frozen script, compares that netlist with the routed
one (``scripts/eco_compare.py``) and applies the edit list to the routed,
filled top of release 1.0.1.

Not yet covered
---------------

Both levels are routed, filled and streamed to GDS in one ``make signoff``
from a clean clone (r32). The partition passes the sign-off tool's whole run.
The top fails one item of it: the timing repair of its clock-tree stage
removed the only buffer behind ``gpu_rst_n``, and no step keeps or restores a
buffer behind an input port after a repair. Two own checks fail and stand in
``signoff/pending`` with their figures: the partition's and the top's timing
views, which are optimistic against flat timing at a few ports. The skew over
both levels meets its limit at SS with 9.1 ps to spare, with the partitions'
clocks delayed by two buffers to make up for a late tail in the partition's
own tree, whose cause was not traced. The trunk repair, which runs after the
routed timing repair, takes a net's double spacing away without balancing the
tree again. The timing of
the macros rests on their typical view, so every slack that involves them is
an estimate.
