r22: release run of release 1.1, repeated on a replaced machine
===============================================================

The machine that ran r21 was replaced, and ``build/`` started empty. ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` were run again in
a clean clone at commit ``a259073`` (release 1.1 as declared; the commits
after ``2399b57`` change documents only), with an empty ``HOME``. The clone
stayed at that commit from start to end. The run asks whether the release
rebuilds from committed files on another machine.

It does. The three layouts come out as the same files as in r17 to r21
(SHA-256 of ``8_fill.def`` beginning ``f2fde40d`` for the partition,
``6f610777`` for the top of release 1.0.1 and ``ecf3ec70`` for the changed
top), and the three configurations give SIGNOFF PASS under the release bars
with every recorded figure equal to its row in ``runs/signoff.csv``.

The make run took 2 hours 54 minutes (16:57 to 19:51), within the five hours
that the release run is given; ``make handoff`` then took 6 seconds. ``make
signoff`` exits with status 2, as in r21, because the own checks include the
two view checks that stay open.

Sign-off reports
----------------

::

   icache_inv_irq (changed top)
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
   SIGNOFF PASS icache_inv_irq: 31 passed; not applicable: antenna, rebuilt, faults

   icache (release 1.0.1)
   slack setup/func/SS | 0.072705 ns (at least 0)
   slack hold/func/FF | 0.022101 ns (at least 0)
   SIGNOFF PASS icache: 31 passed; not applicable: frozen, antenna, rebuilt

   icache_bank
   slack setup/func/SS | 0.025353 ns (at least 0), xlat_entry[4] to u_targets.g_target[9].link[2]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.013871 ns (at least 0), u_lru.g_set[16].bits[0]$_SDFF_PP0_/QN to u_lru.g_set[23].bits[0]$_SDFF_PP0_/SI
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The same results as r21, figure for figure::

   pass check-scan-shift, check-flat-timing, check-clock-tree, check-slvt,
        check-ir-stack, check-floorplan, check-dfm
   pass clock_tree SS/skew: 97.6 ps (at most 100) over 33049 sinks
   pass clock_tree SS/insertion: 499.7 ps (at most 600)
   pass flat_timing func/SS/setup: WNS 64.8 ps, TNS 0.0 ps
   FAIL partition_model misses: 4 boundary pins where the model is more than 1 ps optimistic, of 8928 compared
   FAIL top_model SS/setup: 1742 ports of run r21, 2 with the view more than 1 ps optimistic, worst view +415.9 ps optimistic at gpu_rst_n
   pass hand-off

The two failures are the open rows of ``signoff/pending``. The top-model
check names r21 because it reads the run named by ``HANDOFF_RUN_icache``.

The layout picture of the change's window is still r18's: this run repeats
that layout byte for byte.
