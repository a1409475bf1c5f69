r29 to r32: both levels laid out again with the crowded-invalidation mend
==========================================================================

The RTL holds the mend of an invalidation that never ended while line
entries of its ASID crowded two sets of a bank. While the window was open,
every walk of the ASID was stale from its start and answered ``RETRY`` with
the wake, so the entries went round lock, victim write, send, ``RETRY`` and
unlock with no L2 read. Each lock marked the other entries on its way
displaced, so victim writes stood pending at every own slot, and they ranked
ahead of the tag sweep's reads, which therefore never issued. The mend marks a
waiting entry displaced only when another entry writes a valid tag into its
way, ranks the sweep's writes and reads ahead of victim writes, and issues a
sweep read only once the one before has returned (commits ``18c7cef`` and
``72c3c85``). The partition changed, so both levels were laid out again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Commit
     - What it did
   * - r29
     - ``72c3c85``
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty
       ``build/``, 1 hour 51 minutes. Both whole runs end SIGNOFF PASS
       (partition 28 passed, top 30). The own clock-tree check failed: skew
       over both levels 116.4 ps at SS (limit 100).
   * - r30
     - ``cceaf62``
     - Sign-off again on r29's layouts (DEF files equal) with the bench that
       holds the new cases and the partition's planted displacement fault.
       The partition passed (29 checks); the run was stopped once r29's
       clock-tree result was in.
   * - r31
     - ``0e2f83c``
     - The top laid out again with three delay buffers (70.6 ps) ahead of each
       partition clock pin, on r29's partition. Skew 90.3 ps at SS, but own
       flat timing missed setup by 3.7 ps at ``l2_req_ready``. Stopped during
       the top's sign-off.
   * - r32
     - ``5b16248``
     - The top laid out again with two delay buffers (52.0 ps) on r29's
       partition, then ``make signoff SIGNOFF_FLAGS=--record`` in a clean
       clone on that build folder, whose layout stages the flow found
       current, 1 hour 42 minutes. The partition ends SIGNOFF PASS (29 passed),
       the top SIGNOFF FAIL (29 passed, ``electrical`` failed at
       ``gpu_rst_n``). Skew over both levels 90.9 ps at SS.

The partition of every run is the one r29 built (``8_fill.def`` hash
``c7abeda9``): the flow's stage keys hold the content of each stage's
inputs, and r30 to r32 changed nothing that the partition's stages read. A clean clone of
``5b16248`` with an empty ``build/`` laid both levels out again in 5 minutes
44 seconds (``make icache_bank-gds icache-gds``) to the same DEF files of both
levels (``c7abeda9``, ``cc4c10e9``).

The partition
-------------

The partition routed at setup +1.9 ps and hold +4.3 ps in the flow (r28 +4.4
and +11.0 ps). The route stage's trunk repair found ``clknet_2_0__f_gpu_clk``
(1.5 um) and ``clknet_4_0__f_gpu_clk`` (0.7 um) off M5-M6, had no buffer to
move, and routed both again without double spacing, after which every trunk
net ran on M5-M6.

Sign-off of the partition (r29, the same in r30 and r32 but for the bench and
faults lines):

::

   slack setup/func/SS | 0.014517 ns (at least 0), xlat_kind[1] to u_mshr.g_entry[3].stale$_SDFF_PP0_/D
   slack output_setup/func/SS | 0.035394 ns (at least 0), u_targets.slot_replay_push$_SDFF_PP0_/QN to slot_replay_push
   slack hold/func/FF | 0.012315 ns (at least 0), u_pipeline.data_write_data[24]$_DFF_P_/QN to u_pipeline.data_write_data[54]$_DFF_P_/SI
   clocks port_skew/func/SS/gpu_clk | 0.044884 ns (at most 0.0588), u_mshr.miss_tag[14]$_DFFE_PP_/CLK at 0.1577, mean 0.2026; 0 of 6858 port registers over
   power total | 34.09 mW on the run test=workload, mode func, corner TT
   size cells | 24382 cells (at most 69000), buffers and ties aside; 46000 planned

