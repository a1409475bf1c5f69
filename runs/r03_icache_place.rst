r03: first placement of the top
===============================

The top was synthesized with the partitions as black boxes (20,728 cells in
the first synthesis, before the port-stage response registers) and placed on
the 730.88 x 182.72 um strip with views of the placed partition.

Four failures in the first attempts were traced and fixed before this run:

- The scan enable spans the whole strip and cannot settle in 60% of a period
  in functional mode. It has a two-cycle multicycle path there, with its
  reason in the scan constraints.
- Chains cut into blocks ended up to 600 um from their scan outputs
  (-455 ps). The top's flops are now dealt to the chains along a loop, so every
  chain starts and ends at the west edge.
- Buffers added by the placer joined their driver's region and were held at
  its edge (-303 ps). The regions now guide only the first global placement.
- With the request buffers of ports 4 to 7 in the south band, the allocation
  loop crossed the partition row three times (-370 ps after global route). All
  eight buffers now sit in the north band beside the allocator.

::

   4_place wns 73.6 ps tns 0.0 ps
   Design area 52955 um^2 40% utilization.

The closest endpoints are the translation results into ``u_bank1`` and
``u_bank0`` (+74 and +85 ps), which cross about 450 um from the east end, and
port 3's response registers (+93 ps). The first global route overflows by 3
tracks, all on M6 in one gcell, at 12.6% average use, which confirms the band
heights of the implementation flow document.

After global routing the worst slack is -211 ps (TNS -2.5 ns). The worst path
runs from ``u_bank0``'s response output to port 3's register through ten
BUFx2 repeaters, about 2 ps/um against the 1.36 ps/um of the budgets. The
repair after global routing must use stronger repeaters and M6 for these
buses, which also brings the 18,107 buffers of this run down.

.. image:: images/r03_icache_place.png

The picture shows the M8 and M9 grid over the strip and the four partitions
in a row.

Not checked: the clock tree, detailed routing, the top's equivalence, a scan
shift simulation, and IR drop at the typical corner (the drop estimate of
1.21% on VDD against the 1.5% share used slow-corner power).
