Microarchitecture
=================

This document defines the units of the cache and the signals between them. The
ports of the block are in the interface specification, and the floorplan,
clocks and budgets in the implementation plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``icache``
     - top
     - four ``icache_bank`` instances (``u_bank0`` to ``u_bank3``, west to east) and the units below
   * - ``request_buffer``
     - top, eight
     - a port's four-entry request buffer, issued per bank, oldest first
   * - ``allocator``
     - top
     - single-iteration iSLIP of 8 ports by 4 banks, with the replay token queues
   * - ``request_crossbar``
     - top
     - the grant register and the selected request of each bank
   * - ``response_mux``
     - top, eight
     - one port's response, selected from the four banks
   * - ``xlat_unit``
     - top
     - miss arbiter, TLB, two page walkers, walk cache (``sram_walk``)
   * - ``fill_unit``
     - top
     - L2 request queue, response routing, reset drain
   * - ``replay_queue``
     - top
     - parked faults in ``sram_replay``, with a valid bit per entry
   * - ``inv_control``
     - top
     - ASID invalidation sequence and its completion
   * - ``ahb_slave``, ``cdc_handshake``, ``register_block``
     - top
     - AHB-Lite slave on ``fab_clk``, the crossing, and the registers on ``gpu_clk``
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - both
     - reset release, two-flop synchronizer and clock gate wrappers
   * - ``sram_tag``, ``sram_data``, ``sram_walk``, ``sram_replay``
     - both
     - the macro wrappers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Word
   * - ``sram_tag``
     - ``fakeram_32x46``
     - 4 per bank, one per way
     - 45:36 zero, 35 valid, 34:27 ASID, 26:0 tag; address is the set
   * - ``sram_data``
     - ``fakeram_256x128``
     - 2 per bank
     - macro ``m`` holds ways ``2m`` and ``2m+1``; address ``{way[0], set, block}``
   * - ``sram_walk``
     - ``fakeram7_128x64``
     - 1
     - see the translation unit
   * - ``sram_replay``
     - ``fakeram_32x46``
     - 1
     - 45:12 VA[39:6], 11:4 ASID, 3:2 cause, 1:0 level

The macros read on the rising edge with the address set up before it, and
``rd_out`` holds the word one clock-to-output delay after that edge. A read
in the same cycle as a write to the same word returns the old word. Every
port is registered in front of the macro, and ``rd_out`` is only used in the
cycle after a read with ``ce_in`` high. The wrappers pass the ports through
and add nothing.

Hit pipeline
------------

Edges are counted from the edge at which ``fetch_req_valid`` and
``fetch_req_ready`` are both high (edge 0), which writes the request into its
buffer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Where
   * - 0
     - request buffer entry
     - centre of the strip
   * - 1
     - grant and selected request of each bank
     - centre
   * - 2
     - bank input register (stage S0)
     - partition, north edge
   * - 3
     - tag macros capture the set (stage S1 begins)
     - partition
   * - 4
     - hit way and tag result (stage S2 begins); MSHR match and miss handling run in S2
     - partition
   * - 5
     - data macro captures ``{way, set, block}`` (stage S3 begins); MSHR and target updates of a miss
     - partition
   * - 6
     - bank output registers, north and south copies
     - partition, both long edges
   * - 7
     - port stage response register
     - beside the core's pins
   * - 8
     - the core samples ``fetch_rsp_valid``
     - core

Every operation in a bank takes one slot at S0 and follows the same stages: it
may read or write the tag macros at S0, and read or write the data macros at
S2. Operations never overlap on a macro, so the bank needs no arbitration after
S0. The MSHR match runs in S2 on the current MSHR registers, which already hold
any entry allocated by the operation one slot ahead, so two misses to one line
in consecutive cycles merge.

Partition ports
---------------

