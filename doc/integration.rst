Integration notes
=================

The cache is one hard block per cluster, placed as a strip between the two
rows of four shader cores. It contains four hardened ``icache_bank``
partitions, and is delivered with its own GDS, LEF, Liberty, netlist, SPEF and
SDC.

The tables marked as generated are written by ``make integration-figures``
from the hand-off abstract, the sign-off reports and the project's own checks,
and each names the run that its figures come from. The rest of this document
holds requirements, which change only with the design.

Placement and pins
------------------

The block is a rectangle with its origin at the lower left corner. The four
partitions stand in a row across its middle.

.. include:: figures/integration_outline.inc

Fetch port ``i`` of core ``i`` has its pins grouped at the middle of that
core's quarter of an edge: cores 0 to 3 on the north edge and 4 to 7 on the
south edge, west to east. The fill port and the AHB-Lite slave are on the east
edge, ``gpu_clk`` and ``gpu_rst_n`` at the middle of the north edge, the fabric
clock and reset on the east edge, and the scan ports and ``test_mode`` on the
west edge. North and south pins are on M5, east and west pins on M4.

.. include:: figures/integration_pins.inc

The block uses M1 to M7 for signals and M8 and M9 for its power grid. The
abstract obstructs every layer over the whole outline, except the reserved
tracks below.

Reserved tracks
---------------

Every fifth M6 track and every fourth M7 track of the block is left empty for
the cluster's L2 routing, counted from the block's first track. The partitions
sit on multiples of five M6 pitches in y and four M7 pitches in x, so the same
tracks are free over them. A track is reserved by its index, so the chip's
track grid on M6 and M7 must line up with the block's, which holds when the
block's origin sits on a multiple of 0.32 um in y and 0.256 um in x from the
chip's track origin.

.. include:: figures/integration_tracks.inc

The abstract leaves each reserved track open by the wire width and the 0.032 um
spacing on either side (0.096 um in all), since the block may use the tracks on
either side with minimum-width wires. An L2 wire on a reserved track must be of
minimum width. The hand-off rule checks the abstract against the block's own
track grid and fails if any obstruction or pin covers a reserved track. The DFM
compliance report gives the check of the routed layout.

Power
-----

The block is fed at its M9 straps, which run over the full height and are its
supply pins. The chip's grid must join every strap. The straps of each net are
17.28 um apart, with a ``VDD`` and ``VSS`` pair centred on each partition, and
each net has one more strap over the replay queue at the east end (run r14).
Each partition is fed from the top's grid at its own M6 pins.

.. include:: figures/integration_supply_pins.inc

The current is that of the workload test at the typical corner, with the
activity of that test, and flows in at ``VDD`` and out at ``VSS``. The drop
is the static drop below the block's M9 pins with ideal supplies at every pin,
so the chip's own drop above the pins adds to it.

.. include:: figures/integration_supply.inc

The static drop is shared as 1.0% in a partition and 1.5% at the top, 2.5% per
rail for both levels stacked. Both levels meet their shares, and the stacked
drop meets its limit on both rails (run r32, table above).

Clocks
------

``gpu_clk`` (850 MHz) and ``fab_clk`` (400 MHz) are asynchronous to each
other. ``gpu_clk`` enters at the middle of the north edge and reaches the
registers and SRAM clock pins of both levels through one tree. Its insertion
and skew below are measured over both levels, to every register and macro
clock pin. ``fab_clk`` stays in the top's east end.

.. include:: figures/integration_clocks.inc

The limits are 600 ps of insertion and 100 ps of skew at every corner, and
both hold at every corner (run r32, table above). The skew leaves 9.1 ps at
SS: it runs from the partitions' output registers, which the tree clocks early
for their port budgets, to the partitions' latest registers, since the top
delays each partition's clock pin by two buffers (52.0 ps). Both clocks are propagated in the hand-off SDC. In scan shift both run at
100 MHz.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers. The hand-off SDC names the register whose clock pin is nearest that
mean as the reference of each delay (``-reference_pin``), so that the budgets
hold with the block's own insertion. Inputs are taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF. The minimum delay
of every port is 0.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - fetch ports (``fetch_*``)
     - ``gpu_clk``
     - 410
     - 410
     - 731
   * - fill port (``l2_*``)
     - ``gpu_clk``
     - 650
     - 650
     - 491
   * - AHB-Lite slave (``ahb_*``)
     - ``fab_clk``
     - 1,250
     - 1,250
     - 1,175
   * - ``gpu_rst_n``, ``fab_rst_n``
     - own clock
     - 0, with a maximum delay of one period and no hold check
     -
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``gpu_clk`` (chain 8 on ``fab_clk``)
     - 40% of the period
     - 40% of the period
     -

