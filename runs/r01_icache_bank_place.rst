r01: first placement of the partition
=====================================

The first synthesis of ``icache_bank`` gave 21,145 cells (6,627 registers,
8.3% SLVT) against the plan's 23,000. At 52% utilization, counted with the
one-site padding of every cell with five or more signal pins, the partition
came out at 122.368 x 95.04 um rather than the plan's 95 x 94 um, because the
padded cell area is 4,381 um2, not 2,900. Placement reached 54.1% utilization.

Every failing endpoint was a partition output. The response outputs had an
output delay of 1,060 ps, which left the bank 81 ps of the 1,176 ps period, and
the shortest possible path took about 90 ps.

::

   rsp_n_data  flop clock to output   62 ps
               inverter after flop     12 ps
               port buffer             25 ps
               wire                    27 ps
   4_place wns -44.8 ps tns -4322.0 ps

The inverter follows from the kit's scan flop, which has only an inverted
output. No logic path inside the partition failed. The response budget was the
fault: with about 1.36 ps/um of repeated wire at the slow corner, the top
needed about 610 ps to carry a response over 450 um of the strip, and 731 ps
remain after the 410 ps output budget and the uncertainty, so no split of the
cycle served both levels.

The fix was in the RTL: each port's response is now registered at its port
stage beside the core's pins, so the response crosses the strip in a cycle of
its own (see the hit pipeline of the implementation plan). The partition's
response outputs then need 700 ps of output delay. Run r02 follows.

What was not checked: clock tree, routing, the top.
