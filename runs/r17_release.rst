r17: both levels from a clean checkout on the corrected views, release run
=========================================================================

This is the run of record of both levels and the release run of release
1.0.1. ``make signoff SIGNOFF_FLAGS=--release`` was run in a clean clone with
an empty ``build/``: both levels were synthesized, taken through the whole flow
to GDS and timing views, and signed off under the release bars
(``signoff run signoff/LEVEL.toml -j 12 --release``), which compare every
figure with ``runs/signoff.csv``. The hand-off and the project's own checks
followed on the netlists and parasitics of this run.

The clone was made at commit ``0d0212b`` while the top's record run of r16
was still going. Synthesis, both flows and the partition's sign-off ran at
that commit. The clone was then moved to commit ``f46b08e``, which adds only
the renewed ``runs/signoff.csv`` and the record of r16, before the top's
sign-off started, so the top's sign-off, the hand-off and the own checks ran
at ``f46b08e``. The make run was held twice for that move, 33 minutes in all:
before the top's layout and between the top's layout and its sign-off. Both layouts are the files of
r16 (DEF hashes ``f2fde40d`` and ``6f610777``), since the flow repeats
exactly. The partition's sign-off took 20 minutes, the top's 2 hours 58 minutes
(most of it the DRC deck, the constraint audits and the routing check's
tiles, one at a time).

Sign-off report, partition
--------------------------

::

   slack setup/func/SS | 0.025353 ns (at least 0), xlat_entry[4] to u_targets.g_target[9].link[2]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.013871 ns (at least 0), u_lru.g_set[16].bits[0]$_SDFF_PP0_/QN to u_lru.g_set[23].bits[0]$_SDFF_PP0_/SI
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   ir drop/VSS | 0.55057 % (at most 1), 3.85 mV at u_tag2.u_macro (67.68, 88.992)
   record | pass: 17 items
   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off report, top
--------------------

::

   slack setup/func/SS | 0.072705 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[19]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.022101 ns (at least 0), u_request.g_response[5].u_mux.fetch_rsp_data[75]$_DFF_P_/QN to u_request.g_response[5].u_mux.fetch_rsp_data[104]$_DFF_P_/SI
   ir drop/VDD | 0.54729 % (at most 1.5), 3.83 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.56814 % (at most 1.5), 3.98 mV at u_bank0 (175.23, 92.368)
   record | pass: 19 items
   SIGNOFF PASS icache: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks
----------