``icache_bank`` has one parameter, ``MSHR_ENTRIES`` (16 to 20, 17 by default). The target pool
has ``TARGETS = min(64, 4 * MSHR_ENTRIES)`` entries, which is 64 over the whole range, since
fewer than 64 would let a miss find no target and more can never be taken. Entry indexes are 5 bits
and target indexes 6 bits wide whatever the parameter. All outputs are driven
from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``gpu_clk``
     - 1
     - in
     - clock
   * - ``bank_rst``
     - 1
     - in
     - synchronous reset, active high, from a register of the top
   * - ``req_valid``
     - 1
     - in
     - an operation granted by the allocator, captured into S0 at the next edge
   * - ``req_replay``
     - 1
     - in
     - the operation is a replay of target ``req_target``; the other fields are then unused
   * - ``req_target``
     - 6
     - in
     - target index of a replay
   * - ``req_tag``, ``req_set``, ``req_block``
     - 27, 5, 2
     - in
     - VA[39:13], VA[12:8], VA[5:4] of a new request
   * - ``req_asid``, ``req_port``, ``req_id``
     - 8, 3, 3
     - in
     - ASID, port and ID of a new request
   * - ``rsp_n_valid``
     - 4
     - out
     - one-hot response valid for ports 0 to 3
   * - ``rsp_n_id``, ``rsp_n_data``, ``rsp_n_fault``
     - 3, 128, 1
     - out
     - north response fields
   * - ``rsp_s_valid``, ``rsp_s_id``, ``rsp_s_data``, ``rsp_s_fault``
     - 4, 3, 128, 1
     - out
     - the same for ports 4 to 7, on the south edge
   * - ``slot_busy``
     - 1
     - out
     - high in cycle ``c``: the allocator grants this bank nothing at the edge that ends cycle ``c``, so S0 is free two edges later for the bank's own operation
   * - ``slot_init``
     - 1
     - out
     - the reset sweep is running
   * - ``slot_replay_push``
     - 1
     - out
     - push a replay token into this bank's queue in the allocator; needs a credit
   * - ``slot_replay_port``, ``slot_replay_target``
     - 3, 6
     - out
     - the token: the port to answer and the target to replay
   * - ``slot_replay_credit``
     - 1
     - in
     - one token left the queue; the bank holds four credits after reset
   * - ``miss_valid``, ``miss_ready``
     - 1, 1
     - out, in
     - a line entry needs translation; transferred when both are high
   * - ``miss_entry``, ``miss_tag``, ``miss_set``, ``miss_asid``
     - 5, 27, 5, 8
     - out
     - the entry and its line
   * - ``xlat_valid``, ``xlat_kind``
     - 1, 3
     - in
     - a translation result or a queue command, see below
   * - ``xlat_entry``, ``xlat_queue``
     - 5, 5
     - in
     - line entry and replay-queue index of the result or command
   * - ``xlat_wake``
     - 1
     - in
     - a walk ended
   * - ``xlat_queue_full``
     - 1
     - in
     - the replay queue has no free entry
   * - ``fill_valid``, ``fill_entry``
     - 1, 5
     - in
     - a fill beat for a line entry of this bank
   * - ``fill_data``, ``fill_last``, ``fill_error``
     - 128, 1, 1
     - in
     - beat data (blocks 0 to 3 in order), last beat, L2 error on the beat
   * - ``inv_start``, ``inv_asid``
     - 1, 8
     - in
     - start an invalidation of an ASID; ``inv_asid`` holds while ``inv_window`` is high
   * - ``inv_window``
     - 1
     - in
     - high from ``inv_start`` until every clear of the invalidation has ended
   * - ``inv_sweep_busy``
     - 1
     - out
     - this bank's tag sweep has not ended
   * - ``inv_stale_busy``
     - 1
     - out
     - a stale line entry remains
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - scan; ``scan_out`` is tied low in the RTL and the chains are stitched in the layout

.. list-table:: ``xlat_kind``
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Action of the bank
   * - 0
     - ``RETRY``
     - The entry sends its miss again after the next ``xlat_wake``, or at once if ``xlat_wake`` is high in the same cycle. To an entry in ``WALK`` it means that the walk ended without a fault, and the miss is sent again.
   * - 1
     - ``PARKED``
     - The walk faulted and the fault is in queue entry ``xlat_queue``. The entry's targets wait tagged with that index and the entry is freed.
   * - 2
     - ``FAULT_WAIT``
     - The walk faulted and the queue was full. The entry keeps its line and sends its miss again once ``xlat_queue_full`` is low.
   * - 3
     - ``REPLAY``
     - Sent to all banks. Targets tagged ``xlat_queue`` are looked up again as new requests.
   * - 4
     - ``ABORT``
     - Sent to all banks. Targets tagged ``xlat_queue`` are answered with the fault flag.
   * - 5
     - ``WALK``
     - The lookup missed the TLB and started a walk for the entry, which waits for the walk's ``RETRY``, ``PARKED`` or ``FAULT_WAIT``.

