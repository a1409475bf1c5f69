Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the same two documents. Each
finding below was shown with a concrete failing case. High severity means wrong
data, a lost fetch or a hang, and medium means a missed target or check. The
last column names the testbench run (``+test=...``), model or flow step that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Merged targets of two banks are replayed to one port in the same
       cycle, and one response is lost because the response has no ready.
     - high
     - A replay is a token matched by the allocator like a request, taking
       the bank's slot and the port's response slot, and it wins over new
       requests.
     - ``review``, ``misses``; the bench's check that every fetch is answered
       exactly once
   * - R2
     - A fetch of the victim line reads a valid tag while the new line's
       beats overwrite its data.
     - high
     - The victim's tag word is written invalid when the line entry is
       allocated, before the L2 read is issued.
     - ``review``, ``misses``; bank pipeline model
   * - R3
     - Two misses to one line one cycle apart allocate two entries, and a
       fetch that races the fill's tag write is never answered.
     - high
     - The MSHR match runs in S2 on registers that already hold the entry of
       the slot ahead, and an entry frees no earlier than three cycles after
       its tag write.
     - ``review``, ``misses``; bank pipeline model
   * - R4
     - A bank closed on its MSHR count stalls every core's hits behind misses
       waiting on walks or parked faults.
     - high
     - No bank is closed on its MSHR count. A miss with no entry waits in
       the target pool, which holds every fetch the ports can have
       outstanding, and a faulting walk frees its entry.
     - ``review``, ``faults``
   * - R5
     - Tag and walk-cache valid bits survive a reset, so a new process with an
       old ASID hits the old code.
     - high
     - After every gpu_clk reset every tag word and walk-cache word is written
       invalid before ``fetch_req_ready`` rises.
     - ``reset_gpu``; four-state reset simulation
   * - R6
     - L2 beats of a read issued before a reset are taken as the fill of a new
       read with the same ID.
     - high
     - For 256 cycles after the reset every beat is accepted and discarded,
       and no read is issued meanwhile.
     - ``reset_gpu``
   * - R7
     - A fill or walk of an invalidated ASID completes after the invalidation
       and reinstalls the old mapping.
     - high
     - Fills and walks of the ASID in flight are stale. A stale fill answers
       its fetches but writes no tag, a stale walk writes neither the TLB nor
       the walk cache, and completion waits until none remains.
     - ``invalidate``, ``review``; message model
   * - R8
     - The pointer rule of the allocator was not stated exactly.
     - medium
     - The interface specification states the rule, with a worked example,
       and why the packet-level variant is not used.
     - ``review`` (worked example); fairness assertion
   * - R9
     - 28 um routing bands cannot carry the plan's wire list.
     - medium
     - Bands are sized from the full wire list at no more than 85% of the
       adjusted supply.
     - first top-level global route
   * - R10
     - The hit latency measured under the sustained workload is about 16
       cycles.
     - medium
     - The latency is measured on single fetches into an idle cache, in its
       own run. The workload run does not print it.
     - ``latency``
   * - R11
     - Partition origins off the track grid put the die's reserved M6 tracks
       on tracks the partition uses.
     - medium
     - Partition origins on multiples of 0.32 um in y and 0.256 um in x, and
       both levels choose reserved tracks by their index in the die.
     - floorplan check in CI; compliance report
   * - R12
     - The first-cut partition gives 35% utilization.
     - medium
     - The partition is sized from the first synthesis at 52%.
     - floorplan check in CI
   * - R13
     - Power straps wider than the minimum cannot sit between reserved tracks.
     - medium
     - Straps on M6 and M7 are groups of minimum-width wires on free tracks,
       and the grid's bulk is on M5 in a partition and on M8 and M9 at the top.
     - compliance report; IR drop of each level
   * - S1
     - Five lines of one set miss at once and fill back to back. The fifth
       fill evicts the first line before its fetches have been replayed, and
       they return the fifth line's data.
     - high
     - A line entry takes its way at allocation and keeps it locked until its
       last fetch is answered, except while its miss waits for a walk, a walker
       or replay-queue space. It locks the way again before the miss is sent
       once more, and writes it invalid first if another line was filled there
       in the meantime. A miss that finds every way of its set locked waits and
       retries.
     - ``review``, ``misses``; bank pipeline model
   * - S2
     - A walk that starts after an invalidation has marked the in-flight walks
       stale, but before the walk cache is cleared, reads an old entry and
       refills the TLB.
     - high
     - Misses and walks of the ASID that start while the clears run are stale
       from their start.
     - ``review``, ``invalidate``; message model
   * - S3
     - A faulted miss waiting for replay-queue space is marked stale, and the
       invalidation waits for it while the driver waits for the invalidation.
     - high
     - A miss waiting for queue space is neither marked nor counted as stale.
       It walks again when it leaves that state.
     - ``review``; message model
   * - S4
     - A miss that finds no free line entry has no stored address to retry
       with, and a replayed fault needs a line entry to free its queue entry.
     - high
     - Every target holds its own line (tag, set and ASID). A replay frees its
       queue entry at once and sends its fetches through the normal lookup.
     - ``review``, ``faults``
   * - S5
     - One core's misses waiting on walks hold every line entry of a bank, and
       another core's miss to a translated page waits for them.
     - high
     - Each port owns one line entry in every bank, and the rest are shared.
     - ``review``
   * - S6
     - The reset synchronizer's output reaches synchronously reset registers
       at any point in the cycle, so some registers reset a cycle later than
       others and ``l2_req_valid`` can go metastable.
     - high
     - Two plain flops follow the synchronizer, so every register sees the
       assertion synchronously.
     - ``reset_gpu``; clock-domain crossing check
   * - S7
     - Each bank's pool holds four targets per line entry, 68 at 17 entries,
       but the ports can have only 64 fetches outstanding, so four targets
       per bank can never be taken. Two mutants of the frozen RTL in those
       targets survived every test, since no state of the ports reaches them.
     - medium
     - The pool holds the smaller of four targets per line entry and 64, and
       fewer than 16 line entries are refused at elaboration, since a smaller
       pool would let a miss find no target (R4). Target indexes are 6 bits.
     - mutant check of the partition; ``misses`` fills all 64 targets of a
       bank
