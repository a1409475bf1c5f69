r02: partition placement with the response register at the port
================================================================

The same partition RTL with the response budget of 700 ps (the top now
registers each port's response). Placement met the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Response output delay
     - 1,060 ps
     - 700 ps
   * - WNS
     - -44.8 ps
     - +1.2 ps
   * - TNS
     - -4,322 ps
     - 0
   * - Placed utilization (detailed placement)
     - 63%
     - 63%

::

   4_place wns 1.2 ps tns 0.0 ps
   Design area 7290 um^2 63% utilization.

.. image:: images/r02_icache_bank_place.png

The data macros stand against the west and east edges with their pins facing
inward, and the four tag macros at the centre of the north edge. The cyan
lines are the M5 straps.
