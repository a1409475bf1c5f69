r18: first sign-off of the interrupt change, stopped on register names
======================================================================

The change of release 1.1 (see "Invalidation-done interrupt (release 1.1)") was made on the
routed top of release 1.0.1 (DEF ``6f610777``) and signed off under its own
configuration, ``signoff run signoff/icache_inv_irq.toml -j 12 --record``, at
commit ``7f51359``. The netlist comparison found three changed register
inputs and three new registers. The stage removed 23 cells and added 43 cells
and 3 flops, and rerouted 148 nets, in 37 s from the release database to the
filled layout.

An earlier start of the same run at commit ``2e58827`` was stopped after 26
minutes, because a later call of the stage, with another ``THREADS`` setting,
wrote the layout again under the running check with another result (DEF
``686d4007`` against ``f796bc96``). The stage took its nets in the order of
their handles, which changes from session to session, and its thread count
followed the setting. It now takes nets in name order and runs with eight
threads whatever the setting, and two runs gave the same DEF.

The change
----------

``build/icache_inv_irq/compare/compare.rpt`` (netlist comparison, 8,755
compare points)::

   changed points: 3
     u_control.u_register_block.access_rdata[2]$_DFF_P_/D
     u_control.u_register_block.access_rdata[4]$_DFF_P_/D
     u_control.u_register_block.irq$_SDFF_PP0_/D
   new registers: 3
     u_control.u_register_block.inv_busy_seen$_SDFF_PP0_
     u_control.u_register_block.irq_enable[2]$_SDFFE_PP0P_
     u_control.u_register_block.irq_status[2]$_SDFF_PP0_
   cells removed: 23
   cells added: 46 (3 flops)

The removed cells are the old tails of the read multiplexer of bits 2 and 4
and the old interrupt OR (an AO33x2). The added cells are 13 OA332x1, 6 INVx1,
5 OA22x2, 5 AND4x1, 4 AND2x2, 3 NOR2x1, 2 OA331x1 and one each of AOI21, AO33,
AO32, AO221 and AND3, and the three SDFHx1 flops. 95 nets of the routed
netlist are read by the patch, and 48 inputs were moved to a nearer copy of
their net behind buffers. The three flops hang on
``clknet_leaf_107_gpu_clk`` beside ``irq`` and were stitched into chain 2
after ``irq_status[1]``, which grew from 4,264 to 4,267 flops.

.. image:: images/r18_eco_window.png

The window of the change (679 to 753 um east, 102 to 142 um north), with the
new nets drawn over the placed cells.

.. list-table:: Before and after, the flow's own figures
   :header-rows: 1

   * - Figure
     - r17 (release 1.0.1)
     - r18
   * - setup, SS (flow)
     - +54.8 ps
     - +54.6 ps
   * - hold, FF (flow)
     - +23.0 ps
     - +22.9 ps
   * - worst hold through a new cell, FF
     - none
     - +27.7 ps at ``irq_status[2]/SI``
   * - flat timing, setup SS / hold FF (own check)
     - +64.8 / +13.9 ps
     - +64.8 / +13.9 ps
   * - skew and insertion over both levels, SS (own check)
     - 97.6 / 499.7 ps
     - 97.6 / 499.7 ps
   * - SLVT share, top
     - 9.0% of 49,310 cells
     - 9.0% of 49,333 cells
   * - DFM violations
     - 0
     - 0
   * - static drop
     - 0.55 / 0.57%
     - not on record
   * - time from the 1.0.1 database to GDS
     - about 7 minutes for the whole top
     - about 4.5 minutes

The own checks ran on the flow's netlists and extraction of the changed top
(``CHECK_SOURCE=flow``), since r18 stopped before its parasitics served.
Drop and power are not on record for the change.

What the run found
------------------

Function, logic and layout checks passed: bench (12 runs), coverage, mutants,
gate-level simulation from four starts, ``equiv`` and ``rtl`` against the
patched RTL, structure, crossings, ``frozen`` with its ``except`` list,
placement, grid, DRC and LVS. Power and drop stopped::

   ERROR power | the parasitics do not fit the layout (net
     u_control.u_register_block.irq_enable\[2\]$_SDFFE_PP0P_ not found)
   ERROR ir    | (the same)

The database keeps the brackets of a flattened register name escaped, as it
read them from the netlist (``irq_status\[0\]$_SDFF_PP0_`` in the DEF). The
stage had created the new flops with plain brackets
(``irq_status[2]$_SDFF_PP0_``), which the sign-off extraction wrote in a form
that its timer could not pair with the netlist. The timing checks would have
read the same parasitics, so the run was stopped after 1 hour 26 minutes.

Fix
---

The stage creates new instances under the escaped form of their names. The
layout is otherwise unchanged (same cells, places and routes; DEF
``ecf3ec70``), and ``frozen`` passes with the names of the ``except`` list as
they were (``--only frozen``, 592 s). The whole run was started again as r19.
