r21: release run of release 1.1
===============================

This is the run of record of release 1.1. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a clean clone at commit ``2399b57``
with an empty ``build/``, and the clone stayed at that commit from start to
end. Both levels of release 1.0.1 were synthesized and laid out again to the
same layouts (DEF ``f2fde40d`` and ``6f610777``), the change was made on the
routed top (DEF ``ecf3ec70``, as in r18 to r20), and the three
configurations were signed off under the release bars: the partition beside
the top's layout, then the changed top, then the top of release 1.0.1. The
hand-off and the own checks followed on the netlists and parasitics of the
changed top.

The make run took 2 hours 40 minutes (13:00 to 15:40), within the five hours
that the release run is given. Its largest process held 24 GB. The changed
top's sign-off took 74 minutes, the top of release 1.0.1's 73 minutes, both at
12 threads, and the partition's ran beside the top's layout.

Sign-off report, changed top
----------------------------

::

   slack setup/func/SS | 0.072681 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[19]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.022101 ns (at least 0), u_request.g_response[5].u_mux.fetch_rsp_data[75]$_DFF_P_/QN to u_request.g_response[5].u_mux.fetch_rsp_data[104]$_DFF_P_/SI
   ir drop/VDD | 0.54729 % (at most 1.5), 3.83 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.56814 % (at most 1.5), 3.98 mV at u_bank0 (175.23, 92.368)
   goals cells_added | 46 (at most 100)
   goals cells_removed | 23 (at most 50)
   goals cells_moved | 0 (at most 0)
   goals nets_rerouted | 201 (at most 500)
   frozen placement | 0 changes
   frozen clock_tree | 0 changes
   power total | 154.6 mW on the run test=workload, mode func, corner TT
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught
   record | pass: 19 items
   SIGNOFF PASS icache_inv_irq: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` counts no change beyond its ``except`` list, which holds the 23
removed cells and the 3 added flops. The mutants check leaves survivors 21,
27 and 105: 27 and 105 change nothing at the ports (bound checks
``a_replay_port`` and ``a_event_not_parked``), and 21 changes only when the
ERROR answers end after a ``gpu_clk`` reset, which the interface
specification leaves open (see "Mutants" in the document of the change).

Sign-off, partition and top of release 1.0.1
--------------------------------------------

::

   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.025353 hold_slack_ns=0.013871
   SIGNOFF PASS icache: 31 passed; not applicable: frozen, antenna, rebuilt
     setup_slack_ns=0.072705 hold_slack_ns=0.022101
     ir drop/VDD 0.54729 %, drop/VSS 0.56814 %

Every figure of the three runs agrees with its record in
``runs/signoff.csv``.

Own checks
----------

On the netlists and parasitics of the changed top. All passed but the two
view checks that release 1.0.1 leaves open (``signoff/pending``)::

   pass signoff icache_bank / icache / icache_inv_irq: SIGNOFF PASS
   pass hand-off
   pass check-scan-shift, check-flat-timing, check-clock-tree, check-slvt,
        check-ir-stack, check-floorplan, check-dfm
   FAIL check-partition-model, check-top-model
   pass clock_tree SS/skew: 97.6 ps (at most 100) over 33049 sinks
   pass clock_tree SS/insertion: 499.7 ps (at most 600)
   pass flat_timing func/SS/setup: WNS 64.8 ps; func/FF/hold: WNS 13.9 ps
   pass ir_stack VDD/u_bank0: 1.15% (at most 2.5%); VSS/u_bank0: 1.12%
   pass slvt_share_icache cells: 9.0% (at most 32%), 4428 SLVT of 49333 cells
   FAIL partition_model misses: 4 boundary pins where the model is more than 1 ps optimistic, of 8928 compared
   FAIL top_model SS/setup: 1742 ports of run r21, 2 with the view more than 1 ps optimistic, worst view +415.9 ps optimistic at gpu_rst_n

.. list-table:: Before and after the change, sign-off and own checks
   :header-rows: 1

   * - Figure
     - r17 (release 1.0.1)
     - r21 (release 1.1)
   * - setup, SS / hold, FF (sign-off)
     - +72.7 / +22.1 ps
     - +72.7 / +22.1 ps
   * - skew and insertion over both levels, SS
     - 97.6 / 499.7 ps
     - 97.6 / 499.7 ps
   * - top drop VDD / VSS, stacked drop
     - 0.55 / 0.57%, 1.15%
     - 0.55 / 0.57%, 1.15%
   * - power, whole block
     - 154.55 mW
     - 154.56 mW
   * - nets rerouted (sign-off)
     - none
     - 201

The layout picture of the change's window is that of r18, whose layout this
run repeats.
