Invalidation-done interrupt (release 1.1)
=========================================

Release 1.1 adds the invalidation-done interrupt to the register block, so that
a driver can wait for ``ahb_irq`` after a write to ``INV_CMD`` or a context slot
in place of polling ``STATUS.INV_BUSY``. Its behaviour is specified in the
interface specification, sections "Registers" and "Invalidation-done
interrupt". The change is made on the routed, filled top of release 1.0.1. The
partition does not change, and no target of the block is relaxed.

The RTL now holds the change, and both levels are laid out from it by the
flow. The scripts, patches and sign-off configuration of the change stay in
``eco/inv_done_irq/``, outside the build and CI, and run at commit
``3469137``. The figures below are those of the change on the top of release
1.0.1.

The change
----------

The register block keeps the value of ``INV_BUSY`` from the previous cycle
(``inv_busy_seen``) and sets ``irq_status[2]`` in the cycle after ``INV_BUSY``
falls. ``irq_enable[2]`` joins the two enables that gate ``irq``, bit 2 of
``IRQ_ENABLE`` and ``IRQ_STATUS`` reads back, and the ``ID`` constant becomes
0x1CAC_0110. Because a new event wins over a same-cycle clear in the existing
status update, the end of an invalidation is never lost to a clear.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Change
   * - ``inv_busy_seen``, ``irq_enable[2]``, ``irq_status[2]``
     - new, on the ungated ``gpu_clk`` tree
   * - ``irq``
     - new input cone (bit 2 of status and enable)
   * - ``access_rdata[2]``, ``access_rdata[4]``
     - new input cones (bit 2 of ``IRQ_ENABLE`` and ``IRQ_STATUS``, and the
       revision bit of ``ID``)

The frozen design is not edited. ``eco/inv_done_irq/`` holds the RTL patch and
the testbench patch (reference model, unit bench, and the runs ``inv_irq`` and
``inv_irq_reset``), which make applies to copies in
``build/icache_inv_irq/src/``. The copies are synthesized with the frozen
synthesis script, and ``make`` still rebuilds the databases of release 1.0.1.

Method
------

``scripts/eco_compare.py`` compares the routed netlist of release 1.0.1 with
the netlist of the patched RTL. Both are simulated bit-parallel over 65,536
random states of the registers, ports and block outputs, with the scan enable
and test mode held low, and every register, clock-gate, macro and partition
input and every output port is compared by value. Each input whose value
differs, and each new register, gets the cone of the new netlist down to nets
whose value the routed netlist already has. A net is taken as equal only if
it is neither almost always 0 nor almost always 1 over the runs, so that rare
decodes are rebuilt rather than guessed. The cells of the routed netlist that
only the old cones read are removed. The result is an edit list
(``build/icache_inv_irq/compare/edits.tsv``). The sign-off tool's equivalence
check then proves the changed layout against the patched netlist.

``eco/inv_done_irq/layout.tcl`` is the stage on the routed database.

1. The release's global routes are taken up again, fill is removed and every
   cell of the release is locked.
2. The edit list is applied. A new flop takes the clock leaf net and scan
   enable net of a neighbouring register on the ungated tree of ``gpu_clk``,
   the tree of the new flop in the patched netlist, so it lands on a leaf
   whose arrival the tree already balanced.
3. Each new cell starts at the mean of the drivers of its inputs and the loads
   of its output, and each input that reads a net with buffered copies (the
   reset tree, say) is moved to the copy whose driver is nearest. The detailed
   placer then puts the new cells into the nearest free sites with the padding
   rule, while every other cell stays locked.
4. Each new flop is stitched after the nearest chained flop on its own leaf net
   and takes over that flop's successor, so that every chain keeps full scan.
5. Only the nets whose pins changed lose their wires and are routed again.
   Then fill goes back into the free sites, the supplies are connected, and
   the stage writes the database, DEF, netlist and parasitics.

The stage runs with eight threads whatever ``THREADS`` says, since the
router's result depends on the thread count.

Targets
-------

The change has its own sign-off configuration,
``signoff/icache_inv_irq.toml``. It includes the top's limits unchanged, with
the same modes, corners, macros and partition views, and adds a ``[frozen]``
table and four goals.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - 100
     - Synthesis of the patched RTL has 39 cells and 3 registers more than
       release 1.0.1's. The new cones are rebuilt down to existing nets, which
       takes about as many cells again where synthesis restructured a read
       multiplexer, and a few hold buffers may follow. 100 allows 2.5 times
       the growth of synthesis.
   * - ``cells_removed``
     - 50
     - The old cones of three register inputs, each no more than the tail of
       a read multiplexer or the interrupt OR.
   * - ``cells_moved``
     - 0
     - Every cell of release 1.0.1 keeps its place (``[frozen]`` placement).
   * - ``nets_rerouted``
     - 500
     - Up to 100 new cells of at most nine pins join about 400 nets at most,
       and the router may move a few neighbours.

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and
clock tree of the routed top of release 1.0.1, except the cells that the
change removes and the three flops it adds. Every other target of the top
holds as in release 1.0.1: setup and hold in both modes at SS and FF, skew and
insertion over both levels, top and stacked drop, SLVT share, reserved tracks,
trunk layers, padding, scan shift through every chain, the four-state reset
check, flat timing and the top's view check.

