r05: the top routed and run through sign-off
============================================

The top of r03 was taken through its clock tree, global and detailed routing,
fill and GDS on views of the routed partition of r04, and then through a whole
run of the sign-off tool (``build/signoff/icache``). The run used the bench as
it stood before the mutant tests and the crossing entries were added, so its
mutant and crossing figures are superseded.

After r03 the response and translation buses missed by 211 ps after global
routing on chains of BUFx2 repeaters. The buses are now held to M6 and M7 by
layer ranges that repair sees, and repaired with stronger repeaters:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Notes
   * - placement (ideal clocks)
     - +92.2
     - 0
     -
   * - clock tree
     - +39.5
     - 0
     -
   * - first global route
     - -128.5
     - -4,362
     - before the bus repair
   * - global route
     - +43.0
     - 0
     - overflow 3 tracks
   * - detailed route, fill
     - +82.6
     - 0
     - 0 router markers

Sign-off figures of the top, with the partitions timed by their Liberty view:

::

   setup_slack_func_SS_ns 0.101441   hold_slack_func_FF_ns 0.012694
   port_skew_ns 0.018   clock_latency_ns 0.448   drc_violations 0   router_violations 0
   lines_percent 98.2   branches_percent 97.0   power_mw 19.6
   FAIL  ir   drop/VDD 2.8391 % (at most 1.5), 19.9 mV at u_translation.u_replay_queue.u_sram.u_macro
   FAIL  ir   drop/VSS 2.1161 % (at most 1.5), 14.8 mV at the same macro

Flat timing over both levels, the project's own check on the routed netlists
and parasitics of the flow, gives +20.4 ps of setup at SS and +1.6 ps of hold
at FF in functional mode. On that layout the skew of ``gpu_clk`` over both
levels was 149.5 ps at SS against 100 ps, and the insertion 589.4 ps against
600 ps, with the partitions hung five levels down the register tree. The
partitions now have an H trunk of their own from the clock pin, each
partition pin delayed 60 ps after the tree is built to centre the two levels.
The layout tool's flat report of that layout gives 526.8 ps of insertion and
121.8 ps of skew at SS. The partitions alone spread from 405 to 527 ps, from
their early-clocked output registers to their data-macro clock pins, so the
top cannot meet the skew limit on its own.

The drop peaks at the replay-queue macro at the east end of the strip, which
draws its current from one M8 strap through a few via stacks on minimum-width
M7 and M6 wires. The flow's own estimate on the placed top had been 1.21%,
with slow-corner Liberty power. The proposed fix, not yet tried, puts M6 and M7
group wires on every free track over the two east macros. The top's
equivalence and crossing checks, which stopped on an ``[[inserted]]`` entry and
on missing ``[[crossing]]`` entries, pass in a later run of those checks alone
(``build/signoff/icache.fix``). Every failing item is listed in
``signoff/pending``.

.. image:: images/r05_icache_route.png

The picture shows the placement density of the routed top, with the four
partitions in a row.