The partition's setup margin fell from +17.2 ps (at an output port in r28)
to +14.5 ps (register to register, ``xlat_kind[1]``), and its hold at FF from
+13.3 to +12.3 ps. Output setup rose to +35.4 ps.

Mutants: in r29 the partition's check caught 28 of 30 and 19 of 20 control
mutants. The new survivor took the displacement mark of line entry 7 in the
cycles in which a tag write waits rather than the one in which it issues.
The ``misses`` run now holds a case in which another line fills the way of a
walking own entry with back-to-back beats, and its tag write issues in its
first pending cycle. In r30 the check caught 28 of 30 and 20 of 20, and the
partition's sign-off plants that mutant as a fault, which its bench catches:

::

   faults mshr_displace_mark | caught by bench:run/test=misses: BENCH FAIL, after: BENCH ERROR at cycle 21803: port 5 ID 0: asid a6 va 58c7f6b620 ... answered fault 0 data 59d0a6c0..., expected (fault 0 data 7ffeb3c7...)

The skew over both levels
-------------------------

The partition's tree came out with a late tail. At CTS its latest sink was
268.3 ps from the clock pin (241.8 in r28) while the mean stayed at 231 ps,
and the timing view's maximum clock tree path rose by 32 ps at SS (226.6 ps
against 194.8 at the smallest load). The top's tree builder balances the top's
registers against that path, so in r29 the top's registers came about 45 ps
later than in r28:

.. list-table:: Clock arrival at SS over both levels (own clock-tree check)
   :header-rows: 1

   * - Run
     - Partitions' registers
     - Top's registers
     - Medians (partitions, top)
     - Skew SS, TT, FF
   * - r28
     - 399.0 to 469.9 ps
     - 412.2 to 495.5 ps
     - 460.4, 437.4 ps
     - 96.5, 71.3, 60.8 ps
   * - r29 (one delay buffer, 33.4 ps)
     - 399.5 to 489.7 ps
     - 458.9 to 515.9 ps
     - 449.5, 487.3 ps
     - **116.4**, 97.5, 88.9 ps
   * - r31 (three buffers, 70.6 ps)
     - from the flow's parasitics
     -
     -
     - 90.3, 65.4, 57.8 ps
   * - r32 (two buffers, 52.0 ps)
     - from the flow's parasitics
     -
     -
     - 90.9, 70.3, 65.2 ps

The delay buffers stand between the trunk and each partition clock pin and
are inserted after the tree is built, so they move the partitions and leave
the top's tree as it was. A shift of the partitions by x moves the skew from
116.4 - x toward the partition's own spread, 90.2 ps; r31 read 90.3. But
own flat timing counts the port budgets from the mean clock arrival over
both levels, and the partitions hold four fifths of the sinks, so with
70.6 ps its reference moved 30 ps later and the top's input ``l2_req_ready``
missed setup into ``u_fill.l2_req_addr[12]`` by 3.7 ps (+33.0 ps in r29). The
flow's own repair picks the reference among the top's registers and read
+19.2 ps there. Two buffers sit between: on the flow's netlists and
parasitics they gave a skew of 90.9 ps at SS and flat setup of +11.3 ps.

The top
-------

