Implementation plan
===================

The block is the shared instruction cache of one GPU cluster. Eight shader
cores fetch 16-byte blocks by virtual address and ASID from a 32 KB,
virtually tagged, 4-way cache of four address-interleaved banks. A miss is
translated by a 16-entry TLB and two page walkers with a walk cache, and the
line is read from the cluster L2 over the fill port. Faulting fetches are
parked in a replay queue until the driver replays or aborts them over an
AHB-Lite slave. The block is built in ASAP7 at 850 MHz under the product's DFM
rules, in two levels: the partition ``icache_bank``, placed four times
(``u_bank0`` to ``u_bank3``, west to east), and the top ``icache``.

The ports and registers are defined in the interface specification and the
units and their buses in the microarchitecture document. The flow and the
derivation of the floorplan's sizes are in the implementation flow document.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - ``gpu_clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, in functional mode
   * - ``fab_clk``
     - 400 MHz (2.5 ns), asynchronous, AHB-Lite only
   * - Scan shift
     - both clocks at 100 MHz, full scan, with clock gating
   * - Uncertainty
     - setup 35 ps on ``gpu_clk`` and 75 ps on ``fab_clk``; hold 8 ps, at SS and FF
   * - Port budgets, from the mean clock arrival at the registers
     - fetch ports 410 ps, fill port 650 ps, AHB-Lite 1,250 ps
   * - Hit latency
     - at most 9 cycles port to port (8 planned); allocation in one cycle
   * - Sustained rate, eight cores hitting across the banks
     - at least 3.2 fetch blocks per cycle, with every core keeping eight
       fetches to cached lines outstanding, in sequential streams or to random
       banks
   * - Partition utilization
     - 52%; channels between partitions at most 12 um
   * - SLVT cells
     - at most 32% at each level
   * - ``gpu_clk`` tree
     - skew at most 100 ps, insertion delay at most 600 ps, over both levels
   * - Static IR drop
     - 2.5% per rail, shared as 1.0% in a partition and 1.5% at the top, with 6 mW per
       256x128, 2.5 mW per 128x64 and 1.2 mW per 32x46 macro
   * - DFM rules
     - no wire on a reserved track, no clock trunk off its layers, padding on every qualifying cell
   * - Size
     - about 23,000 cells per partition and 18,000 for the top's own logic; 26 SRAM macros

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Macros
     - Routing layers
   * - ``icache_bank``
     - tag pipeline, LRU, MSHR file and target pool, fill sequencer, sweeps
     - four ``fakeram_32x46`` (tags), two ``fakeram_256x128`` (data)
     - M1 to M6
   * - ``icache``
     - request buffers, allocator, crossbars, translation, fill unit, replay
       queue, AHB-Lite slave, registers
     - one ``fakeram7_128x64`` (walk cache), one ``fakeram_32x46`` (replay
       queue), and the four partitions
     - M1 to M7, with M8 and M9 for power

