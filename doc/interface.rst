Interface specification
=======================

The cache serves eight shader cores of one cluster. Each core fetches 16-byte
instruction blocks by 40-bit virtual address and 8-bit ASID. Lines are read from
the cluster L2 over the fill port, and the driver controls the cache over an
AHB-Lite slave. This document defines what is seen at the ports and registers,
fully enough to verify the block from. Every signal is active high unless its
name ends in ``_n``.

Ports
-----

Fetch port ``i`` (0 to 7) uses slice ``i`` of each packed vector, for example
``fetch_req_vaddr[40*i+39:40*i]`` and ``fetch_rsp_data[128*i+127:128*i]``.

.. list-table:: Fetch ports, ``gpu_clk``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``fetch_req_valid``
     - 8
     - in
     - request valid, one bit per core
   * - ``fetch_req_ready``
     - 8
     - out
     - request accepted when valid and ready are both high at a rising edge
   * - ``fetch_req_vaddr``
     - 320
     - in
     - virtual address, bits 3:0 ignored
   * - ``fetch_req_asid``
     - 64
     - in
     - address space identifier
   * - ``fetch_req_id``
     - 24
     - in
     - request ID, returned with the response
   * - ``fetch_rsp_valid``
     - 8
     - out
     - response valid for one cycle; there is no ready
   * - ``fetch_rsp_data``
     - 1024
     - out
     - the 16-byte block, byte 0 in bits 7:0
   * - ``fetch_rsp_fault``
     - 8
     - out
     - the fetch was not translated or the L2 returned an error; data is zero
   * - ``fetch_rsp_id``
     - 24
     - out
     - ID of the request answered

.. list-table:: Fill port to the L2, ``gpu_clk``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``l2_req_valid``, ``l2_req_ready``
     - 1, 1
     - out, in
     - read request handshake
   * - ``l2_req_addr``
     - 36
     - out
     - physical address bits 39:4
   * - ``l2_req_line``
     - 1
     - out
     - 1: a 64-byte line in four beats (address bits 5:4 are zero); 0: one beat
   * - ``l2_req_id``
     - 8
     - out
     - read ID; no two reads in flight share an ID
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - 1, 1
     - in, out
     - response beat handshake
   * - ``l2_rsp_data``
     - 128
     - in
     - one 16-byte beat
   * - ``l2_rsp_id``
     - 8
     - in
     - ID of the read the beat belongs to
   * - ``l2_rsp_last``
     - 1
     - in
     - last beat of the read
   * - ``l2_rsp_error``
     - 1
     - in
     - the beat could not be read

.. list-table:: AHB-Lite slave, ``fab_clk``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 1, 12, 2, 1, 3, 32, 1
     - in
     - AHB-Lite address and data phase
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - 1, 32, 1
     - out
     - AHB-Lite slave response
   * - ``ahb_irq``
     - 1
     - out
     - interrupt, a level

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``gpu_clk``, ``gpu_rst_n``
     - 1, 1
     - in
     - cache clock (850 MHz) and its reset, asserted low asynchronously
   * - ``fab_clk``, ``fab_rst_n``
     - 1, 1
     - in
     - fabric clock (400 MHz, asynchronous to ``gpu_clk``) and its reset. The clock may run at any frequency up to that of ``gpu_clk``, at any phase, and may stop between AHB transfers
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - 9, 9
     - in, out
     - scan chains 0 to 7 on ``gpu_clk``, chain 8 on ``fab_clk``

Addresses
---------

A line is 64 bytes and a fetch block 16 bytes. Lines are interleaved over the
four banks.

.. list-table::
   :header-rows: 1

   * - Virtual address bits
     - Use
   * - 39:13
     - tag
   * - 12:8
     - set
   * - 7:6
     - bank
   * - 5:4
     - block in the line
   * - 3:0
     - ignored

