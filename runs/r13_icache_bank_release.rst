r13: the partition under the release bars
=========================================

The partition's figures of r10 were committed to ``runs/signoff.csv``
(commit ``1bc0c1f``). A clean clone of that commit, with an empty ``build/``,
then built the partition to GDS and its timing views (``make icache_bank-gds
icache_bank-views``) and ran the sign-off tool with ``--release`` on three
cores. The sign-off tool refuses ``--release`` and ``--record`` in one run,
since a release run compares its figures with a record written before it.

The flow rebuilt the partition with the same figures as r10 at every stage
(4_place +19.4 ps, 5_cts +1.6 ps, 6_groute +13.7 ps with no overflow, 8_fill
+12.2 ps and +10.3 ps of hold), and every one of the sign-off tool's figures
matched the record.

::

   PASS  slack        36 of 36 items passed, 817 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1857 s
   PASS  mutants      2 of 2 items passed, 2186 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=21495 die_area_um2=12287 core_area_um2=12176 cell_area_um2=4544.1
     wire_length_um=2.3252e+05 power_mw=33.718 period_ns=1.176 setup_slack_ns=0.025353
     hold_slack_ns=0.013871 timed_endpoints=35536 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top had no release run: its whole run takes about two hours, and the
release run would have had to follow the run that records the top's figures
(r12). What was not run is listed in the README.
