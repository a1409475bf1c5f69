Protocol models
===============

The miss, fill, replay and invalidation protocols of a bank are checked in two
Murphi models before their RTL is written. The message model holds the messages
between a bank, the translation unit, the fill unit, the replay queue and the
driver, each delivered atomically in any order that the design allows. The bank
pipeline model holds one bank cycle by cycle, with its tag array, MSHR line
entries, targets, way locks and pseudo-LRU. Both are checked by Rumur
(2025.02.02, the Debian ``rumur`` package). Every model is explored at the
smallest size at which the requests of interest collide, and the results hold
only for those sizes.

Running
-------

``make model`` generates each verifier with
``rumur --deadlock-detection stuck --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it in ``build/model/``. A run passes only when the
verifier prints ``No error found``. A run longer than 300 s fails, and the model
is then cut down. The target runs outside CI.

``make model-faults`` reruns each model with one design rule cleared, or with a
small mutation, and passes only when the expected counterexample appears. It
shows that every check can fail.

Message model
-------------

``model/messages.m`` holds one bank with one set, one ASID and two lines, each
in its own page. A fetch is looked up, joined, allocated or made to wait in one
step. The units exchange the messages of the microarchitecture, and a message
that finds its receiver in a state that does not expect it is an error.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Cores
     - two cores, one fetch in flight each, two fetches each in a run
   * - Bank
     - tag and data of each way, line entries in the states of the microarchitecture
       with their lock, displaced and stale bits and their allocation order, and
       one target per fetch with its own line
   * - Translation unit
     - a TLB and a walk cache entry per page, one walker for one entry, and the
       ``xlat_kind`` results in one queue in issue order, a walk's result
       carrying ``xlat_wake``
   * - Fill unit and L2
     - one read per line entry and one per walk, answered after any delay, the
       beats of different reads in any order and one L2 error in a run
   * - Replay queue
     - one entry
   * - Driver
     - one remap of a page (new frame, leaf valid or not) followed by an
       invalidation, and replay or abort of any valid queue entry

A lookup that misses the TLB answers ``WALK`` if the walker is free and
``RETRY`` if not. A walk that succeeds fills the TLB and answers ``RETRY``, so
only a TLB hit issues a line read. A line entry locks its way at allocation and
unlocks it on ``RETRY``, ``WALK`` or ``FAULT_WAIT``. Once it is ready to send
again it claims the way, which then counts as held, and locks it as soon as no
other entry has it locked. While an entry is unlocked its way is invalid until
another entry writes a valid tag there. That tag write marks the unlocked
entries of the way displaced, and a displaced entry writes the way invalid again
before it sends. A fill that went stale or ended in an L2 error writes no tag
and marks nobody, and an allocation or a lock alone marks nobody either. Entries
lock again and send their misses oldest first, by allocation.

Each run starts from four reset states: page 1 valid or not, and a driver that
may replay or abort at any time or one that does neither while an invalidation
is pending or running. Data are identified by line and mapping version. A remap
raises the version of its page, and the invalidation that follows commits it
when ``INV_BUSY`` falls.

.. list-table:: Sizes
   :header-rows: 1

   * - Run
     - Ways
     - Line entries
     - Beats
     - L2 errors
   * - ``messages``
     - 1
     - 2 (one per port)
     - 2
     - 1
   * - ``messages_two_way``
     - 2
     - 2 (one per port)
     - 1
     - 0

The one-way run covers faults, errors and parking, and a walking entry whose
way is taken by the other entry. The two-way run is needed for a stale entry
and a live entry of one line to exist together, and gives up the error to stay
inside the time limit. The model can also mend a parked fault (``MENDS``), but
both runs leave it at zero. One run of the one-way copy with a mend found no
error in 15,034,205 states, but took 436 s.

