r23: both levels laid out again on the mended RTL, first sign-off
=================================================================

The RTL now holds the invalidation-done interrupt and the mends of the MSHR
file and the register block (ways locked only past translation, retried
misses sent oldest first, ``IRQ_STATUS`` bit 0 held while faults are queued,
``a_merge_kept`` narrowed). Both levels were laid out from it by the flow, and
``make signoff SIGNOFF_FLAGS=--record`` was started in a clean clone of commit
``f8e7ac6``. The partition's run ended SIGNOFF FAIL on two checks, and the
top's run was stopped once it had shown the same gate-level failure.

First layout of the partition
-----------------------------

The first global route missed setup by 68.6 ps, on 138 of 152 failing ends
from the ``xlat_queue_full`` port::

   6_groute wns -68.6 ps tns -3582.5 ps
   worst path: xlat_queue_full to u_mshr.g_entry[4].u_control_gate.u_icg/ENA, slack -68.602

The port's wide input budget met the new claim, the oldest-first lock pick and
the displacement mark before the entries' clock gates. The bank now registers
``xlat_queue_full`` (a waiting entry sees queue space a cycle late) and marks
displaced entries a cycle after the taking allocation or lock, which is safe
because the taker holds the way locked from the next cycle. Each pair of
entries compares its set and way once. The partition then routed with setup
+3.9 ps and hold +10.1 ps in the flow.

========================  ===============  ===============
Partition                 RTL of 1.1       mended RTL
========================  ===============  ===============
cells at synthesis        21,501           24,487
registers                 6,669            6,857
cell area at synthesis    6,533.7 um2      6,909.0 um2
========================  ===============  ===============

Sign-off report, partition
--------------------------

::

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/gpu_clk: 0.075539 ns (at most 0.0588), u_mshr.miss_tag[21]$_DFFE_PP_/CLK at 0.1298, mean 0.2053; 60 of 6857 port registers over
   FAIL  gatesim      18 of 20 items passed
         fail synth/test=workload: fails from seed2: BENCH ERROR at cycle 5054: 1 L2 reads in the measured window, whose working set was warmed
   slack setup/func/SS | 0.012768 ns (at least 0), xlat_entry[4] to u_mshr.g_entry[3].stale$_SDFF_PP0_/D
   slack hold/func/FF | 0.010371 ns (at least 0), u_pipeline.data_write_data[87]$_DFF_P_/QN to u_pipeline.data_write_data[90]$_DFF_P_/SI
   ir drop/VDD | 0.62871 % (at most 1), 4.4 mV at u_tag2.u_macro (67.68, 88.992)
   mutants all | 90 % (at least 85), 27 of 30 caught
   SIGNOFF FAIL icache_bank (not signed off): 26 passed; failed: gatesim, clocks

The top's run passed lock to coverage, crossings, mutants, grid and placement,
and failed gate-level simulation on the same workload seed, so it was stopped.

Causes and fixes
----------------

The workload's extra L2 read is a line that the cache had warmed and then
lost. The RTL bench shows it too, with random start states: 265 and 266 reads
at seeds 2 to 4 against 264 on the RTL of release 1.1. An allocation took the
lowest invalid way of its set first, and the way of an entry that waits for a
walk is invalid (its victim was written invalid when it was allocated), so
new lines took those ways, and the waiting entry later wrote the line that
had been filled there invalid before its own fill. An allocation now takes a
way that a waiting entry keeps only when no other way is free. The RTL bench
then reads 264 lines at seeds 1 to 6.

The port skew comes from the output registers that the flow clocks early.
They sat 85 ps before the mean clock arrival in the flow's view (54 ps on the
RTL of release 1.1), because the tree's branch two levels below the root now
arrives earlier. A tap three levels down brought them to 26 ps, but the routed
timing of the ports then swung with the reference register's clock (setup
-14 ps at ``xlat_kind`` and ``xlat_entry``, output hold -22 ps), so the tap stays
two levels down and the early buffer is a BUFx4 of regular threshold: 59 ps
before the mean after routing. The unlock's wake to the waiting targets is
registered as well, which takes ``xlat_kind`` and ``xlat_entry`` off the
targets' state and clock gates.

Run r24 signs off the layouts of these fixes.