The macros have a typical view only, so their timing carries a 10% derate and
every figure that rests on it is an estimate. The line entries per bank
(``MSHR_ENTRIES``, 16 planned, 16 to 20 accepted) move the size most. The
target pool holds the smaller of four targets per line entry and the 64
fetches that the ports can have outstanding. A larger pool has targets that no
fetch can ever take, and a smaller one would let a miss find no free target
(design review R4), which is why fewer than 16 line entries are refused at
elaboration. At 17 entries the pool holds 64 targets. The partition is built
with 17, which gives 21,495 standard cells at synthesis against the planned
23,000 (the sign-off tool's count, macros aside, run r14). Before the pool was
capped, the same 17 entries gave 22,675 cells with 68 targets (run r06).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
     - Domain
   * - ``gpu_clk``
     - 1.176 ns
     - 10 ns
     - 35 ps, 8 ps
     - everything but the AHB-Lite slave
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - the AHB-Lite slave and its side of the crossing

The clocks keep these names in both modes. The modes are ``func`` and
``shift`` (``scan_en`` and ``test_mode`` high). The two clocks are
asynchronous. Every crossing is a four-phase handshake or a two-flop
synchronizer behind a wrapper, timed by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``.

Each reset is asserted asynchronously and released by a synchronizer of two
flops in its own domain, followed by two plain flops, so that every register
behind it sees both edges of the reset synchronously. The kit's scan flops have
no asynchronous reset, so every other register resets synchronously. Each
partition gets its reset from its own register in the top.

Full scan uses nine chains: chains 0 to 7 on ``gpu_clk``, each through one of
the two chains of a partition, and chain 8 on ``fab_clk``. The flops are
swapped to scan flops after the floorplan and stitched after the first global
placement, one clock branch at a time (runs r09 and r12). No chain ends on a
synchronizer's first stage. Clock gates are the kit's ICG cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``.

Floorplan
---------

The die is a strip about four times as long as it is tall, between the two
rows of shader cores. Each long edge carries its row's fetch ports in core
order, and the east edge the fill port and the AHB-Lite slave.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Partition row
     - ``u_bank0`` to ``u_bank3``, west to east, centred on the strip
   * - North band
     - port stages 0 to 3 and their response muxes, the north response and
       request buses, the miss buses to the east end
   * - South band
     - the same for ports 4 to 7, and the fill bus
   * - Centre
     - request buffers and allocator, in the north band over the channel
       between ``u_bank1`` and ``u_bank2``
   * - East end
     - translation unit, walk cache, replay queue, fill unit, AHB-Lite slave
       and registers
   * - West end
     - scan and test logic, decap

The partitions own M1 to M6, so the top's long horizontal wires run in the
bands. Inside a partition the two data macros stand against the west and east
edges with their pins facing inward, the four tag macros sit at the centre of
the north edge next to the request pins, and the MSHR file and the compare lie
between them. The response pins are on both long edges at the centre, and the
miss and fill pins face the bands.

The reserved tracks are the same tracks in both levels: partition origins sit
on multiples of 0.32 um in y (five M6 pitches) and 0.256 um in x (four M7
pitches) from the die's track origin, and both levels choose the reserved
tracks by their index in the die.

Power grid
----------

M1 and M2 rails; M5 and M6 straps in a partition; M7, M8 and M9 at the top. A
strap on M6 or M7 must leave the reserved tracks empty and keep 0.072 um to a
wire on them, which only the minimum width (0.032 um) does, so the straps on
those layers are groups of minimum-width wires on free tracks. The bulk of the
grid is on M5 in a partition and on M8 and M9 at the top. M7 straps drop the
top grid onto the partitions' M6 pins.

Grid over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition draws 33.7 mW in its own sign-off run (r14), which is 48.2 mA
on each rail at the typical 0.70 V. The four partitions draw 193 mA of the
top's 220 mA (154 mW). A partition takes its current through 36 supply pins
of each net, minimum-width M6 wires across its whole width in groups of four
every 5.12 um. Sign-off's solver draws the whole current of a pin, 1.34 mA,
at the middle of the pin, so the top must feed the middle of every partition,
and the rest of a partition's width carries almost none of its current. The
grid over the partitions is therefore built around their middles:

- M7: every free track within 1.28 um of the middle carries a minimum-width
  wire, VDD and VSS in turn, with a via to every pin and every M8 strap of its
  net. Elsewhere the groups of three wires every 2.56 um stay, and the other
  free tracks are left to the top's signals.
- M8: straps of 0.472 um, VDD and VSS in turn 0.04 um apart, over the whole
  die. A VDD strap and a VSS strap meet over the middle of each group of the
  partition's pins, so every pin lies under a strap of its own net or within
  0.06 um of one. Straps narrower than 0.5 um keep the LEF's 0.04 um spacing,
  which a wider strap would raise to 0.5 um. The kit's DRC deck asks more
  beside such straps (M8.S.6 and M8.S.8), but sign-off does not judge those
  rules, since stock blocks break them too.
- M9: a pair of 1.6 um straps, VDD and VSS 1.0 um apart, centred on each
  partition, and further pairs every 17.28 um, eight to a partition pitch.
  Sign-off holds the M9 pins at the supply.

The resistances on the way into the middle of a pin are those of sign-off.
The drops below are taken along the path of the current into the worst pin by
``scripts/ir_layers.py`` from sign-off's current and voltage files. The
"tap" is the piece of the pin between its middle and the nearest node of the
solver's grid.

.. list-table:: Drop at the middle of the worst partition, VDD
   :header-rows: 1

   * - Part
     - Resistance
     - Run r07
     - Run r08
   * - Pin (M6, 0.032 um), tap and run to the vias
     - 11.9 ohm/um
     - 22.9 mV
     - 2.1 mV
   * - V6
     - 8.2 ohm a cut
     - 0.5 mV
     - 0.5 mV
   * - M7 (0.032 um)
     - 12.5 ohm/um
     - 3.8 mV
     - 0.2 mV
   * - V7
     - 8.2 ohm a cut
     - 0.4 mV
     - 0.6 mV
   * - M8
     - 0.25 ohm/um a 1.6 um strap (r07), 0.85 ohm/um a 0.472 um strap (r08)
     - 0.0 mV
     - 0.3 mV
   * - M8 to M9
     - 0.032 ohm (196 cuts, r07), 0.11 ohm (56 cuts, r08)
     - 0.1 mV
     - 0.1 mV
   * - Total
     -
     - 27.7 mV (3.96%)
     - 3.84 mV (0.55%)

With this grid sign-off read 3.84 mV (0.55%) on VDD and 3.99 mV (0.57%) on
VSS at the middles of the partitions when it was first routed (run r08). In
the run of record it reads 3.83 mV (0.55%) on VDD and 3.98 mV (0.57%) on VSS
at ``u_bank0``, 6.5 mV under the top's share of 10.5 mV, and with the
partition's own drop the stacked drop is 1.15% on VDD and 1.12% on VSS against
2.5% (run r14). More than half of what remains on VDD lies in the pin itself,
between its middle and the nearest node of the solver's grid, which the top's
grid cannot shorten.

Clock tree
----------

``gpu_clk`` enters at the middle of the north edge. An H trunk on M6 and M7
feeds the four partition clock pins, each at the middle of its partition's
north edge, and the top's registers have a tree of their own from the same
pin, balanced against the partitions' insertion (run r07). Each partition
builds its own tree with its trunk on M5 and M6. The SRAM clock pins are hung
on the register tree. Insertion delay and skew are measured over both levels,
to every register and macro clock pin.

Hit pipeline
------------

Edges are counted from the edge that transfers the request (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Distance covered before it
   * - 0
     - request buffer at the centre
     - up to half the strip after the 410 ps input budget
   * - 1
     - grant and selected request
     - allocation, in one cycle
   * - 2
     - bank input register
     - from the centre to the partition, up to about 300 um
   * - 3
     - tag macros capture the set
     - inside the partition
   * - 4
     - hit way and tag result
     - tag compare
   * - 5
     - data macro captures the block address
     - MSHR match and miss handling in parallel
   * - 6
     - bank output registers, north and south copies
     - data macro read
   * - 7
     - port stage response register, beside the core's pins
     - up to the whole strip and the 4:1 response select
   * - 8
     - the core samples the response
     - the 410 ps output budget

That is eight cycles against the limit of nine. The plan first had the core
sample the bank's output registers directly, in eight cycles counted from the
core's launch edge. Counted from the transfer edge that made seven cycles, and
the response then had to cross up to 450 um of the strip and the response
select within the 731 ps left by the output budget and the uncertainty. At the
slow corner a repeated M6 wire costs about 1.36 ps/um (610 ps for 450 um), and
the bank's clock-to-output and the select add about 150 ps, so the path could
not close. The port stage register gives the crossing a whole cycle, and the
port drives its pins from a register.