.. list-table:: Properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Responses
     - Every fetch is answered once. A response carries its own line, fully
       written, at a mapping no older than the one committed when the fetch
       was transferred, or the fault flag.
   * - One live entry per line
     - Two line entries of one line exist only if one is stale.
   * - One valid way per line
     - No two valid ways hold one line.
   * - Locked way
     - No two line entries hold one way locked.
   * - Victim write on a lock again
     - An entry that locks its way again goes through ``VICTIM`` only if
       another entry's fill beats reached the way since the entry unlocked
       it.
   * - Translation waits
     - A line entry in ``WALK``, ``RETRY_WAIT`` or ``FAULT_WAIT`` holds no
       locked way.
   * - Waiting
     - A waiting target has neither a free line entry nor a way that no entry
       holds locked or claims.
   * - Invalidation
     - When ``INV_BUSY`` falls, no valid line, TLB entry or walk-cache entry
       holds an old mapping, and no TLB entry holds a page whose leaf is not
       valid.
   * - Progress
     - The only state without a successor is the end state, where every fetch
       is answered and nothing is held. From every state the end state can
       be reached.
   * - Cover
     - A walking entry whose way is being filled for another line is reached.

The model leaves out the allocator, the other banks and their response
collisions, more than one ASID, context-slot writes (which start the same
invalidation), the second walker, TLB replacement, shared line entries, the
mend, the reset and the AHB side. A fault response is accepted for any fetch, so the
model does not check that a fault has a cause. Note that the progress property
asks only that the end can be reached, so it does not bound how long an
invalidation waits while fetches keep joining.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` advances the bank by one clock edge per rule. The
rule chooses what the allocator writes into the grant register (nothing, a new
request or a replay), whether a fill beat arrives and whether a line entry
receives a translation result. All registers are updated
from the values of the cycle, as in the RTL.

.. list-table:: Cycle
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Action
   * - Grant
     - A new request is granted only while no replay token waits. The slot
       is left empty for the bank while ``slot_busy`` is high, which the bank
       raises while its pending own operations outnumber the empty slots
       already on their way.
   * - S0
     - A request reads the tags. A reserved slot takes the oldest fill beat,
       else a tag write, else a victim invalidation, and writes the tag word
       at the end of the cycle. A tag write marks the other entries of its
       way for displacement in the next cycle.
   * - S1
     - Tag compare.
   * - S2
     - A hit, or a hit replay, reads the data at the end of the cycle and is
       answered. A miss joins a line entry, allocates an entry and an unlocked
       way (pseudo-LRU), or waits. A fill beat is written.

A line entry is released for its miss once its victim invalidation has passed
S0. Fill beats may then arrive in any cycle, so the model does not rely on
translation latency. Until its first beat the entry may instead start a walk,
which unlocks its way and wakes the waiting targets. A later result ends the
walk, and the entry claims its way. In each cycle the oldest claiming entry
whose way no other entry has locked locks it again, and goes back through its
victim invalidation if it is displaced. The entry goes to ``TAG`` when its last
beat is written in S2 and to ``DONE`` at its tag write. It frees when no target
refers to it and ``FREE_DELAY`` (3) cycles have passed after the tag write.

As in the RTL, the mark of a tag write is registered and lands in the next
cycle on the entries of the way that are then busy and unlocked. A lock again in
the cycle the mark lands would clear it. The writer holds the way locked until
it frees, and the model checks that the mark still lands before the waiting
entry locks again.

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - ``bank_pipeline``
     - ``bank_pipeline_walks``
     - ``bank_pipeline_shared``
   * - Ports, fetches in flight per port, fetches per port in a run
     - 2, 1, 3
     - 2, 1, 2
     - 2, 1, 2
   * - Lines, ways, beats
     - 3, 2, 2
     - 3, 2, 2
     - 3, 2, 2
   * - Line entries
     - 2 (one per port)
     - 2 (one per port)
     - 3 (one per port, one shared)
   * - Walks in a run
     - 1
     - 2
     - 2

Three lines in two ways make misses wait for a way. Two walks let two unlocked
entries meet at one way, and the runs with two walks give up the third fetch of
each port to stay inside the time limit. One run of the shared copy with the
third fetch found no error in 2,188,999 states, but took 410 s.
The faults below are found in the runs without a shared entry, since a later
free of the shared entry hides a lost wake-up.

.. list-table:: Properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Responses
     - Every response is for a fetch in the pipeline and reads only its own
       line, with every beat written.
   * - Merging
     - Two line entries never hold one line, so misses to one line in
       consecutive cycles merge.
   * - One valid way per line
     - No two valid ways hold one line.
   * - Victim first
     - A way whose fill has started is not valid.
   * - Locked way
     - No two line entries hold one way locked.
   * - Victim write on a lock again
     - As in the message model.
   * - Translation waits
     - A walking line entry holds no locked way.
   * - Waiting
     - A waiting target has neither a line entry nor a way that no entry holds
       locked or claims.
   * - Progress
     - As in the message model.
   * - Covers
     - Two misses of one line in S1 and S2 before either has an entry, a miss
       in S2 in the cycle after the tag write of its line, and a walking entry
       whose way is being filled for another line are all reached.

The model leaves out the translation unit itself (a result may come in any
cycle), faults, parking, stale entries and the invalidation sweep (all in the
message model), L2 errors, the replay token credits, the depth of the beat
queue and the response path to the ports. Every tag write in the model
therefore writes a valid line, and only the message model holds fills that
mark nobody.

Both models wake the waiting targets in the cycle of an unlock, while the RTL
wakes them a cycle later, when the way is free. The message model marks a
displaced entry in the step of the tag write, while the RTL and the pipeline
model mark it a cycle later. Neither model holds the RTL's preference for a way
that no waiting entry keeps.

The bank's own operations are issued in the order fill beats, tag writes, sweep
writes, sweep reads, victim writes and reset writes. The pipeline model holds
the order of the beats, tag writes and victim writes, and leaves out the sweep,
while the message model runs the sweep as steps that take no slot. Neither
model can show that the sweep must go ahead of victim writes. If the sweep
came behind them, entries of the invalidated ASID could go round a lock again,
a victim write, a miss answered ``RETRY`` by a stale walk and an unlock, and
keep victim writes pending at every own slot, so the invalidation would never
end. The progress property only asks that the end can be reached, so it does
not see such a loop. The victim write property checks its cause instead. If an
allocation or a lock again marked the unlocked entries of its way, each lock
again in that loop would make a victim write with no fill in between, and the
property would fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - ``messages``
     - 7,459,696
     - 21,685,096
     - 222
   * - ``messages_two_way``
     - 7,058,015
     - 19,990,244
     - 181
   * - ``bank_pipeline``
     - 1,176,289
     - 2,108,557
     - 159
   * - ``bank_pipeline_walks``
     - 473,887
     - 852,475
     - 58
   * - ``bank_pipeline_shared``
     - 542,866
     - 978,421
     - 98

The figures are those printed by one ``make model`` run, with four threads on
a machine that other jobs were loading, and the times are wall-clock times.
Most of the time is taken by the progress property, which Rumur proves in one
thread after the search. The victim write property adds about 5 % to the
states of the ``messages`` run. A copy without the property and its bit
explored 7,108,440 states in 213 s in one run.

Design rules found
------------------

Three rules are missing from the microarchitecture. Without them the models
fail as below, and the RTL must implement them.

**A faulted miss that waits for queue space does not hold off an
invalidation.** The bank marks entries stale at ``inv_start`` except those in
``FAULT_WAIT``, but a ``FAULT_WAIT`` result may still be on its way when the
invalidation starts, and a stale entry can also fault after the window has
closed. In the counterexample core 0 misses line 1, its walk gets an L2 error
and parks in the only queue entry. Core 1 misses line 0 and its walk starts.
The driver remaps page 0 with an invalid leaf and writes ``INV_CMD``. The walk
faults, the translation unit sends ``FAULT_WAIT`` because the queue is full,
and the invalidation starts before the bank has taken that result, so entry 1
is marked stale. The sweeps end, but ``inv_stale_busy`` stays high for entry 1
while it waits for queue space, and a driver that waits for ``INV_BUSY`` to
fall before it replays never frees the queue. The rule adopted is that
``inv_stale_busy`` ignores entries in ``FAULT_WAIT``. Such an entry keeps its
stale bit, so it is never joined and never writes its tag.

**A free wakes the miss that decides to wait in the same cycle.** Waiting
targets retry when an entry or way frees, but a miss in S2 that finds no entry
in the cycle of a free becomes a waiting target after the wake-up has been
given. In the counterexample port 0 misses line 1 and allocates entry 0, and
port 1 joins it. After the fill, port 0 is answered and sends a fetch of
line 0, granted one cycle after the replay of port 1. Port 1 is answered in S2,
so entry 0 has no target and frees at the end of the next cycle, which is the
cycle in which the miss of port 0 is in S2. That miss finds entry 0 still held,
the only entry that port 0 may take, and waits with nothing left to wake it.
The rule adopted is that a miss which would wait in a cycle in which an entry
frees is made a retry at once.

**A target that joins in the cycle of the tag write is replayed.** A miss whose
tag read came just before the tag write reaches S2 in the cycle of the write
and joins the entry while it is still in ``TAG``. If the tag write turns only
the targets attached at the start of that cycle into replay tokens, this one
stays attached to a filled entry and is never answered. The model reaches this
with port 1 fetching line 0 two cycles before the reserved slot of the tag
write of line 0. The rule adopted is that every target attached to an entry in
``DONE`` is made ready in a later cycle, so the RTL scans for them, or the S2
join treats an entry whose tag is written in the same cycle as ``DONE``.

The three-cycle floor on freeing an entry after its tag write is never the
condition that decides the free. The last miss that read the old tag word is
in S2 in the cycle after the write, while the first replay of the entry is
granted no earlier than that cycle and reaches S2 four cycles later. The
pipeline model passes with a floor of one cycle, and the floor is kept as a
margin.

Checks shown to fail
--------------------

``make model-faults`` gives these results. The constants are rules from the
design review, the three rules above and the way-lock rules, kept as constants
so that each can be cleared.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Model and change
     - Case that fails
     - Check that fires
   * - messages, ``WAY_LOCK_TO_LAST_TARGET`` cleared (way freed when the
       targets become ready)
     - a second fill takes the way before a replay reads it
     - response from a block that holds no line
   * - messages, ``VICTIM_BEFORE_MISS`` cleared
     - a hit on the victim line while the new line is written
     - response with another line's data
   * - messages, ``STALE_WALK_IN_WINDOW`` cleared
     - a walk started in the window fills the TLB from the old table
     - TLB holds an old mapping after invalidation
   * - messages, ``FAULT_WAIT_EXEMPT`` cleared
     - the invalidation waits for a miss that waits for queue space
     - deadlock
   * - messages, ``RELOCK_ALONE`` cleared
     - a walking entry locks its way again while the other entry has it locked
     - a locked way belongs to one entry
   * - messages, ``DISPLACED_VICTIM`` cleared
     - an entry locks again over the other entry's filled line without the
       victim write
     - response with another line's data, or from a block that holds no
       line
   * - messages, a valid tag write marks nobody
     - as with ``DISPLACED_VICTIM`` cleared
     - response with another line's data, or from a block that holds no
       line
   * - messages, a lock again marks the other unlocked entries of its way
     - a walk made stale by an invalidation answers ``RETRY``, the first
       entry locks again and walks, and the second entry locks again with no
       fill in between
     - a lock again with no fill in between makes no victim write
   * - messages, ``UNLOCKED_WAY_FREE`` cleared (a walking entry still holds
       its way)
     - a miss waits for the way of a walking entry
     - a waiting target has no entry or way to take
   * - messages, ``WAKE_WITH_UNLOCK`` cleared
     - a way unlocks without a wake
     - a waiting target has no entry or way to take
   * - messages, stale fill writes its tag
     - an old line is installed after the sweep
     - old mapping
   * - messages, walk cache not swept
     - an upper-level entry survives the invalidation
     - walk cache holds an old mapping after invalidation
   * - messages, a miss sent twice
     - two reads with one L2 ID
     - second line read with one ID, or a result for an entry that is not
       waiting for one
   * - messages, fault replay answered twice
     - duplicate response
     - fault response to a fetch that is not outstanding
   * - messages, no ``xlat_wake``
     - retried misses never resend
     - deadlock
   * - messages, ``WALK`` keeps the lock
     - a walking entry holds its way
     - an entry waiting for translation or queue space holds no way
   * - messages, a claiming entry sends without locking
     - the claim ends and the way is free, but a miss that waited for it is
       not woken
     - a waiting target has no entry or way to take
   * - messages, every walk stale
     - misses walk again forever
     - every run can finish
   * - messages_two_way, no join
     - two live entries of one line
     - one live entry per line
   * - bank_pipeline, ``MSHR_SEES_AHEAD`` cleared
     - the second of two back-to-back misses allocates
     - one entry per line
   * - bank_pipeline, ``VICTIM_BEFORE_MISS`` cleared
     - beats written before the victim's tag is cleared
     - response with another line's data
   * - bank_pipeline, ``WAKE_WITH_FREE`` cleared
     - lost wake-up
     - a waiting target has no entry or way to take
   * - bank_pipeline, ``READY_AFTER_TAG_WRITE`` cleared
     - join in the cycle of the tag write
     - every run can finish
   * - bank_pipeline, ``CLAIM_HOLDS_WAY`` cleared
     - an allocation takes the way that a claiming entry locks in the same
       cycle
     - one locked entry per way
   * - bank_pipeline, ``DISPLACED_VICTIM`` cleared
     - an entry locks again over a line filled meanwhile
     - a way being filled is not valid
   * - bank_pipeline, a tag write marks nobody
     - an entry walks, the other entry allocates its way, fills it and frees,
       and the first entry locks again over that line
     - a way being filled is not valid
   * - bank_pipeline, replay token granted twice
     - duplicate response
     - response to a fetch that is not in the pipeline
   * - bank_pipeline_walks, an allocation marks the unlocked entries of its
       way
     - an entry walks, the other entry allocates its way and walks too, and
       the first entry locks again with no fill in between
     - a lock again with no fill in between makes no victim write

In the run where every walk is stale no line is read, so the cover is
removed from that copy. When the message model loses a displacement, the first
wrong response that a thread finds may read the other line or a beat that an
L2 error left unwritten, so those cases accept either check.

The rule that a stale entry is never joined cannot be shown by these models. A
fetch that joins a stale entry is transferred before ``INV_BUSY`` falls and may
see the old mapping, so no response is wrong. The rule bounds how long an
invalidation waits, which the progress property does not measure.

The age order cannot be shown either. Both models lock entries again oldest
first, and the message model sends misses oldest first, but the order only
bounds how long an entry waits, which the progress property does not measure.
The rule that one entry locks again in a cycle is not reached, because two
claiming entries of one way that wait on a third, locked entry need three line
entries with fetches of their own. Note that a ``FAULT_WAIT`` entry that loses
the relock choice to an older entry stops claiming if the queue fills again in
that cycle. Its way is then free without a wake. The models cannot reach this
with two ports, because the waiting miss, the claiming entry and the fault that
fills the queue again need fetches of three ports.