The translation unit drives ``xlat_wake`` and the results from one register
stage, so a walk that ends after a ``RETRY`` decision wakes the entry in the
same cycle as the ``RETRY`` or later.

Bank
----

Each line entry holds its line (tag, set, ASID), its way, a lock bit, a
displaced bit, a state, a stale bit, the owning port and a beat count. Its states are:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``VICTIM``
     - allocated; the reserved way's tag word is to be written invalid
   * - ``XLAT``
     - the miss is to be sent, or is in the translation unit
   * - ``WALK``
     - a walk for the miss runs
   * - ``RETRY_WAIT``
     - told to retry after a wake
   * - ``FAULT_WAIT``
     - faulted with the queue full
   * - ``FILL``
     - beats are arriving
   * - ``TAG``
     - the last beat is written; the tag word is to be written (skipped when stale or on an error)
   * - ``DONE``
     - filled; targets are replayed and the entry frees when none remain

Entries ``0`` to ``7`` belong to ports ``0`` to ``7`` and the rest are shared.
A miss of port ``p`` takes a free shared entry, else entry ``p`` if free.

Each target holds its fetch (port, ID, block) and its line (tag, set, ASID),
so a target that is not attached to an entry can be looked up again. Its states
are:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``ATTACHED``
     - waits for entry ``e``
   * - ``WAITING``
     - found no free entry or no free way; retries when an entry or a way frees
   * - ``PARKED``
     - waits for the driver on queue entry ``q``
   * - ``READY``
     - to be replayed as a hit on a way (filled), as a fault (aborted or L2 error) or as a new lookup (retry)

A ``READY`` target is offered to the allocator as a replay token. When the
token is granted, the replay enters S0: a hit replay reads the data of its
way and answers, a fault replay answers with the fault flag and zero data, and
a retry is looked up like a new request. A hit or fault replay frees its
target.

A miss in S2 does one of the following, in order of preference:

1. join a valid, not stale line entry with the same line (in ``DONE`` the target
   is made ``READY`` at once);
2. allocate an entry and a way that no entry holds locked or claims, if
   possible one that no unlocked entry keeps, and schedule the victim's
   invalidation;
3. wait as a ``WAITING`` target.

A new request that misses takes a free target, which always exists because the
pool holds every fetch the ports can have outstanding. A retry keeps its
target.

The bank's own operations (fill beats first, then tag writes, sweep words and
victim invalidations) take a slot by raising ``slot_busy`` two cycles
before S0. Fill beats are queued in the bank, eight deep, because
``l2_rsp_ready`` is never lowered for a busy bank. An entry frees three cycles
after its tag write at the earliest, so a fetch that read the tag word before
the write still finds the entry.

In the RTL the ``XLAT`` state is split into ``MISS`` (the miss is still to
be sent) and ``XLAT`` (sent), and ``TAG`` into ``TAG`` (the write is to be
issued) and ``TAG_BUSY`` (the write is in the pipeline). Targets become hit
replays when the tag write reaches S2, so a lookup that read the old word one
slot earlier joins as ``ATTACHED`` and is converted with the others. Each entry
counts its targets that still wait to be answered. The count rises by a join
or an allocation and falls when a hit replay answers in S2, and the entry frees
one cycle after the count reaches zero in ``DONE``. Because a replay takes at
least five cycles from its token to S2, this keeps the three-cycle rule. On an
L2 error the entry and its way free when the last beat is written, and the
targets become fault replays, which need no entry.

