r19: whole sign-off of the interrupt change, one miss at the levels check
========================================================================

The change of release 1.1 (see "Invalidation-done interrupt (release 1.1)")
was signed off under its own configuration with
``signoff run signoff/icache_inv_irq.toml -j 12 --record``, at commit
``0fa47d9``, on the changed layout of r18's fix (DEF ``ecf3ec70``). The run
took 3 hours 12 minutes.

Sign-off report
---------------

The verdict was SIGNOFF FAIL, with 29 checks passed and one failed,
``levels``; ``record`` had nothing to judge. Every other check passed: function (bench with the two new runs, coverage,
mutants, gate-level simulation from four starts), ``equiv`` and ``rtl``
against the patched RTL, ``frozen`` with its ``except`` list, ``goals`` (7 of
7: cells added, removed and moved, nets rerouted, and the locked goals of the
top), ``slack`` (42 of 42 items), ``clocks``, ``power``, ``ir``, ``routing``,
``drc`` and ``lvs``. The check ``record`` had no record of the configuration
to compare with and wrote its 17 figures to ``runs/signoff.csv``, the rows
``icache_inv_irq`` there. Of them::

   setup_slack_ns   0.072681   (r17 top 0.072705)
   hold_slack_ns    0.022101   (r17 top 0.022101)
   power_mw         19.6826
   synth_cells      22782
   timed_endpoints  36902

The check ``levels`` failed at its one item, for the partition
``icache_bank``. Its message was not kept: the machine that held the run's
folder was replaced before it was read, and with it the build folder, so no
further figure of this run can be given here, and the cause was not
established. Two possible causes were found by reading the configuration
and the build, and both are removed for the release run:

- the run of the partition that the check reads (under ``build/signoff``)
  was the partition's record run of r16, made in that build folder before
  the partition's stream that the change's configuration names had been
  copied, so it may not have been taken as a run on the same stream;
- the change's design listed every RTL file, the partition's too, from the
  patched copy under ``build/``, so that the partition's RTL stood at other
  paths than in the partition's own configuration. The design now takes
  every file that the patches leave unchanged from ``rtl/`` and ``tb/``, and
  only the patched ones from the copy.

``make signoff`` starts the two tops' sign-offs only once the partition's
has ended, so that their ``levels`` checks read a finished run of the same
stream.

Own checks
----------

On the netlists and parasitics of this run: scan shift passed through all 11
chains (chain 2 with the three new flops, 4,264 to 4,267 flops); flat timing
+64.8 ps setup at SS and +13.9 ps hold at FF; skew 97.6 ps and insertion
499.7 ps at SS over 33,049 sinks; SLVT share 9.0% of the top's 49,333
cells; floorplan and DFM checks passed with no violation. The view checks
missed as in r17: the partition's views at the same 4 pin checks (up to
+1.3 ps), the top's views at the same 3 ports. The stacked drop check was
not run on this run.
