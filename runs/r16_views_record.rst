r16: views from the sign-off extraction, the top rebuilt on them, the record renewed
===================================================================================

The partition's layout is that of r14 (its DEF is the same file, hash
``f2fde40d``). The partition's timing views are written anew from an
extraction equal to the sign-off tool's, and the top is laid out again on
them from its floorplan, with the clock tree fixes below. Made in the working
checkout at commits ``a544180`` to ``7ad6178`` and ``be8aa9c``, with
``THREADS=6``; the sign-off runs of the record at the commit after
``be8aa9c`` that only changes a comment in the top's settings (the top's
layout from it has the same timing to the last digit).

Extraction
----------

The flow extracts with the router's own command, and sign-off with
OpenROAD's, both from the kit's rules file. Net by net on the routed layouts
of r14 (``scripts/spef_compare.py``, sign-off's ``SS.spef`` against the
flow's ``8_fill.spef``):

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Capacitance, flow against sign-off
     - Per-net ratio (quartiles)
     - Resistance, flow against sign-off
   * - ``icache_bank``
     - 27,255
     - 39,938 against 36,489 fF (+9.5%)
     - 1.10, 1.15, 1.22
     - 10.45 against 10.64 Mohm (-1.8%)
   * - ``icache``
     - 45,811
     - 218,378 against 205,003 fF (+6.5%)
     - 1.06, 1.12, 1.19
     - 32.82 against 33.15 Mohm (-1.0%)

The cut resistance does not explain the difference. Every stage of the flow
sources the kit's RC script, whose ``set_layer_rc -via`` lines set V1 to V8
on the database (17.2 ohm for V1 to V3), and the router's extraction takes
them: its first resistor at a driver's V1 reads 17.1 ohm where sign-off's
reads 17.2, and setting the cut resistances again by hand gave a SPEF equal
to the flow's byte for byte. Without them sign-off's own extraction would
read 5.64 Mohm at the partition, so vias carry 47% of its resistance, and the
flow is within 1.8% of it. The difference is capacitance. No switch of the
router's extraction reached the sign-off's figure: a context of one layer
gave +3.8%, the older engines +5.9%, the coupling threshold, the coupling
reach and exact pricing left +9.4% to +9.5%.

The capacitance made the views late: a slower clock tree inside the
partition, which made input setup arcs optimistic, and a slower
clock-to-output, which made hold at the top's loads optimistic. The views,
the routed timing report and the flow-sourced own checks now read a second
extraction of the routed DEF by OpenROAD with the kit's rules and cut
resistances (``8_fill.rcx.spef``, ``flow/common/extract.tcl``). On r14's
partition it equals sign-off's net by net (ratio 1.0000 on capacitance and
resistance, 282,234 resistors each). The routed repair still extracts with
the router.

