r20: first release run of release 1.1, stopped on memory and on the power record
=================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a clean clone at commit
``9d8056a`` with an empty ``build/``. Both levels of release 1.0.1 were built
again to the same layouts (DEF ``f2fde40d`` and ``6f610777``), and the
change to the same changed top as r18 and r19 (DEF ``ecf3ec70``). The
partition's sign-off passed. The two tops' sign-offs then started side by
side, as ``make signoff`` had them at that commit.

Memory
------

Each top's run held 17 to 19 GB in the sign-off tool's own process within
20 minutes of its start, and its timer up to 8 GB more. With both runs and one
timer going, 2.4 GB of the 47 GB were left. The run of the 1.0.1 top was
stopped before the second timer could start, and the changed top's ran on
alone. ``make signoff`` now runs the two tops one after the other, the
changed top first, at 12 threads each.

Sign-off report, changed top
----------------------------

::

   slack setup/func/SS | 0.072681 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[19]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.022101 ns (at least 0), u_request.g_response[5].u_mux.fetch_rsp_data[75]$_DFF_P_/QN to u_request.g_response[5].u_mux.fetch_rsp_data[104]$_DFF_P_/SI
   ir drop/VDD | 0.54729 % (at most 1.5), 3.83 mV at u_bank0 (175.23, 92.304)
   ir drop/VSS | 0.56814 % (at most 1.5), 3.98 mV at u_bank0 (175.23, 92.368)
   goals nets_rerouted | 201 (at most 500)
   levels icache_bank | build/signoff/icache_bank/report.json says PASS
   power total | 154.6 mW on the run test=workload, mode func, corner TT
   FAIL record | 18 of 19 items passed
           fail power_mw: 154.56, recorded as 19.683 (within 0.394)
   SIGNOFF FAIL icache_inv_irq (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The run took 78 minutes at six threads. ``levels`` passed, now that the
change's design takes the partition's RTL from ``rtl/`` and the partition's
run had ended before the top's began. With ``levels`` passed, the power of
each partition copy (33.7 mW) is counted into the top's, which r19's failed
``levels`` had left out. The record of r19 (19.68 mW) is therefore the top's
own logic alone, and the figure of the whole block is 154.56 mW, against
154.55 mW for the top of release 1.0.1. The record was renewed from a
``--only power,levels --record`` run of the same layout.

Own checks
----------

On the netlists and parasitics of this run, all passed but the two view
checks that release 1.0.1 leaves open:

.. list-table::
   :header-rows: 1

   * - Check
     - r17 (release 1.0.1)
     - r20 (changed top)
   * - skew and insertion over both levels, SS
     - 97.6 / 499.7 ps
     - 97.6 / 499.7 ps (33,049 sinks)
   * - flat timing, setup SS / hold FF
     - +64.8 / +13.9 ps
     - +64.8 / +13.9 ps
   * - stacked drop, VDD / VSS
     - 1.15 / 1.12%
     - 1.15 / 1.12%
   * - scan shift
     - 11 chains
     - 11 chains, chain 2 with 4,267 flops
   * - SLVT share, top
     - 9.0% of 49,310 cells
     - 9.0% of 49,333 cells
   * - partition views, worst optimism
     - +1.4 ps at 4 pins
     - +1.3 ps at the same 4 pins
   * - top views, worst optimism
     - +415.9 ps at ``gpu_rst_n``, 3 ports
     - +415.9 ps at ``gpu_rst_n``, the same 3 ports

The hand-off was built. The 1.0.1 top has no sign-off in this run, and the
release run was made again as r21.