The cache is virtually tagged: a line is identified by its ASID and virtual
address bits 39:6, so the same virtual line in two ASIDs is two lines. Pages
are 4 KB. Translation uses a three-level table with 64-bit entries, indexed by
VA[39:30] (1024 entries), VA[29:21] and VA[20:12] (512 entries each).

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - valid
   * - 1
     - executable; read at the third level only
   * - 39:12
     - physical address bits 39:12 of the next table (first and second levels) or of the page (third level)
   * - 63:40, 11:2
     - ignored

The first-level table must be 8 KB aligned. The entry of level 1 is read at
``{ROOT[39:13], VA[39:30], 3'b000}``, that of level 2 at
``{next[39:12], VA[29:21], 3'b000}`` and that of level 3 at
``{next[39:12], VA[20:12], 3'b000}``. A page's line is read at
``{page[39:12], VA[11:6]}``. Only the third level holds leaves.

Fetch protocol
--------------

A request is transferred at a rising edge of ``gpu_clk`` with
``fetch_req_valid[i]`` and ``fetch_req_ready[i]`` high. The core may raise valid
at any time and must hold the request until it is transferred. The cache may
lower ready at any time. ``fetch_req_ready[i]`` does not depend on
``fetch_req_valid[i]`` in the same cycle.

Every transferred request is answered exactly once, by one cycle of
``fetch_rsp_valid[i]`` with the same ID. A core must not reuse an ID that is
outstanding, so a core has at most eight fetches in flight and the cache at most
64. A response carries either the 16 bytes at the address in the ASID's mapping,
with ``fetch_rsp_fault`` low, or zero data with the fault flag high.

Responses of one core come back in any order. A hit into an idle cache is
answered eight cycles after the transfer: the transfer is at edge 0 and the
core samples ``fetch_rsp_valid`` at edge 8. A fetch waits in its port's four-entry request buffer while
its bank is busy, and one port's waiting never holds another port's request.

Responses to fetches from the same core that hit return in the order in which
the allocator granted them, which is not always the order of transfer, since
each port's buffer is issued per bank. A hit is answered exactly seven cycles
after its grant. No ordering holds between a hit and a miss.

The cache is virtually tagged, so a fetch that hits needs no translation: a
line of an ASID stays readable while it is cached, even when no context slot
holds the ASID any longer. Only a miss is translated.

Allocation
----------

Every cycle the allocator matches ports to banks in one iteration of iSLIP
(reference: McKeown, "The iSLIP scheduling algorithm for input-queued switches",
IEEE/ACM Transactions on Networking, 1999; and the switch allocator section of
the cluster's QoS router reference). Each bank ``b`` has a grant pointer
``g[b]`` (0 to 7) and each port ``p`` an accept pointer ``a[p]`` (0 to 3), all
zero after reset.

1. Request: port ``p`` requests every bank for which its buffer holds a request.
2. Grant: each bank that is neither busy nor holding a replay grants the
   requesting port that comes first at or after ``g[b]``, counting upward modulo 8.
3. Accept: each port accepts the granting bank that comes first at or after
   ``a[p]``, counting upward modulo 4.
4. Update: for each accepted grant of port ``p`` by bank ``b``, ``g[b]`` becomes
   ``p+1`` and ``a[p]`` becomes ``b+1``, both modulo their size. A grant that is
   not accepted moves neither pointer.

A bank is busy in a cycle in which it writes a fill beat, a tag or a sweep
word. A bank holding a replay (a fetch that it answers from its own store, see
below) grants the replay's port before any new request, and that port accepts
replay grants ahead of other grants, in the order of ``a[p]``. Replays do not
move the pointers.

The packet-level variant of the pointer update, which keeps a grant pointer on
the served input until a packet's tail, is not used. Every fetch is one beat,
and under that rule one port could hold a bank.

Worked example, with all pointers at zero. Port 0 holds requests for banks 0 and
1, port 1 for bank 0, and port 5 for bank 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Grants
     - Accepts
     - Pointers after
   * - 1
     - bank 0 to port 0, bank 1 to port 0
     - port 0 takes bank 0
     - g[0]=1, a[0]=1
   * - 2
     - bank 0 to port 1, bank 1 to port 0
     - port 0 takes bank 1, port 1 takes bank 0
     - g[0]=2, g[1]=1, a[0]=2, a[1]=1
   * - 3
     - bank 1 to port 5
     - port 5 takes bank 1
     - g[1]=6, a[5]=2

In cycle 1 bank 1's grant to port 0 is not accepted, so ``g[1]`` stays at 0 and
bank 1 grants port 0 again in cycle 2, ahead of port 5.

While a port keeps requesting a bank, the bank grants no other port's new
request twice before it. Replays go first and are not counted. While, in addition, the set of ports requesting that bank stays the
same and the bank is neither busy nor holding a replay, the port is served
within 32 cycles. A bank that is busy grants nothing, replays included, and a
bank whose replay grant is not accepted grants nothing else in that cycle.

Misses, fills and translation
-----------------------------

A fetch that misses is held by its bank in a miss status register (MSHR) file of
17 line entries and a pool of 64 targets, one for every fetch that the ports
can have outstanding. Each line entry takes one way of its set for its line
at allocation and holds it locked until the last waiting fetch has been
answered, except while its miss waits for a walk, for a walker to free or for
replay-queue space. A miss that waits there holds no way, so another miss can
take the way in the meantime. Before the waiting miss is sent again its entry
locks its way once more, as soon as no other entry holds it, and writes the
way's tag word invalid first if another line has been filled there since. A
way's old line is always invalidated before the L2 read is issued.
A miss to a line that already has an entry joins it as a target and sends no
second read. The way taken at allocation is the lowest invalid way of the set that no
entry holds if there is one, else the way that a 3-bit tree pseudo-LRU names if
no entry holds it, else the lowest way that no entry holds. The choice is made
among the ways that no waiting entry keeps for its line, and among all the
ways that no entry holds only when every free way is kept. A hit of a new
request and an allocation each make their way the most recently used; a replay
does not. The TLB replaces its entries in round-robin order, with a pointer
that neither an invalidation nor an entry's validity moves, and
neither the TLB nor the walk cache ever holds an entry that is not valid, nor
the TLB a page that is not executable. The translation unit translates an entry's line by its 16-entry
TLB and issues the L2 read on a hit. On a TLB miss one of two page walkers
fills the TLB, and the entry's miss is then sent again and read from it. In
each bank, misses waiting to be sent go in the order in which their line
entries were allocated. A miss of an ASID that no valid slot holds is
translated by the TLB if its page is there, and only a walk faults with cause
3. When the line's four beats have been written, each waiting fetch is
answered from the bank's store, as a replay. A miss waiting on a walk never
stalls hits or other cores' misses. A hit waits for no walk or fill, but can
wait behind the replays that its bank holds.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two misses to one line, from any cores, in any two cycles
     - One entry and one L2 read. Both fetches are answered with the line's data.
   * - A fetch of a line while its fill is being written
     - The line is invalid from before the L2 read until its tag is written
       after the last beat, so the fetch is never answered with a mix of old
       and new data. A fetch whose tag read comes before the tag write joins the
       entry and is answered by replay; a later one hits.
   * - A fetch of the victim's old line while it is evicted
     - It misses, because the victim is invalidated before the L2 read for the
       new line is issued. It is answered with the old line's data after a new
       fill.
   * - Five or more lines of one set of one bank missing at once
     - Four fill, one way each. The others wait and retry when a way frees or
       an entry stops holding one. No waiting fetch is answered with another
       line's data.
   * - A miss that finds no free line entry
     - It waits in the target pool and retries when an entry frees. Each port
       owns one line entry of every bank, so one core's misses waiting on walks
       or faults never keep another core's miss from allocating.
   * - Replays and new requests for one port in one cycle
     - The replay wins and the new request waits. No port gets two responses in
       one cycle.
   * - Both walkers busy
     - A TLB miss of a page that neither walker is walking retries when a walk
       ends. It does not stall misses behind it, which can hit the TLB. After
       the wake the bank sends its retried misses oldest first, so a miss is
       never overtaken by later misses of its bank at a walker that frees.
   * - Misses of one page while it is walked
     - They share the walk and are translated from the TLB when it ends.
   * - A walk that faults
     - The fault is parked in the replay queue (see below) with its line, ASID,
       cause and level, the line entry is freed, and its fetches wait. The
       interrupt is raised if enabled.
   * - A fault with the replay queue full
     - The line entry is held without a way, the walker is freed, and the miss
       walks again once the queue has space.
   * - Replay of a parked fault
     - The queue entry is freed at once and its fetches are looked up again as
       new misses: they walk, and fault again if the table is unchanged.
   * - Abort of a parked fault
     - The queue entry is freed and each of its fetches is answered with the
       fault flag.
   * - Replay or abort of a queue entry that is not valid
     - Ignored.
   * - An L2 error on a line beat
     - The line is not installed and its fetches are answered with the fault
       flag. ``STATUS.L2_ERROR`` and ``IRQ_STATUS.L2_ERROR`` are set.
   * - An L2 error on a walk read
     - The walk faults with cause 2 at its level and is parked.
       ``STATUS.L2_ERROR`` and ``IRQ_STATUS.L2_ERROR`` are set as for a line
       beat.
   * - ASID invalidation with fills and walks of that ASID in flight
     - Every line, TLB entry and walk-cache entry of the ASID is invalid when
       ``STATUS.INV_BUSY`` falls. Fills and walks of the ASID that started before
       the clears had all ended are stale: a stale fill answers its fetches
       but leaves its line invalid, and a stale walk writes neither the TLB nor
       the walk cache and its misses walk again. A fetch transferred after
       ``INV_BUSY`` falls sees only the new mapping. A fetch transferred before
       may see either. A miss held for replay-queue space is not stale and does
       not hold off completion. The invalidation ends once the walk-cache sweep
       (384 to 512 cycles) and the tag sweeps have ended and every stale fill
       and walk has finished.
   * - Context-slot write with walks in flight
     - A write to ``CONTEXT_ASID[s]`` starts an invalidation of the ASID written
       and a write to ``CONTEXT_ROOT[s]`` one of the slot's ASID, valid or not,
       with the same outcome as the invalidation command. Lines of the slot's
       previous ASID stay valid, because the cache is virtually tagged: the
       driver invalidates that ASID before it gives it to another process.
   * - A write to ``INV_CMD`` or a context slot while an invalidation runs
     - The AHB transfer is held until the running invalidation ends, then
       starts the next.

Replay queue
------------

The queue holds up to 32 parked faults. A fault takes the lowest free entry.
Entry ``q`` holds VA[39:6], the ASID, the cause and the level of the table
read that failed. A later miss to a parked
line walks again and, if it faults, takes another entry. The driver reads the
entry, mends the table, and writes ``REPLAY_CMD`` to replay or abort it.

.. list-table:: Fault causes
   :header-rows: 1

   * - Cause
     - Meaning
     - Level
   * - 0
     - entry not valid
     - 1, 2 or 3
   * - 1
     - page not executable
     - 3
   * - 2
     - L2 error on the table read
     - 1, 2 or 3
   * - 3
     - no valid context slot holds the ASID
     - 0

Registers
---------

Registers are 32 bits wide, at word addresses of ``ahb_haddr``. Only word
accesses (``ahb_hsize`` = 2) are defined; a narrower write writes the whole
word. Reads of unmapped addresses return zero and writes to them are ignored,
both with an OKAY response. Write-one-to-clear bits are marked W1C.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1CAC_0110. 31:16 block (0x1CAC); 15:8 major version (0x01); 7:4 revision; 3:0 zero
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``INV_BUSY``; 1 ``INIT_BUSY`` (reset sweep or drain running); 2 ``FAULT_PENDING`` (queue not empty); 3 ``L2_ERROR`` (sticky, cleared through ``IRQ_STATUS``); 13:8 number of valid queue entries
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0 fault parked; 1 L2 error; 2 invalidation done
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0 a fault was parked, held set while ``QUEUE_VALID`` is not zero, so a write of 1 clears it only once the queue is empty; 1 an L2 error was seen; 2 an invalidation ended (``INV_DONE``). ``ahb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 2:0
   * - 0x010
     - ``INV_CMD``
     - WO
     - 7:0 ASID to invalidate
   * - 0x014
     - ``QUEUE_VALID``
     - RO
     - bit ``q`` set while queue entry ``q`` is valid
   * - 0x018
     - ``REPLAY_CMD``
     - WO
     - 4:0 queue entry; 8 abort (1) or replay (0)
   * - 0x100 + 8s
     - ``CONTEXT_ASID[s]``
     - RW
     - slot ``s`` of 16: 31 valid; 7:0 ASID
   * - 0x104 + 8s
     - ``CONTEXT_ROOT[s]``
     - RW
     - 26:0 physical address bits 39:13 of the first-level table
   * - 0x400 + 8q
     - ``QUEUE_ADDR[q]``
     - RO
     - VA[37:6] of entry ``q``
   * - 0x404 + 8q
     - ``QUEUE_INFO[q]``
     - RO
     - 1:0 VA[39:38]; 9:2 ASID; 11:10 cause; 13:12 level; 31 valid

Writes to RO registers and to bits that the table does not name are ignored,
and reads of WO registers and of such bits return zero, all with OKAY.
When two context slots hold the same valid ASID, the lower slot is used. Reads of
``QUEUE_ADDR`` and ``QUEUE_INFO`` of an invalid entry return zero. A write to
``INV_CMD`` or a context slot completes only once the invalidation has
started, so a read of ``STATUS`` after it shows ``INV_BUSY`` high until the
invalidation ends. ``ahb_irq`` follows a change of ``IRQ_STATUS`` or
``IRQ_ENABLE`` within six ``fab_clk`` cycles.

The revision field of ``ID`` tells the releases apart. Release 1.0 and 1.0.1
read 0x1CAC_0100 (revision 0) and have no invalidation-done interrupt, so bit 2
of ``IRQ_ENABLE`` and ``IRQ_STATUS`` reads zero there. Release 1.1 reads
0x1CAC_0110 (revision 1).

Every register access crosses to ``gpu_clk`` by a four-phase handshake, so each
AHB transfer takes several ``fab_clk`` cycles with ``ahb_hreadyout`` low. Only
OKAY and ERROR responses are used. ERROR is the two-cycle AHB-Lite error
response.

Invalidation-done interrupt
---------------------------

An invalidation is started by a write to ``INV_CMD``, ``CONTEXT_ASID[s]`` or
``CONTEXT_ROOT[s]``, and ends when ``STATUS.INV_BUSY`` falls. Each end sets
``IRQ_STATUS.INV_DONE`` in the next ``gpu_clk`` cycle, whichever write started
the invalidation, so a read of ``IRQ_STATUS`` that follows a read of ``STATUS``
with ``INV_BUSY`` low sees the bit set unless the driver has cleared it since.
The bit stays set until a write of 1 to bit 2 of ``IRQ_STATUS`` clears it. A
driver that enables the interrupt waits for ``ahb_irq`` in place of polling
``INV_BUSY``, then clears the bit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - An invalidation ends in the ``gpu_clk`` cycle in which a write of 1 to
       bit 2 of ``IRQ_STATUS`` takes effect
     - The bit is set after that cycle: the end wins over the clear and is
       never lost. A clear that takes effect in a later cycle clears it.
   * - An end that comes before the clear takes effect
     - The clear removes it with the earlier ends, as for any W1C bit. A driver
       that must not miss an end clears the bit before it starts the
       invalidation, or reads ``STATUS.INV_BUSY`` after the clear.
   * - Two invalidations back to back before the driver clears the bit
     - The bit is set by the first end and stays set through the second; ends
       are not counted. The second write completes only once the first
       invalidation has ended and the second has started.
   * - A write of 1 to bit 2 while an invalidation runs
     - Clears the bit of an earlier end and has no effect on the running
       invalidation, whose end sets the bit again.
   * - ``IRQ_ENABLE`` bit 2 set while ``INV_DONE`` is already set
     - ``ahb_irq`` rises within six ``fab_clk`` cycles, as for bits 0 and 1.
   * - ``gpu_rst_n`` asserted during an invalidation
     - The invalidation is abandoned and never sets the bit. ``INV_DONE`` and
       ``IRQ_ENABLE`` return to zero with the other registers, and ``INV_DONE``
       stays zero after the release until a later invalidation ends. The first
       transfer that the slave answers with OKAY after the ``gpu_clk`` side is
       out of reset reads ``IRQ_STATUS`` as zero, and ``ahb_irq`` is low.
   * - ``fab_rst_n`` asserted alone during an invalidation
     - The ``gpu_clk`` side finishes the invalidation and sets the bit.
       ``IRQ_ENABLE`` and ``IRQ_STATUS`` keep their values through the fabric
       reset. ``ahb_irq`` is low within four ``fab_clk`` cycles of the assertion
       and stays low while the reset lasts. From the eighth ``fab_clk`` cycle
       after the ``fab_rst_n`` pin rises it shows ``IRQ_STATUS & IRQ_ENABLE``
       again, so it is high if bit 2 was enabled. When the invalidation ended
       during the reset, a read of ``IRQ_STATUS`` accepted in the first
       ``fab_clk`` cycle after the pin rises waits, as any transfer then, and
       returns bit 2 set.

Resets
------

Each reset is asserted asynchronously, low, and released synchronously to its
own clock by the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``gpu_rst_n`` asserted
     - Within four ``gpu_clk`` cycles ``fetch_req_ready``, ``fetch_rsp_valid``,
       ``l2_req_valid`` and ``l2_rsp_ready`` are low, and stay low while it is
       asserted. Outstanding fetches are dropped without responses, L2 reads in
       flight are abandoned, parked faults are lost, and the registers and
       context slots return to their reset values within four ``gpu_clk``
       cycles. The AHB slave answers ERROR
       to every transfer from the moment the fabric side sees the reset until
       the ``gpu_clk`` side is out of reset, including a transfer already in
       its data phase. A request on ``l2_req_valid`` can be withdrawn
       unaccepted in the first four cycles of the reset.
   * - ``gpu_rst_n`` released
     - Counting the first ``gpu_clk`` edge with ``gpu_rst_n`` high as edge 1,
       the initialization runs from edge 5: every tag valid bit and every
       walk-cache entry is written invalid, ``l2_rsp_ready`` is high from edge
       5, and every beat taken at edges 6 to 261 is discarded.
       ``STATUS.INIT_BUSY`` is high meanwhile. ``fetch_req_ready`` is high from
       edge 262, so the first request can be transferred at edge 263, and it is
       served normally. ``l2_req_valid`` may rise from then on.
   * - ``fab_rst_n`` asserted
     - Within four ``fab_clk`` cycles ``ahb_hreadyout`` is high and ``ahb_irq`` low. A register access that
       was crossing is abandoned: it has taken effect or not, and the
       ``gpu_clk`` side is left consistent. The cache keeps serving fetches.
   * - ``fab_rst_n`` released
     - The slave accepts a transfer in the first ``fab_clk`` cycle after the
       ``fab_rst_n`` pin rises, although its own logic is released four cycles
       later: the transfer waits with ``ahb_hreadyout`` low until it can be
       served. It also waits while an abandoned access is still being cleared
       on the ``gpu_clk`` side.

The integration notes state what the L2 and the cores must do around a reset.
