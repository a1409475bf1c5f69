r09: the partition's scan chains stitched by clock branch
=========================================================

The partition's hold repair was broken down by the pins that each hold buffer
delays (``make icache_bank-hold-classes``, ``scripts/hold_classes.tcl``), first on
the routed database of r06. Its chains were then stitched one clock branch at a
time, and the partition was taken through its own flow to fill, on the RTL of
r06 (22,681 cells) and again on the 64-target pool (21,651 cells). On the second
RTL the flow without the change was run beside it as the reference. No sign-off
run was made.

Report lines
------------

The filled partition of r06, at the fast corner with its extracted parasitics:

::

   hold buffers: 5831
       4672  flop SI
        754  macro input
        315  flop D
         81  flop D and macro input
          7  logic input
          2  flop D and logic input

   scan hops
       4652  between branches: hold buffers
       5630  between branches: hops
       4451  between branches: hops with hold buffers
         16  inside one branch: hold buffers
       1288  inside one branch: hops
         13  inside one branch: hops with hold buffers

   capture clock minus launch clock, late arrivals
     between branches   median   0.0, 10%  -3.4, 90%   3.5, max  16.3 ps
     inside one branch  median   0.0, 10%  -0.3, 90%   0.3, max  13.0 ps

A hop between two fill beats, with its hold buffer, and a hop inside one beat:

::

   Startpoint: u_fill.g_beat[4].block[0]$_DFF_P_
   Endpoint: u_fill.g_beat[0].block[0]$_DFF_P_
    27.5   49.4 ^ clkbuf_2_2__f_gpu_clk/Y (BUFx8_ASAP7_75t_L)
    11.9   81.9 ^ u_fill.g_beat[4].u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_SL)
    31.4  136.4 v u_fill.g_beat[4].block[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    15.0  151.4 v hold6387/Y (BUFx2_ASAP7_75t_R)
     2.4  123.9 ^ u_fill.g_beat[0].block[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -6.7  125.2   clock reconvergence pessimism
          19.3   slack (MET)

   Startpoint: u_fill.g_beat[0].data[121]$_DFF_P_
   Endpoint: u_fill.g_beat[0].data[102]$_DFF_P_
    32.5  135.7 v u_fill.g_beat[0].data[121]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   -17.7  112.4   clock reconvergence pessimism
          17.2   slack (MET)

Diagnosis
---------

The scan chains were cut by place into a north and a south half and ordered
as snakes, with no regard to the clock gate behind each flop. Of the 6,918
hops, 5,630 ran between the branches of two gates, and the partition has 218
branches (217 gates and the ungated tree). Such a hop shares the tree only
down to the buffer above both gates, about 50 ps from the root, while a hop
inside one branch shares it down to the gate or below. The 5% derates on the
uncommon part of the two clock paths then cost the hop 10 to 20 ps of hold,
and a scan hop (QN straight into SI) has no logic to cover it, so repair put a
buffer of about 15 ps on almost every such hop against the 10 ps hold margin.
The capture clock of these hops is not later than the launch clock on the
median, and the tree itself is balanced (15 to 24 ps of skew), so balancing
the gated branches would not have removed them.

The hold buffers on flop D pins (315, and 81 more that also delay a macro
input) and on the macros' inputs (754) are classes of their own, and this run
leaves them alone.

At the top (r07, ``build/icache/8_fill.odb``), the cells added by the flow are
14,538 setup and bus repeaters (``rebuffer``), 7,491 hold buffers, 1,596 slew
buffers, 1,655 cells that repair named ``remap``, 1,254 port buffers, 636 tree buffers, 217 scan
hop buffers and 23 length buffers. Of the hold buffers, 5,478 sit on scan
inputs, 1,312 on flop D pins, 356 on macro inputs and 190 on output ports. The
top's chains are dealt out flop by flop over one loop, so 4,179 of their hops
run between branches, and 3,677 of them carry 5,183 hold buffers: the same
cause as in the partition.

Fix
---

``stitch_scan_chains`` in ``flow/common/scan.tcl`` now groups the flops of a
clock by their branch. The branches are cut into the two chains from the north
down by their centres, so that only the branch at the cut is shared. Each chain
is a snake over the centres of its branches that starts and ends on the west
side, and the flops of each branch are taken in nearest-neighbour order from
where the previous branch ended, then untangled by reversing any stretch that
joins better the other way round. The chain count, the ports and the rule that
no chain ends on a synchronizer's first stage are kept, and the scan shift
simulation passes through both chains of the routed partition (``make
check-scan-shift CHECK_SOURCE=flow SCAN_LEVELS=icache_bank``, 4 passed). The
layout check and the equivalence of the placed netlist with the RTL pass.

The flops of one target's fetch registers (48 of them) and of one MSHR line
(42) are spread over up to 30 x 65 um, mixed with those of the other targets
and lines, so the chains get longer: the hops add up to 21.0 mm instead of
12.3 mm on the 64-target pool, and 280 hops instead of 11 are long enough
to get a hop buffer.

Figures
-------

Every run below is the partition's own flow in a build of its own, at 4
threads. Area is that of the cells with the macros, over the core of
12,176 um2. Overflow is that of the global route after its repair.

.. list-table:: Before and after (setup at SS, hold at FF, in the layout tool)
   :header-rows: 1

   * - Figure
     - r06, by place
     - r09, by branch, RTL of r06
     - r09 reference, by place, 64 targets
     - r09, by branch, 64 targets
   * - Hold buffers after the tree
     - 4,469
     - 1,036
     - 4,145
     - 970
   * - Hold buffers after global route
     - 5,234
     - 1,250
     - 4,800
     - 1,374
   * - Hold buffers, filled
     - 5,831
     - 1,698
     - 5,432
     - 1,839
   * - of which on scan inputs
     - 4,672
     - 374
     - 4,367
     - 409
   * - Hops between branches (with hold buffers)
     - 5,630 (4,451)
     - 217 (119)
     - 5,288 (4,194)
     - 209 (133)
   * - Area, filled
     - 8,093 um2 (66.5%)
     - 7,792 um2 (64.0%)
     - 7,884 um2 (64.8%)
     - 7,628 um2 (62.7%)
   * - Global-route overflow
     - 2 tracks
     - 2 tracks
     - 4 tracks
     - 4 tracks
   * - Setup and hold, tree
     - +1.1, +10.0 ps
     - +3.3, +10.1 ps
     - +1.1, +8.8 ps
     - +1.4, +10.0 ps
   * - Setup and hold, global route
     - +1.0, +9.1 ps
     - +1.4, +6.6 ps
     - +3.8, +9.8 ps
     - +5.2, +10.1 ps
   * - Setup and hold, filled
     - +5.7, +9.2 ps
     - +4.9, +8.2 ps
     - +5.7, +10.0 ps
     - +10.4, +13.6 ps
   * - Chain hops
     - 12.7 mm
     - 23.3 mm
     - 12.3 mm
     - 21.0 mm
   * - Routed wire, vias
     - 236.5 mm, 336,516
     - 241.1 mm, 323,318
     - 228.6 mm, 319,988
     - 232.8 mm, 315,886

The flow at 4 threads gave r06's figures exactly. The sign-off tool read
66.5% for r06, the same as the layout tool. With the partition's trunk kept on
its layers as well, the tree and the global route of the last column gave the
same figures, and that run was not routed.

Open items
----------

- On the 64-target pool the global route overflows by 4 tracks with the old
  chains and the new alike, over the flow's limit of 2, on the same gcell edges
  at the east corner of ``u_tag3`` (x 80.4 to 80.9 um, y 90 to 95 um). Both
  runs were taken on to fill with the limit lifted to 4 in their own build
  alone, and both detailed routes are clean. The limit is unchanged in the
  repository, so the flow stops at global route on this RTL until that corner
  is mended.
- The 209 hops left between branches are not ordered from a later branch to an
  earlier one, since the arrivals are unknown when the chains are stitched, and
  133 of them still carry hold buffers. Stitching again after the tree would
  settle them.
- Hops inside one branch that carry hold buffers rose from 14 to 256 after
  routing. They run between leaf buffers under one gate, where the capture
  clock is up to 27 ps later than the launch clock.
- The hold buffers on flop D pins and macro inputs rose from 1,059 to 1,395
  on the 64-target pool, with placement alone changed. The cause is not known.
- The top's chains, and their 5,183 hold buffers on hops between branches,
  are unchanged.
- No sign-off run was made on either layout of this run.

The overflow at the tag row's east corner was mended in r10, where the side
groups of north pins stop short of the tag row, and the top's chains were
dealt by clock branch for r11 and r12.