An entry's way is locked from its allocation until the entry frees, except
while the entry waits in ``WALK``, ``RETRY_WAIT`` or ``FAULT_WAIT``. A
``RETRY``, ``WALK`` or ``FAULT_WAIT`` result unlocks it, and the targets keep
the way. An unlocked entry that is ready to send again (``MISS`` after a wake,
or ``FAULT_WAIT`` once the queue has space) claims its way, so no allocation
takes it, and locks it again once no other entry of the set holds it locked.
One entry locks again in a cycle. While an entry is unlocked its way stays
invalid until another entry that has locked the same set and way writes its
line's tag there. That tag write sets the entry's displaced bit, and a
displaced entry goes through ``VICTIM`` again before ``MISS``. An allocation or
a lock alone, or a fill that went stale and writes no tag, sets no displaced
bit, so entries that wait and lock again without a fill in between issue no
victim writes. Only a locked
entry in ``MISS`` sends its miss. The misses to send and the entries to lock
again are each chosen oldest first, by an age matrix that orders the entries
by allocation.

The victim's invalidation is skipped when the way was read invalid in S1:
only a way that an entry holds locked or claims could have been written since. An entry
that enters ``FAULT_WAIT`` clears its stale bit, because it walks again later,
so ``inv_stale_busy`` never waits on replay-queue space.

Any entry that frees wakes every waiting target to retry, and an entry that
unlocks its way does so in the next cycle, when the way is free. A miss that would
start waiting in the same cycle as a free is written as a retry at once,
because it would otherwise miss the only wake. Tokens are chosen round robin
from the last target pushed.

The bank's own operations are chosen in the order fill beats, tag writes,
sweep writes, sweep reads, victim writes and reset writes. The sweep goes
ahead of victim writes because an invalidation waits for it and it ends after
32 reads, while victim writes go on with the fills and allocations of other
lines during the invalidation. A sweep read is issued only once the previous read has returned its
result, two cycles after its slot, and a set with ways to clear waits in a
single held write, which goes ahead of the next read. A sweep therefore takes
one or two slots per set, and the invalidation windows of the partition's unit
bench (``make unit``) last 131 to 171 cycles, less than the walk-cache sweep.
The reservation counts queued beats exactly and the other kinds as one or two
slots, so up to two reserved slots can go unused at the end of a burst.

One held write is enough because a read is issued only with no read in flight
and no write held, so its result always finds the held write free.

After reset the bank writes every tag word to zero, one set per slot in all
four macros, with ``slot_init`` high.

On ``inv_start`` the bank marks every line entry of ``inv_asid`` stale, except
those in ``FAULT_WAIT``, and sweeps its 32 sets: each set is read in one slot
and the ways whose valid bit is set and whose ASID matches are written zero in a
later slot. While ``inv_window`` is high, a new entry of ``inv_asid`` is stale
from allocation. A stale entry is never joined, and its tag is never written.

Top buses
---------

.. list-table:: ``register_block`` to the other units (all ``gpu_clk``)
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``ctx_valid``, ``ctx_asid``, ``ctx_root``
     - 16, 128, 432
     - the context slots, packed by slot
   * - ``inv_cmd_valid``, ``inv_cmd_asid``, ``inv_cmd_ready``
     - 1, 8, 1
     - start an invalidation; accepted when both are high
   * - ``inv_busy``
     - 1
     - an invalidation is running
   * - ``rq_cmd_valid``, ``rq_cmd_index``, ``rq_cmd_abort``
     - 1, 5, 1
     - replay or abort a queue entry; always accepted
   * - ``rq_read_valid``, ``rq_read_index``
     - 1, 5
     - read a queue entry for the registers
   * - ``rq_read_done``, ``rq_read_data``
     - 1, 46
     - the word read, some cycles later; zero for an invalid entry
   * - ``rq_valid``
     - 32
     - the queue's valid bits
   * - ``fault_parked``, ``l2_error``
     - 1, 1
     - pulses that set ``IRQ_STATUS``
   * - ``init_busy``
     - 1
     - reset sweep, walk-cache clear or drain running

