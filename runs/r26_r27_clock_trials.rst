r26 and r27: the SRAM clock feed and the trunk repair, tried on both levels
===========================================================================

Both runs went from the RTL through sign-off of both levels on commits that
did not land; their commits and build folders were not kept, so this record
has no picture and no report excerpt. The figures are those written down
when each run ended. Run r28 redid both changes, with the further mends
below, from landed commits.

r26: the partition's SRAM clock buffers fed a level higher
-----------------------------------------------------------

The partition's SRAM clock buffers hung from the net two levels above their
nearest leaf buffer's output instead of one (``clock_macro_feed_levels``).
The SRAM input paths had at least 260 ps of setup slack in r25, and the
earlier clock adds hold slack on their output paths.

- Partition: SIGNOFF PASS, setup +17.2 ps at the output ports, hold +13.3 ps
  at FF. Its sinks spread over 67 ps instead of 102.
- Top: the route stage's trunk repair found the clock port's net and the
  trunk root's net 1.1 and 0.3 um off M6-M7, and moved every buffer load of
  those nets to their drivers, however far. The west and east branch
  buffers went from the middle of their branches to the root, which put the
  partitions' clock pins 49 ps apart: skew over both levels 116.3 ps at SS,
  hold at the top +7.7 ps on the kit's extraction. The run was stopped
  before the top's sign-off.

r27: the trunk repair bounded
-----------------------------

The repair moved only loads within ``clock_join_far`` (4 um) of their
driver.

- Both levels SIGNOFF PASS: the top at setup +36.5 ps and hold +16.0 ps;
  the partition as in r26, cell area 4,920.6 um2, power 34.13 mW.
- Own checks: skew over both levels 84.4 ps at SS, 63.1 ps at TT, 52.9 ps at
  FF, within 100; the partition's views within 1 ps at every pin; scan
  shift, flat timing, SLVT, stacked drop and floorplan pass.
- The DFM check failed on two trunk nets of the top: the clock port's net,
  1.06 um off its layers beside the port, and the trunk root's net, which
  the repair had routed again although it moved none of its loads, about
  23 um off its layers against 0.3 um before. The cause found afterwards by
  reading the repair: the incremental global route writes every net's
  guides afresh, without the lift onto the trunk layers, and the repair
  routed on those guides.
- The top's views failed at the same three ports as before.

What r28 changes on top of these
--------------------------------

- The repair routes again only the nets on the pins of buffers that it
  moved, and lifts their guides first.
- A trunk net still off its layers is routed again alone without its double
  spacing: with it, a net on M6 has two tracks of each five between the
  reserved ones, the two side by side, and a one-track move between them on
  the trunk layers needs two cuts closer than the cut spacing allows.
- The route stage stops, with the database written, if any trunk net stays
  off its layers.
- The top's tree root buffer stands with its input under the clock port,
  locked, instead of at the nearest free place 1.1 um aside.