The room left inside the block is the period less the budget and the setup
uncertainty (35 ps on ``gpu_clk``, 75 ps on ``fab_clk``). In ``shift`` every
functional port has 40% of the 10 ns period on each side. ``scan_en`` has two
``gpu_clk`` periods to reach every flop in ``func``, which holds only because
it switches between shift and capture with at least a shift period to settle.

Resets
------

``gpu_rst_n`` and ``fab_rst_n`` are asserted asynchronously and must be held
low for at least eight cycles of their clock, with the clock running. The
block releases each synchronously in its own domain. Either reset may be
asserted alone. The interface specification gives the full outcome. In the
routed top of run r32, ``gpu_rst_n`` drives an inverter and the two flops of
its synchronizer with no buffer behind the port, against the sign-off rule of
a buffer behind every port, which stays open for this run.

.. list-table:: One reset alone, as seen at the ports
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While asserted
     - After release
   * - ``gpu_rst_n``
     - Within four ``gpu_clk`` cycles ``fetch_req_ready``, ``fetch_rsp_valid``, ``l2_req_valid`` and
       ``l2_rsp_ready`` are low. Outstanding fetches are dropped without responses and L2 reads in flight are
       abandoned. ``l2_req_valid`` may be withdrawn unaccepted in the first four cycles. The registers return
       to their reset values, and the AHB-Lite slave answers ERROR to every transfer until the ``gpu_clk``
       side is out of reset.
     - From the fifth edge the block initializes for 256 cycles with ``l2_rsp_ready`` high, discarding every
       beat, and ``STATUS.INIT_BUSY`` high. ``fetch_req_ready`` rises when that has ended, and only then can
       ``l2_req_valid`` rise.
   * - ``fab_rst_n``
     - Within four ``fab_clk`` cycles ``ahb_hreadyout`` is high and ``ahb_irq`` low. A register access that
       was crossing is abandoned. The fetch ports and the fill port go on as before.
     - The slave takes a transfer in the first cycle after the pin rises and holds ``ahb_hreadyout`` low
       until its own logic is released four cycles later, and until an abandoned access has cleared.

Scan and test
-------------

The block has full scan with nine chains. Chains 0 to 7 run on ``gpu_clk``,
each through one of the two chains of a partition, and chain 8 runs on
``fab_clk``. Every chain starts and ends at the west edge. In shift
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz. In
functional use both are low. The clock gates take ``scan_en`` as their test
enable, so they pass the clock throughout shift. ``test_mode`` takes each
reset pin straight past its synchronizer, so that the tester controls the
reset.

.. include:: figures/integration_scan.inc

Every scan flop has an inverting output, so the data inverts at each stage. The
length of a chain is its flop count, and ``scan_en`` must keep each value for
two ``gpu_clk`` cycles around every change.

Typical-only SRAM views
-----------------------

The kit's SRAM macros (``fakeram_32x46``, ``fakeram7_128x64`` at the top and
``fakeram_256x128``, ``fakeram_32x46`` in each partition) have one Liberty
view, at the typical corner. Every corner reads that view, with a derate of
10% early and late on the macros in place of the 5% of the cells. These
figures therefore rest on it and are estimates:

- every setup and hold slack of a path that starts or ends at a macro, at SS and FF, and the same arcs in the
  block's and the partition's timing views;
- the power and current in the table above, of which the macros draw most (31.3 of the 33.7 mW of a
  partition in run r14);
- the static drop, which follows that current.

The partition's timing views are compared with its own netlist and
parasitics by ``make check-partition-model``. Both sides read the same
SRAM view, so the comparison says nothing of it.

Timing views
------------

The block's timing views are written one corner to a session from the top's
netlist and parasitics, with each partition timed by its own view of that
corner. Where a partition's view is more optimistic than its netlist, the
block's views carry that into the paths that cross a partition's edge. ``make
check-partition-model`` times the top both ways and compares the worst path
through every partition pin.

.. include:: figures/integration_views.inc

The partition's views are written from an extraction equal to the sign-off
tool's, and their early tables take the edge as it reaches the loads inside
the partition, so that early and late arcs bracket any driver at the top.
Two effects remain that these views do not carry.