Mutants
-------

The mutants check of the change's configuration drew 30 mutants over all
modules and 20 in control logic, and passed its bars with six survivors. Each
survivor was traced to the ports. Three change an outcome that the
specification fixes and are now caught by checks added to the run ``inv_irq``.
Two cannot be seen at the ports at all, and one changes only a timing that the
specification leaves open.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Mutant
     - Change
     - Outcome at the ports
     - Answer
   * - 93
     - ``walk_cache.sv``: the sweep requests the port in every state
     - The sweep writes every word of the walk cache invalid, whatever its
       ASID, and holds off the walkers for the whole sweep.
     - Caught. After an invalidation of ASID 0x3A, a walk of ASID 0xC5 next to
       a page it has just walked must read its level-3 entry only.
   * - 97
     - ``bank_mshr.sv``: ``answer_here`` of entry 9 in bank 1 inverted
     - The entry's count falls in every cycle, so the entry leaves ``DONE``
       when the count wraps to zero rather than when its last fetch is
       answered, and its way stays reserved up to 127 cycles longer.
     - Caught. A line that waits for a way of its set is answered 141 cycles
       after the last fetch of the way's line, against 82 at the other entries.
   * - 107
     - ``bank_mshr.sv``: bit 2 of the count of entry 11 in bank 1 stuck at 0
     - A fourth waiting fetch brings the count to zero, so the entry frees in
       the cycle after its tag write and the waiting line takes the way early.
     - Caught. The waiting line is answered 75 cycles after the last fetch of
       the way's line, against 82 at the other entries.
   * - 27
     - ``request_crossbar.sv``: bit 1 of the replay port of bank 2 inverted
     - None. ``req_port`` of a replay is never read, because the bank takes the
       port from the target it replays.
     - Equivalent. Bound check ``a_replay_port``, with ``a_replay_own_port``.
   * - 105
     - ``bank_targets.sv``: the fill event of target 17 in bank 3 ignored in
       the choice of its link
     - None. The choice differs only where a target has its fill event and a
       ``PARKED`` result in one cycle, and an entry is parked only from
       ``XLAT`` and has its fill event only in ``FILL`` or ``TAG_BUSY``.
     - Equivalent. Bound check ``a_event_not_parked``.
   * - 21
     - ``cdc_handshake.sv``: bit 1 of ``gpu_settle`` inverted
     - ``gpu_ready`` rises in the first cycle after the ``gpu_clk`` reset
       rather than the third, so the ERROR answers after the reset end up to
       two ``gpu_clk`` cycles earlier. The interface specification states only
       that they end once the ``gpu_clk`` side is out of reset.
     - Survives. It would execute a request held across the reset, but with
       ``gpu_rst_n`` low for the eight cycles that the integration notes
       require, the fabric has withdrawn the request before the release.
       Bound check ``a_no_request_at_release``.

The way check misses each filled line in turn with three lines held on walks,
so that it takes each of the shared line entries 8 to 11 of bank 1. The L2's
latency is fixed and the cache is otherwise idle for it, because the check
compares cycle counts between the entries.

The bound checks are in ``tb/icache_checks.sv`` of the patched copy. The
sign-off tool refuses a bench that binds into the design, so the file is not
in the sign-off bench. ``make eco-bench-checks`` compiles it into the
testbench and runs every bench run with it, in CI too.

Every run passes with the checks. Each mutant was also made by hand in a copy
of the patched RTL and simulated without the RTL's own assertions, as the
mutants check does.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Result of the hand-made mutant
   * - 93
     - ``inv_irq`` fails: level 1 and level 2 entries read once each, expected
       never. The same holds for seeds 2 to 5.
   * - 97
     - ``inv_irq`` fails at the way check of entry 9 (141 against 82 cycles).
   * - 107
     - ``inv_irq`` fails at the way check of entry 11 (75 against 82 cycles).
   * - 27
     - Every run passes at the ports. ``a_replay_port`` fails in every run at
       the first replay of bank 2.
   * - 105
     - Every run passes and ``a_event_not_parked`` holds, as expected of a
       change confined to a cycle that never occurs. The check cannot be
       made to fail by the mutation itself.
   * - 21
     - Every run passes and ``a_no_request_at_release`` holds.

With the new checks the same draw leaves three survivors (21, 27 and 105).
The bench catches 28 of the 30 mutants over all modules and 19 of the 20 in
control logic, against 28 and 16 before.
