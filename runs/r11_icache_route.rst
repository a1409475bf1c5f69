r11: the top on the 64-target partitions, stopped on a clock slew
==================================================================

The top was taken through its flow in the same clean clone as r10 (commit
``f1d14a8``), on the partition of r10 and with the new grid over the
partitions (r08), its chains dealt by clock branch and its trunk root under
the clock pin. The sign-off tool's whole run was stopped after an hour, once
its electrical check had failed, so that the fix could be run in the time
left. Lock, design, equivalence, bench, coverage, gate simulation,
crossings, mutants, placement, LVS, DRC (sampled), power, grid, parasitics,
corners and slack had passed; routing, drop, clocks and the constraint checks
had not finished.

Report lines
------------

::

   FAIL  electrical   7 of 13 items passed, 3779 s
         fail slew/func/SS: 1 pins over; worst clkbuf_leaf_50_gpu_clk_early/A 0.4678 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst clkbuf_leaf_50_gpu_clk_early/A 0.4517 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 3780 s

The routed top's clock arrivals (``build/icache/reports/8_fill.arrivals.rpt``):

::

   late  mean  506.6 ps  min  101.4  max  547.7
   255.8         network latency u_request.g_response[7].u_mux.fetch_rsp_data[63]$_DFF_P_/CLK

and the clock path of that register, from the port:

::

   net gpu_clk
     driver clkbuf_0_gpu_clk BUFx12_ASAP7_75t_L at (378.810, 181.980)
     driver clkbuf_1_0_0_gpu_clk BUFx4_ASAP7_75t_L at (378.810, 181.710)
     driver clkbuf_2_0_0_gpu_clk BUFx12_ASAP7_75t_L at (379.728, 181.980)
     driver clkbuf_leaf_50_gpu_clk_early BUFx8_ASAP7_75t_L at (654.426, 33.750)
   inst u_request.g_response[7].u_mux.fetch_rsp_data[63]$_DFF_P_ at (653.724, 33.480)

Diagnosis
---------

Output registers that leave less than 30 ps of their budget after the tree
are clocked from an early buffer of their own. The flow hangs that buffer on
the net a fixed number of levels below the clock port (three), which in the
partition is the level above the leaves. The top's register tree is deeper,
and three levels below the port is a net beside the root: the early buffer of
port 7's response registers was fed over 420 um, had 0.47 ns of slew at its
input, and clocked the registers 250 ps ahead of the mean. Their outputs then
needed hold delay against the mean, and the hold repair put 849 buffers in
front of ``fetch_rsp_data`` (4,913 hold buffers in all).

Fix
---

At the top the early buffer now hangs on the net that feeds the register's
own leaf buffer (``clock_advance_depth`` of 99, which the flow limits to the
leaf), commit ``ba91bfa``. The top was run again as r12.

.. list-table:: Figures of the stopped run (layout tool, and sign-off where named)
   :header-rows: 1

   * - Figure
     - r07
     - r11
   * - Setup, SS (sign-off)
     - +35.8 ps
     - passed (42 of 42)
   * - Global-route overflow
     - 0
     - 1 track
   * - Hold buffers
     - 7,491
     - 4,913
   * - of which before ``fetch_rsp_data``
     - 176
     - 849
   * - Clock slew limit (sign-off)
     - met
     - 0.47 ns against 0.32 ns at one pin