Worst slack on the three extractions, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow, router's extraction
     - Flow, kit's extraction
     - Sign-off
   * - ``icache_bank`` r14 (and r16)
     - setup +12.2 SS, hold +10.3 FF
     - setup +12.4, hold +9.9
     - setup +25.4, hold +13.9
   * - ``icache`` r14, on r14's views
     - setup +64.1, hold +14.0
     - setup +77.4, hold +13.7 (sign-off's SPEF)
     - setup +88.6, hold +13.7
   * - ``icache`` r16, on r16's views
     - setup +54.8, hold +23.0
     - setup +66.3, hold +22.1
     - setup +72.7, hold +22.1

The flow's timer reads setup 11 to 13 ps short of sign-off's on the same
parasitics at both levels, which is the timer's own margin, and hold within
4 ps.

Views
-----

Traced path by path on r14 with the trial views of r15, three causes were
left after the extraction:

- The view times each input from an ideal ramp and adds the whole step slew
  of the wire behind the pin, 7.1 ps at ``gpu_clk`` where a driven net gains
  3 to 4 ps. Every register of a partition was clocked about 1.1 ps late in
  the model. The early tables are now indexed for the edge as it reaches the
  loads (``flow/common/views.tcl``), so that early and late arcs bracket the
  flat figure.
- The port budgets count from the register nearest the mean clock arrival,
  which the check's model session picked among the top's registers alone
  and its flat session among both levels' (1.1 ps apart at SS). The model
  session now takes the budgets that the flat session resolved.
- A view gives each output's delay and slew as tables of a lumped load, so
  the top's timer rebuilds the driver's waveform, and the slew at far loads
  differs from flat timing by up to 8.5 ps. Liberty cannot express this. It
  is given with its margin in the integration notes.

.. list-table:: Partition views against flat timing (``check-partition-model``)
   :header-rows: 1

   * - Views
     - Pin checks over 1 ps
     - Worst
   * - r14, router's extraction
     - 2,821 of 8,928
     - +16.2 ps, hold SS, ``u_bank1/rsp_n_data[22]``
   * - r15 trial, sign-off's extraction
     - 421
     - +2.4 ps, hold SS, ``u_bank0/miss_tag[7]``
   * - r16, kit's extraction and early tables, on r16's top (flow's SPEF)
     - 4
     - +1.4 ps, setup FF, ``u_bank0/miss_set[1]``

Top
---

The top was laid out five times on the new views, each from the stage that
changed, and judged with the own checks on the flow's SPEF, which equals
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Skew SS (ps)
     - Hold FF flat (ps)
     - Cause found
   * - a
     - new views only
     - 109.1
     - +13.1
     - the tree builder's root buffer 21 um down the core (trunk root 23 ps late), east trunk branch 17 ps late
   * - b
     - root buffer beside the clock port
     - 113.1
     - not run
     - 1,530 top registers up to 50 ps late: long inner clock nets in the north band read 0.19 to 0.23 fF/um routed, against 0.15 priced
   * - c
     - inner clock nets over 40 um on the trunk's double spacing, hold margin 20 ps
     - 105.1
     - -4.7
     - the partitions' trunk unspaced, east 11 ps after west
   * - d
     - the trunk's nets spaced too
     - 105.5
     - +0.8
     - partitions 12 ps before the top at SS, 17 ps at FF
   * - e
     - partition delay one BUFx2 (34.2 ps) for one BUFx4 (32.4 ps)
     - 97.6
     - +13.9
     - partition pins within 1.0 ps

Try e is r16. The hold margin of the top was raised from 10 to 20 ps in try
c, since the flow's port reference and extraction differed from sign-off's by
up to 15 ps on input hold paths. That margin costs 8,518 hold buffers at the
top, against 2,678 in r14 (cell area 6,336 against 5,825 um2). Whether try e
holds with the old margin of 10 ps, now that the levels are centred, was not
tried.

Own checks on the flow's SPEF, r16::

   pass clock_tree SS/skew: 97.6 ps (at most 100) ... between u_bank1/u_mshr.miss_tag[3]$_DFFE_PP_/CLK and u_request.g_port[5].u_buffer.g_entry[3].stored[30]$_DFF_P_/CLK
   pass clock_tree SS/insertion: 499.7 ps (at most 600)
   pass flat_timing func/SS/setup: WNS 64.8 ps, TNS 0.0 ps
   pass flat_timing func/FF/hold: WNS 13.9 ps, TNS 0.0 ps
   FAIL partition_model misses: 4 boundary pins where the model is more than 1 ps optimistic, of 8928 compared

.. image:: images/r16_icache_route.png

.. image:: images/r16_icache_overview.png

Record
------

``runs/signoff.csv`` held the figures of r10 and r12. It was renewed with
``--record`` in the working checkout: a whole run of the partition, whose
layout is r14's, and a run of the top limited to the checks whose figures
moved (placement, routing, power, slack, constrained, exceptions, size; 2 h 30
min at ``-j 6``, most of it the constraint audits and the routing check's
tiles, one at a time)::

   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL icache (not signed off): 7 passed; not applicable: record; not run: lock, design, ...
   figures: synth_cells=22743 die_area_um2=1.386e+05 core_area_um2=1.3795e+05 cell_area_um2=6335.8 wire_length_um=1.1897e+06 power_mw=154.55 period_ns=1.176 setup_slack_ns=0.072705 hold_slack_ns=0.022101 timed_endpoints=36887 exceptions=29 excepted_endpoints=15976 max_delays_ns=13.676 multicycles=3

The partition's figures came out equal to those recorded for r10. The top's
moved: cell area 5,825 to 6,336 um2 (+8.8%, the hold buffers), wire length
+1.1%, power 154.0 to 154.6 mW, setup +86.1 to +72.7 ps, hold +13.7 to
+22.1 ps. Checks that the top's run left out (among them ir, drc, clocks and
the testbench checks) were run in the release run r17.