- The views are written as NLDM tables, which give each output's delay and
  slew against a lumped load, so the top's timer rebuilds the partition
  driver's waveform from them. Liberty's current-source (CCS) driver models
  could carry that waveform, but the timing model writer writes NLDM tables
  only and the kit's cell libraries are NLDM only, so no CCS view can be built
  here. OpenSTA, the timer of the flow and of sign-off, has a delay calculator
  for CCS tables (``ccs_ceff``), which finds none to read. On a long
  top wire the slew at the far end can differ from flat timing by up to
  8.5 ps, and setup after a partition output can then read up to 2.8 ps
  optimistic at SS (run r32, table above), and hold up to 1.1 ps at SS (run
  r25). Add 3 ps to the setup and 1.5 ps to the hold requirements of paths
  that start at a partition output, or time those paths flat.
- The top's port budgets count from the register nearest the mean clock
  arrival. A session with the partitions as views picks it among the top's
  registers alone, and flat timing among those of both levels. The flow
  allows for the difference with its hold margin of 20 ps at the top.

The flat timing of both levels meets setup and hold at SS and FF (own check,
run r32). No port of the block is timed through a partition's view alone,
since every fetch port and the fill port meet a register of the top first.

``make check-top-model`` times the block's own views at SS and FF in a harness
that holds one instance of the block, under the block's constraints with the
port budgets resolved as in flat timing, and compares every port's worst
setup and hold slack with flat timing of the routed block. The ports bounded
by ``set_max_delay -ignore_clock_latency`` (``gpu_rst_n``, ``fab_rst_n``,
``scan_en``, ``test_mode``) cannot be expressed by a view, whose arcs count
from the clock pin: at these ports the clock insertion given by the view's
clock tree path must be added to the view's arc. Each arc is judged at the
constraints' drive (BUFx4_ASAP7_75t_R), load (4 fF) and clock slew only.

Hand-off files
--------------

``make handoff`` writes the files of each level into ``build/handoff/icache``
and ``build/handoff/icache_bank``, each with a ``manifest.rst`` that lists
every file with its source, size and hash, the run and the checkout. The
partition's abstract and timing views are those that the top was laid out and
signed off with.

Requirements on the cores
-------------------------

- A core holds a request until it is accepted and never reuses an ID that is
  outstanding. It takes a response in the cycle it is valid: there is no
  ready.
- A core must treat every outstanding fetch as lost when ``gpu_rst_n`` is
  asserted, because the cache drops them without responses.

Requirements on the L2
----------------------

- A line read returns exactly four beats in address order (bits 5:4 of the
  address 0 to 3), the last with ``l2_rsp_last``. A single read returns one
  beat. Beats of different reads may interleave, and a beat with
  ``l2_rsp_error`` still counts as one of the read's beats.
- ``l2_rsp_ready`` is low only while the cache is in reset. The L2 must not
  rely on it being low at any other time, and it is high for every beat after
  the reset.
- A request on ``l2_req_valid`` can be withdrawn unaccepted in the first four
  cycles after ``gpu_rst_n`` is asserted.
- After ``gpu_rst_n`` is released, the L2 must return every beat of the reads
  that it accepted before the reset by edge 261, counting the first
  ``gpu_clk`` edge with ``gpu_rst_n`` high as edge 1. The cache accepts and
  discards the beats taken at edges 6 to 261 and issues no read before then.
  A beat that arrives later would be taken as part of a new read with the same
  ID.

Driver sequence
---------------

After a reset the driver waits for ``STATUS.INIT_BUSY`` to fall, writes the
context slots, and enables the interrupts. To change a mapping it writes the
tables, writes ``INV_CMD`` with the ASID (or rewrites the context slot) and
polls ``STATUS.INV_BUSY`` until it falls. From release 1.1 (``ID`` revision 1)
it can instead clear ``IRQ_STATUS`` bit 2, enable that bit in ``IRQ_ENABLE``,
start the invalidation and wait for ``ahb_irq``. A driver that serves both
releases reads the revision field of ``ID`` first, since bit 2 reads zero in
release 1.0.1. On a fault interrupt it reads
``QUEUE_VALID`` and the queue entries, mends the tables, and writes
``REPLAY_CMD`` for each entry, then clears ``IRQ_STATUS``. A fault parked
after its read of ``QUEUE_VALID`` keeps ``IRQ_STATUS`` bit 0 set through the
clear, so ``ahb_irq`` stays high and the driver serves the queue again.