.. list-table:: ``xlat_unit`` to ``fill_unit``
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``line_req_valid``, ``line_req_ready``
     - 1, 1
     - a line read
   * - ``line_req_addr``, ``line_req_id``
     - 34, 7
     - PA[39:6]; ID ``{bank, entry}``
   * - ``walk_req_valid``, ``walk_req_ready``
     - 1, 1
     - a table read of one beat
   * - ``walk_req_addr``, ``walk_req_walker``
     - 36, 1
     - PA[39:4]; the walker
   * - ``walk_rsp_valid``, ``walk_rsp_walker``, ``walk_rsp_data``, ``walk_rsp_error``
     - 1, 1, 128, 1
     - the beat returned

L2 read IDs are ``{0, bank, entry}`` for lines and ``{1, 6'b0, walker}`` for
table reads. The fill unit queues table reads and line reads two deep each and
sends table reads first. One 128-bit register drives both ``fill_data`` and
``walk_rsp_data``. ``fill_init_busy`` is high during the reset as well, and the
beats accepted in the 256 cycles after the first edge with the reset low are
discarded.

Request path
------------

Each port's buffer has four entries written from the pins through their own
clock gates, with a pending bit per bank and an age order, and offers its
oldest entry for each bank. ``fetch_req_ready`` counts the entry that leaves at
the same edge, so a full buffer whose entry is granted takes a new request one
cycle later. Ready rises one cycle after ``init_busy`` falls.

``slot_replay_credit`` is high in exactly the cycle in which ``req_valid`` and
``req_replay`` carry the token to the bank, and the bank may push again from
the next cycle. A bank's tokens are replayed in the order they were pushed. On
a replay ``req_port`` carries the token's port, which the bank does not read,
and the fields ``req_tag``, ``req_set``, ``req_block``, ``req_asid`` and
``req_id`` are zero. On a new request
``req_target`` holds the head of the token queue and is ignored by the bank.

Translation
-----------

Finished walks, queue commands and TLB lookups pass one decision stage, one
per cycle, in that order. A ``RETRY`` therefore reaches its bank before the wake
of any walk that ends later, and a ``REPLAY`` or ``ABORT`` reaches every bank
before a ``PARKED`` that reuses its index, because the entry's valid bit clears
in the cycle the command is registered for the banks. The results, wakes and
line reads of a TLB hit are valid two cycles after the miss transfer. A lookup
that misses the TLB answers ``RETRY`` when it cannot walk and ``WALK`` when it
starts a walk. A walk that succeeds writes the TLB and answers ``RETRY`` with
the wake, so its entry, which waited without a way, locks one and sends the
miss again, and the line read is issued from the TLB. Only a TLB hit issues a
line read. A lookup
goes ahead only while the line-read queue has space, so an L2 that holds
``l2_req_ready`` low stops translation too.

A stale walk stops before its next table read and always answers ``RETRY``
with the wake, even where it would have faulted. The walk-cache port serves
the reset clear, then the sweep, then walker 0 and walker 1. The sweep takes
three or four cycles a word, about 384 to 512 cycles in all, and starts the
cycle after ``inv_start``, so a walk-cache write granted before a walk turned
stale lands before the sweep reads that word. The invalidation window lasts
at least six cycles and the drain after it at least five, which keeps the
four-cycle rule as the banks see it. ``xlat_entry`` is zero for ``REPLAY`` and
``ABORT``, and ``xlat_queue`` has no meaning for ``RETRY`` and ``FAULT_WAIT``.

The replay queue sends at most one command every two cycles. A second command
for an entry whose first is already on its way is dropped, since the first
frees the entry. One register read is handled at a time. It waits for a cycle
with no park, and returns zero if the entry is invalid when the word comes
back.

.. list-table:: Walk-cache word
   :header-rows: 1

   * - Field
     - Level 1
     - Level 2
   * - address bit 6
     - 0
     - 1
   * - address bits 5:0
     - VA[35:30] ^ ASID[5:0]
     - VA[26:21] ^ ASID[5:0]
   * - bit 49
     - valid
     - valid
   * - bits 48:41
     - ASID
     - ASID
   * - bits 40:28
     - ``{9'b0, VA[39:36]}``
     - VA[39:27]
   * - bits 27:0
     - next table PA[39:12]
     - next table PA[39:12]

The cache is direct mapped, 64 words a level. The ASID is folded into the
index so that processes with the same address layout do not evict each other.

Control
-------

Each register access crosses by a four-phase handshake. The ``gpu_clk`` side
returns three levels to the fabric through ``sync_2ff``: ready, busy and
acknowledge. The fabric starts a request only when ready is high, busy and
acknowledge are low, and two cycles have passed since its own reset, so an
access abandoned by a fabric reset cannot take the old acknowledge as its own.
Ready stays low after a gpu_clk reset until the request line is seen low, so a
transfer in flight across a gpu_clk reset gets ERROR and never takes effect
afterwards.

``rq_read_valid`` is a one-cycle pulse and ``rq_read_index`` holds until
``rq_read_done``. ``STATUS.L2_ERROR`` is the same flop as ``IRQ_STATUS`` bit 1,
and an event in the same cycle as a write-one-to-clear wins. ``ahb_hsize`` and
``ahb_haddr[1:0]`` are ignored, and ``ahb_hrdata`` is loaded only on reads.

Top groups
----------

The top is built from five groups, each a module with its own wrapper, and
the four banks. Bank-side signals of a group are packed by bank, bank 0 in the
lowest slice (for example ``req_tag[27*b+26:27*b]``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Contents and connections
   * - ``request_path``
     - request buffers, allocator with the replay token queues, request
       crossbar and response muxes. Connects the fetch ports, the banks'
       ``req_``, ``rsp_n_``, ``rsp_s_`` and ``slot_`` ports, and ``init_busy``
       (holds ``fetch_req_ready`` low).
   * - ``translation``
     - ``xlat_unit``, ``replay_queue`` and ``inv_control``. Connects the banks'
       ``miss_``, ``xlat_`` and ``inv_`` ports, the register bus, the
       ``fill_unit``, and drives ``xlat_init_busy`` while the walk cache is
       cleared after reset.
   * - ``fill_unit``
     - the L2 ports, the line and table reads of ``translation``, the banks'
       ``fill_`` ports, the ``l2_error`` pulse, and ``fill_init_busy`` during
       the 256-cycle drain after reset.
   * - ``control``
     - ``ahb_slave``, ``cdc_handshake`` and ``register_block``. Connects the
       AHB-Lite ports, ``fab_clk``, the fabric reset and the register bus.
   * - resets
     - one ``reset_sync`` per clock in the top. Each bank's ``bank_rst`` is a
       register of the gpu_clk reset. The fabric synchronizer also gives the
       pin's synchronized release, with which the AHB slave tells the release
       from the assertion: it holds a transfer taken in its reset only while
       the pin is released.

``init_busy`` is the OR of the banks' ``slot_init``, ``xlat_init_busy`` and
``fill_init_busy``. ``l2_req_valid`` stays low while it is high.

.. list-table:: Inside ``translation``
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``park_valid``
     - 1
     - ``xlat_unit`` writes a fault into queue entry ``park_index``; only while ``queue_full`` is low
   * - ``park_word``
     - 46
     - the entry, as in the memory table
   * - ``park_index``, ``queue_full``
     - 5, 1
     - the lowest free entry and the full flag, both from registers of ``replay_queue``
   * - ``qcmd_valid``, ``qcmd_ready``, ``qcmd_index``, ``qcmd_abort``
     - 1, 1, 5, 1
     - a replay or abort of a valid entry, which ``xlat_unit`` sends to every bank as ``REPLAY`` or ``ABORT``
   * - ``inv_start``, ``inv_asid``, ``inv_window``
     - 1, 8, 1
     - from ``inv_control``, as to the banks; ``xlat_unit`` clears the TLB entries of the ASID at the start and sweeps the walk cache
   * - ``wc_sweep_busy``, ``walk_stale_busy``
     - 1, 1
     - the walk-cache sweep runs; a stale walk remains

``inv_control`` holds ``inv_window`` high until at least four cycles have
passed and neither a bank's ``inv_sweep_busy`` nor ``wc_sweep_busy`` is high.
``inv_busy`` falls when the window has ended and no ``inv_stale_busy`` or
``walk_stale_busy`` remains.