The top routed at setup +20.6 ps and hold +22.2 ps in the flow (+20.3 and
+21.8 ps on the kit's extraction), with no trunk net off M6-M7. The delay
buffers came to 52.0 ps ahead of each partition.

Sign-off of the top (r32):

::

   slack setup/func/SS | 0.016166 ns (at least 0), l2_req_ready to u_fill.l2_req_addr[35]$_SDFFE_PP0P_/D
   slack output_setup/func/SS | 0.15303 ns (at least 0), u_control.u_register_block.g_slot[5].slot_asid[3]$_SDFFE_PP0P_/QN to scan_out[0]
   slack hold/func/FF | 0.021786 ns (at least 0), u_request.g_port[4].u_buffer.age[1]$_SDFFE_PP0P_/QN to u_request.g_port[4].u_buffer.age[2]$_SDFFE_PP0P_/SI
   clocks port_skew/func/SS/gpu_clk | 0.033806 ns (at most 0.0588), u_request.g_port[4].u_buffer.g_entry[1].stored[9]$_DFF_P_/CLK at 0.4707, mean 0.4369; 0 of 6345 port registers over
   electrical port_buffers | 1 ports meet logic with no buffer or pad between: gpu_rst_n
   coverage branches | 98.686 % (at least 90), 676 of 685 covered
   mutants all | 93.333 % (at least 85), 28 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught
   power total | 155.9 mW on the run test=workload, mode func, corner TT
   SIGNOFF FAIL icache (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

The top's bench prints the crowded rounds of the ``invalidate`` run:

::

   invalidate: crowded round 0, sets 4 and 20 of bank 0: INV_BUSY fell after 1242 cycles, the last fetch 1099 later
   invalidate: crowded round 1, sets 1 and 17 of bank 1: INV_BUSY fell after 1292 cycles, the last fetch 989 later

The failed item: placement put ``load_slew20547`` (BUFx5) behind
``gpu_rst_n``, and the setup repair of the clock-tree stage removed it, so the
port drives an inverter and the two flops of its synchronizer directly. The
reset is bounded by ``set_max_delay``, which makes it a setup path for the
repair. In r29 the buffer stayed. The mutant survivors of the top are those of
r28.

.. image:: images/r32_icache_bank_route.png
   :width: 60%

The routed partition (the flow's routed picture, run r32, the partition of r29).

.. image:: images/r32_icache_route.png
   :width: 100%

The routed top (the flow's routed picture, run r32).

Own checks
----------

::

   pass check-scan-shift      all 11 chains (2 in the partition, 9 at the top, up to 4,489 flops)
   pass check-flat-timing     func SS setup +11.3 ps, FF hold +12.3 ps
   pass check-clock-tree      SS skew 90.9 ps (at most 100); TT 70.3, FF 65.2; insertion 509.3 ps SS
   pass check-slvt            partition 10.8%, top 10.3% (at most 32%)
   pass check-ir-stack        1.08% VDD, 1.12% VSS at each partition (at most 2.5%)
   pass check-floorplan       partition 56.1% placed (50 to 60), channels 8.96 um (at most 12)
   pass check-dfm             clock trunk, reserved tracks and padding: 0 violations in both levels and the die
   FAIL check-partition-model 17 of 8,928 pin checks more than 1 ps optimistic: setup at SS, u_bank0/miss_tag[22], +2.8 ps
   FAIL check-top-model       3 of 1,784 ports: setup at gpu_rst_n and fab_rst_n, hold at fetch_req_valid[0] +1.3 ps at FF

In r29 the same checks gave: flat setup +33.0 ps at SS and hold +0.3 ps at
FF (from ``l2_req_ready`` to ``u_fill.l2_req_valid``), the partition's views
2.1 ps optimistic at FF, and the rest as above but for the skew.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r28
     - r32
   * - partition setup, SS (sign-off)
     - +17.2 ps
     - +14.5 ps
   * - partition hold, FF (sign-off)
     - +13.3 ps
     - +12.3 ps
   * - top setup, SS (sign-off)
     - +65.6 ps
     - +16.2 ps
   * - top hold, FF (sign-off)
     - +19.0 ps
     - +21.8 ps
   * - flat setup SS, hold FF
     - +50.2, +11.5 ps
     - +11.3, +12.3 ps
   * - skew over both levels, SS
     - 96.5 ps
     - 90.9 ps
   * - partition views, worst optimism
     - 1.2 ps (1 pin)
     - 2.8 ps (17 pins)

Not checked or left open
------------------------

- The partition's late tail in its own tree was not traced to a cause; the
  top's delay buffers compensate for it.
- The trunk repair took double spacing from two inner nets of the
  partition's tree, which nothing rebalanced.
- The top's ``gpu_rst_n`` has no buffer behind the port (sign-off
  ``electrical``). It stands in ``signoff/pending``, and the top's whole run
  was not repeated after any fix.
- The top's setup margin fell from +65.6 to +16.2 ps, at ``l2_req_ready``,
  whose paths carry hold buffers on the input net.
- The partition's views are optimistic at 17 pins, by up to 2.8 ps, and the
  integration notes' margin was raised to 3 ps; the rise was not traced.