::

   pass signoff icache_bank: SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass signoff icache: SIGNOFF PASS icache: 31 passed; not applicable: frozen, antenna, rebuilt
   pass hand-off
   FAIL own checks (see build/checks/checks.txt)
   pass check-scan-shift 77 s
   pass check-flat-timing 60 s
   pass check-clock-tree 48 s
   pass check-slvt 3 s
   pass check-ir-stack 39 s
   pass check-floorplan 2 s
   pass check-dfm 14 s
   FAIL check-partition-model 37 s
   FAIL check-top-model 31 s
   pass clock_tree SS/skew: 97.6 ps (at most 100) over 33046 sinks, 26 of them macros, between u_bank1/u_mshr.miss_tag[3]$_DFFE_PP_/CLK and u_request.g_port[5].u_buffer.g_entry[3].stored[30]$_DFF_P_/CLK, late arrivals
   pass clock_tree SS/insertion: 499.7 ps (at most 600) at u_request.g_port[5].u_buffer.g_entry[3].stored[30]$_DFF_P_/CLK
   pass flat_timing func/FF/hold: WNS 13.9 ps, TNS 0.0 ps
   pass flat_timing func/SS/setup: WNS 64.8 ps, TNS 0.0 ps
   FAIL partition_model SS/hold: 2232 pins, model at most +1.1 ps against flat (at most +1) at u_bank1/rsp_n_valid[0]
   FAIL partition_model FF/setup: 2232 pins, model at most +1.4 ps against flat (at most +1) at u_bank0/miss_set[1]
   FAIL partition_model misses: 4 boundary pins where the model is more than 1 ps optimistic, of 8928 compared
   FAIL top_model SS/setup/fab_rst_n: view +89.7 ps optimistic (input, bounded without clock latency, view 2318.1 ps, flat 2228.4 ps)
   FAIL top_model SS/setup/gpu_rst_n: view +415.9 ps optimistic (input, bounded without clock latency, view 890.8 ps, flat 474.9 ps)
   FAIL top_model SS/setup: 1742 ports of run r17, 2 with the view more than 1 ps optimistic, worst view +415.9 ps optimistic at gpu_rst_n
   FAIL top_model SS/hold/fetch_req_vaddr[127]: view +2.3 ps optimistic (input, view 203.9 ps, flat 201.6 ps)
   FAIL top_model SS/hold: 1740 ports of run r17, 1 with the view more than 1 ps optimistic, worst view +2.3 ps optimistic at fetch_req_vaddr[127]
   FAIL top_model FF/setup/fab_rst_n: view +51.2 ps optimistic (input, bounded without clock latency, view 2406.5 ps, flat 2355.2 ps)
   FAIL top_model FF/setup/gpu_rst_n: view +252.7 ps optimistic (input, bounded without clock latency, view 1036.6 ps, flat 783.9 ps)
   FAIL top_model FF/setup: 1742 ports of run r17, 2 with the view more than 1 ps optimistic, worst view +252.7 ps optimistic at gpu_rst_n
   FAIL top_model FF/hold/fetch_req_vaddr[127]: view +2.5 ps optimistic (input, view 86.2 ps, flat 83.7 ps)
   FAIL top_model FF/hold: 1740 ports of run r17, 1 with the view more than 1 ps optimistic, worst view +2.5 ps optimistic at fetch_req_vaddr[127]
   pass ir_stack VDD/u_bank0: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VDD/u_bank1: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VDD/u_bank2: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VDD/u_bank3: 1.15% (at most 2.5%): 3.64 mV at the top and 4.40 mV inside, of 700 mV
   pass ir_stack VSS/u_bank0: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass ir_stack VSS/u_bank1: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass ir_stack VSS/u_bank2: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass ir_stack VSS/u_bank3: 1.12% (at most 2.5%): 3.98 mV at the top and 3.85 mV inside, of 701 mV
   pass slvt_share_icache_bank cells: 3.0% (at most 32%), 800 SLVT of 26625 cells
   pass slvt_share_icache cells: 9.0% (at most 32%), 4428 SLVT of 49310 cells
   pass utilization_icache_bank placed: 50.7% (50 to 60), 4614 um2 of padded cells (23710) over 9094 um2

The top's view check was run once more on a copy of this run's FF view made
20 ps optimistic at two ports (``make check-top-model-fault``), and failed at
both::

   caught top_model_optimistic_view: FAIL top_model FF/hold/ahb_haddr[10]: view +19.7 ps optimistic (input, view 54.3 ps, flat 34.6 ps)
   caught top_model_optimistic_view: FAIL top_model FF/setup/ahb_hresp: view +20.7 ps optimistic (output, view 1104.4 ps, flat 1083.7 ps)

``doc/dfm.rst`` and the figures of the integration notes were written from
this run (``make dfm-doc``, ``make integration-figures``).

What stays open
---------------

The two checks of timing views fail, as ``signoff/pending`` states. The
partition's views are more than 1 ps optimistic at 4 of 8,928 pin checks, at
most 1.4 ps, from the output stage that a Liberty view cannot express; the
integration notes give the margin. The top's own views are optimistic at the
two reset ports bounded without clock latency and by 2.5 ps on hold at
``fetch_req_vaddr[127]``, which was not traced. Every other sign-off check
and own check passed.

The top holds 8,518 hold buffers against 2,678 in r14, the price of its hold
margin of 20 ps (see r16).
