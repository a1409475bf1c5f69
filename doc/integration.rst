Integration notes
=================

The cache is one hard block per cluster, placed as a strip between the two
rows of four shader cores. It contains four hardened ``icache_bank``
partitions, and is delivered with its own GDS, LEF, Liberty, netlist, SPEF and
SDC.

Placement and pins
------------------

Fetch port ``i`` of core ``i`` has its pins grouped at the middle of that
core's quarter of an edge: cores 0 to 3 on the north edge and 4 to 7 on the
south edge, west to east. The fill port and the AHB-Lite slave are on the east
edge, ``gpu_clk`` and ``gpu_rst_n`` at the middle of the north edge, the fabric
clock and reset on the east edge, and the scan ports on the west edge. The
block uses M1 to M7 for signals and M8 and M9 for its power grid. Every fourth
M7 track and every fifth M6 track is left empty over the block for the
cluster's L2 routing, counted from the die's track origin.

Clocks
------

``gpu_clk`` (850 MHz) and ``fab_clk`` (400 MHz) are asynchronous to each
other. Input and output delays of the block are budgeted from the mean clock
arrival at its registers: 410 ps on the fetch ports, 650 ps on the fill port
and 1,250 ps on the AHB-Lite ports. In scan shift both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` high.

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
- After ``gpu_rst_n`` is released, the L2 must have returned every beat of the
  reads that it accepted before the reset within 256 ``gpu_clk`` cycles,
  counted from the fifth edge after the release. The cache accepts and discards
  them during that time and issues no read. A beat that arrives later would be
  taken as part of a new read with the same ID.

Resets
------

``gpu_rst_n`` and ``fab_rst_n`` are asserted asynchronously and must be held
low for at least eight cycles of their clock, with the clock running. The
block releases each synchronously in its own domain. Either reset may be
asserted alone; the outcome is in the interface specification.

Driver sequence
---------------

After a reset the driver waits for ``STATUS.INIT_BUSY`` to fall, writes the
context slots, and enables the interrupts. To change a mapping it writes the
tables, writes ``INV_CMD`` with the ASID (or rewrites the context slot) and
polls ``STATUS.INV_BUSY`` until it falls. On a fault interrupt it reads
``QUEUE_VALID`` and the queue entries, mends the tables, and writes
``REPLAY_CMD`` for each entry, then clears ``IRQ_STATUS``.
