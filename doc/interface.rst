Interface of ort
================

``ort`` tracks the outstanding reads and atomics of one NIC port. A request
writes an entry keyed by destination and tag, a response with the same key
retires it onto the completion port, and the timeout scanner retries entries
that wait too long. The duplicate-atomic cache answers the responder's checks
beside the table. This document gives what is seen at the ports and in the
registers, with the outcome wherever two operations meet on one key, entry,
chain, bank or cache set. The bench and the reference model are written from
it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz. Every port except APB and TAP is timed by it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.
   * - ``tck``
     - in
     - TAP clock, 25 MHz, asynchronous to both.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.

``rst_n`` and ``presetn`` are each sampled by a two-flop synchronizer in their
own domain, for assertion and for release, so the logic behind them sees a
synchronous reset. The synchronizer's output changes at the second rising
edge of ``clk`` after ``rst_n`` changes, and the logic behind it takes its
reset values at the third. The core is in reset from the third rising edge
after ``rst_n`` falls until the third after it rises.
Synchronizing the assertion as well keeps a reset edge from reaching the
registers at an arbitrary point of the cycle, in test mode too. The synchronizers
have no bypass. ``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 asks.

Functional ports
----------------

Every valid/ready port transfers a beat in a cycle where both are high at the
rising edge of ``clk``. A source must not withdraw ``valid`` or change the data
once it has asserted ``valid`` and until the transfer. Every output of the block
comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Description
   * - ``req_valid``, ``req_ready``
     - 1, 1
     - west
     - Request descriptor handshake. ``req_ready`` is a flop.
   * - ``req_data``
     - 128
     - west
     - Request descriptor.
   * - ``rty_valid``, ``rty_ready``
     - 1, 1
     - west
     - Retry beat handshake.
   * - ``rty_data``
     - 64
     - west
     - Retry beat.
   * - ``rsp_valid``, ``rsp_ready``
     - 1, 1
     - east
     - Response header handshake. ``rsp_valid`` and ``rsp_data`` go straight
       into the skid register.
   * - ``rsp_data``
     - 160
     - east
     - Response header.
   * - ``cpl_valid``, ``cpl_ready``
     - 1, 1
     - east
     - Completion handshake.
   * - ``cpl_data``
     - 128
     - east
     - Completion.
   * - ``chk_req_valid``, ``chk_req_ready``
     - 1, 1
     - south
     - Duplicate-atomic check and record handshake.
   * - ``chk_req_data``
     - 96
     - south
     - Check, record or release.
   * - ``chk_rsp_valid``, ``chk_rsp_ready``
     - 1, 1
     - south
     - Reply handshake.
   * - ``chk_rsp_data``
     - 96
     - south
     - Reply.

Request descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``dest``
     - Destination
   * - 23:12
     - ``tag``
     - Tag. ``{tag, dest}`` is the 24-bit key.
   * - 38:24
     - ``context``
     - The requester's operation handle, returned in the completion
   * - 40:39
     - ``opcode``
     - 0 read, 1 fetch-add, 2 compare-swap, 3 reserved (stored and returned
       as given)
   * - 127:41
     - 
     - Fields of the descriptor that the tracker does not keep. They are ignored.

Response header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - ``key``
     - ``{tag, dest}``, as in the request
   * - 27:24
     - ``status``
     - Response syndrome, 0 for an acknowledgement. Codes 0 to 14 are passed
       to the completion. Code 15 is reserved for the tracker's own timeout and
       is passed as 14.
   * - 91:28
     - ``result``
     - First data word of a read, or the original value of an atomic
   * - 107:92
     - ``aux``
     - Passed to the completion unchanged
   * - 159:108
     - 
     - Not used by the tracker, ignored

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 14:0
     - ``context``
     - From the request
   * - 16:15
     - ``opcode``
     - From the request
   * - 20:17
     - ``status``
     - The response's status, or 15 for a timed-out retire
   * - 23:21
     - ``retries``
     - Number of retry beats sent for this operation
   * - 87:24
     - ``result``
     - From the response, zero for a timed-out retire
   * - 111:88
     - ``key``
     - ``{tag, dest}``
   * - 127:112
     - ``aux``
     - From the response, zero for a timed-out retire

Retry beat
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - ``key``
     - ``{tag, dest}``
   * - 38:24
     - ``context``
     - From the request
   * - 40:39
     - ``opcode``
     - From the request
   * - 43:41
     - ``retries``
     - Retry count after this retry, 1 to 7
   * - 53:44
     - ``issue_time``
     - The new issue time in timeout ticks
   * - 63:54
     - 
     - Zero

Check port
~~~~~~~~~~

A beat on ``chk_req`` is a check, a record or a release, chosen by ``kind``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 check, 1 record, 2 release, 3 reserved (answered ``REJECTED``)
   * - 13:2
     - ``source``
     - Check: source of the atomic
   * - 37:14
     - ``qp``
     - Check: queue pair
   * - 61:38
     - ``psn``
     - Check: sequence number. ``{psn, qp, source}`` is the 60-bit cache key.
   * - 95:62
     - 
     - Check: ignored
   * - 10:2
     - ``handle``
     - Record and release: the handle of the reservation, ``{set, way}``
       with the way in bit 2
   * - 74:11
     - ``result``
     - Record: the atomic's result
   * - 95:75
     - ``psn_check``
     - Record and release: bits 20:0 of the reservation's ``psn``

Every beat on ``chk_req`` gets exactly one reply on ``chk_rsp``, in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``code``
     - Reply code, below
   * - 11:3
     - ``handle``
     - ``{set, way}`` of the way concerned, zero for ``BUSY`` and ``REJECTED``
   * - 75:12
     - ``result``
     - The stored result for ``DONE``, else zero
   * - 95:76
     - ``psn``
     - Bits 19:0 of the check's ``psn``, or of ``psn_check`` for any other beat

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``EXECUTE``
     - Miss. A way is reserved as pending for the key, and the responder
       executes the atomic and then records it under ``handle``.
   * - 1
     - ``DONE``
     - Hit on a completed way. The responder replies with ``result`` and must
       not execute.
   * - 2
     - ``IN_PROGRESS``
     - Hit on a pending way. The responder must not execute, and drops the
       retried request.
   * - 3
     - ``BUSY``
     - Miss, and no way may be reserved. The responder must not execute and
       answers the retried atomic with a receiver-not-ready NAK.
   * - 4
     - ``RECORDED``
     - The record completed the reserved way.
   * - 5
     - ``REJECTED``
     - The record or release did not name a pending way whose ``psn`` bits
       match. Nothing changed.
   * - 6
     - ``RELEASED``
     - The release freed the pending way.

The responder must be able to take every reply without first having a record
accepted. It reserves room for a reply before it presents a check, and never
holds ``chk_rsp_ready`` low while waiting for ``chk_req_ready``. Records and
checks share ``chk_req``, so a responder that made its reply acceptance wait for
a record's acceptance could stall both sides for ever.

APB
~~~

``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, in
``pclk``, as AMBA APB3. Every access takes at least four ``pclk`` cycles,
because the registers live in ``clk`` and each access crosses there and back.
An address that names no register reads zero and completes with
``apb_pslverr``. A write to a read-only register is ignored and completes
without an error. Word addresses only; ``apb_paddr[1:0]`` is ignored.

TAP, scan and test
~~~~~~~~~~~~~~~~~~

``tms``, ``tdi`` and ``tdo`` follow IEEE 1149.1. ``tdo`` changes on the falling
edge of ``tck``. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the sixteen scan
chains, ``scan_en`` selects shift, and ``test_mode`` is high in every test mode.
In functional use ``test_mode`` and ``scan_en`` are tied low. ``test_mode`` does
not change the function of the core, since the reset synchronizers have no
bypass, and it gates nothing but the test logic.

Table
-----

Key and hash
~~~~~~~~~~~~

The key is ``{tag, dest}``, 24 bits. The home of a key is a bank and an index,
computed from a 16-bit fold of the key::

   c0   = key[15:0]
   c1   = {8'b0, key[23:16]} rotated left by 5 within 16 bits
   h    = c0 ^ c1
   index = h[7:0]
   bank  = (h[15:8] * NUM_BANKS) >> 8

The same fold serves the cache, over its 60-bit key in four 16-bit chunks, the
chunk ``i`` rotated left by ``5 * i`` (the last chunk padded with zeros). The set
is ``h[7:0]``.

For example, with ``NUM_BANKS`` = 9, the key 0x123456 gives c0 = 0x3456,
c1 = 0x0012 rotated left by 5 = 0x0240, h = 0x3616, index 0x16 and bank
(0x36 * 9) >> 8 = 1.

Entries and capacity
~~~~~~~~~~~~~~~~~~~~

The table holds ``NUM_BANKS`` x 256 home entries and 512 overflow entries.
A request whose home entry is free is stored there. Otherwise it takes a free
overflow entry, which is linked directly behind its home, ahead of any older
overflow entries of that home. A chain is thus the home entry followed by its
overflow entries, newest first. A retired home entry that still has overflow
entries behind it keeps the chain and is skipped by lookups until a new
request takes it again.

A request waits in the insert window while its home is busy and no overflow
entry is free. Other requests in the window may pass it. The window holds four
requests. Ahead of it the request passes a two-entry skid, a decode register
and a staging register, so up to eight requests are accepted before
``req_ready`` falls. The wait is counted in
``OVF_FULL``.

Matching a response
~~~~~~~~~~~~~~~~~~~

A response walks the chain of its key's home, home entry first, and retires the
first valid entry that holds its key. It then produces one completion. With two
outstanding entries of one key (the tracker does not detect a duplicate key),
a response retires the home entry if that holds the key, else the most recently
stored overflow entry of the key. A response that finds no entry is dropped
with no completion and counted in ``UNMATCHED``. That is the outcome for a late
response after a timed-out retire, a duplicate response, and a response that
overtakes its own request.

A request is visible to responses from the cycle its entry is written, and a
response that arrives earlier is unmatched. A response never retires a request
accepted in the same cycle or later, and whether it finds a request accepted
before it but not yet written is free. A request is therefore not written
while a response accepted no later than it, with the same home index, still
waits in the response input. A request that finds the insert path empty,
whose home no match operation or earlier response holds and whose bank the
match engine does not use meanwhile, is written at most 8 cycles after
``req_ready`` accepted it. Each request with a busy home ahead of it in the window adds up to
5 cycles, and a window blocked by a full overflow table adds the time until an
overflow entry is freed.

Matches go first, so a request also waits for every cycle in which the match
engine uses its bank or holds its home, and a busy-home request for every
busy-home request ahead of it, since those go one at a time. That wait is
bounded. A request that has waited ``AGE_LIMIT`` (16) cycles for the match
engine is aged and then goes ahead of the match engine's home reads. Under an
unbroken stream of responses to its home bank, one a cycle, with ``cpl_ready``
and ``rty_ready`` high, the request at position k of that bank's queue is
written at most 40k + 8 cycles after the queue's first request was offered.
An aged request waits for the responses accepted before it with its home
index and for the match operations in flight on that index, and meanwhile
later responses with that home index are held at the issue stage, except a
few accepted shortly after it (at most four), which may go first. The held
responses can make ``rsp_ready`` fall for a few cycles even though the
completion port is ready. Timeout actions go ahead of responses and every hop costs a bank cycle,
so while many entries of a long chain are due, ``rsp_ready`` can stay low for
thousands of cycles with ``cpl_ready`` high. The stream itself keeps at least
0.889 matches per cycle. Waits for ``cpl_ready``, ``rty_ready`` and a full
overflow table are outside the bound and add to it.

The requester must not release a request onto the network before its entry
is written. No port shows that cycle, and a response that overtakes the write
is unmatched, so the operation completes through its retry.

Responses are retired in the order they were accepted, and each completion
leaves in that order. A completion for a timeout may come between them.

Timeouts and retries
~~~~~~~~~~~~~~~~~~~~

Time in the table is counted in ticks of ``TICK_DIV`` core cycles, in a 10-bit
counter that starts at 0 when the core leaves reset. MBIST does not reset it.
A write to ``TICK_DIV`` takes effect at the next tick, and the tick in progress
keeps its old length. An entry's issue time is the tick at which it was stored or last
retried. It is due when ``(now - issue_time) mod 1024 >= TIMEOUT``. ``TIMEOUT``
is at most 511. An entry is visited at least once a sweep, so its age cannot
wrap as long as a whole sweep is shorter than ``1024 - TIMEOUT`` ticks.
Software must keep
``max(SCAN_PACE, 3) x (NUM_BANKS x 256 + 512) < (1024 - TIMEOUT) x TICK_DIV``
with room for the waits. At the reset values a sweep of a full table takes
about 11,300 cycles against a bound of 659,200.

The scanner sweeps the table, home entries then overflow entries. It passes a
free entry in one cycle, without a bank access, and reads a valid entry at most
once every ``SCAN_PACE`` cycles, in a cycle its bank is idle. ``SCAN_PACE``
spaces the scanner's reads only, and retry beats can leave the port closer
together. A valid entry
costs at least 3 cycles, since one read is in flight at a time, and a due entry
waits until the match engine takes its action. A read of a home entry that
has waited ``AGE_LIMIT`` cycles for its bank is aged and goes ahead of the
match engine's home read, so under an unbroken stream of responses to its bank
the scanner waits at most 44 cycles at one entry. At the reset values a sweep
of a full table takes about ``4 x (NUM_BANKS x 256 + 512)`` cycles plus those
waits. A due entry is handed to the match engine, which walks its
chain from the home and acts only if the entry still holds the same key and
context and is still due. A posted action is served ahead of the next
response, so a response flood cannot starve it. It then does one of three things:

- If ``retries < MAX_RETRY`` and the retry queue has room, it sets the issue
  time to ``now``, adds one to ``retries`` and sends a retry beat.
- If ``retries < MAX_RETRY`` and the retry queue is full, it sets the issue
  time to ``now`` and sends nothing. The entry is retried at a later sweep.
  This is counted in ``RTY_DEFER``. The sweep never waits for a full retry
  queue. It does wait while the match engine has not yet taken the previous
  due entry, which can last while a full completion queue holds the match
  engine.
- If ``retries >= MAX_RETRY``, it retires the entry with a completion of
  status 15 and zero result.

A retry does not change what a response does: the first response for the key
retires the entry. A response to the original and one to the retry are thus
one completion and one unmatched response. Because the completion carries
``retries``, the requester knows which operations were retried or timed out.
It must not reuse the destination and tag of such an operation until the
longest network and responder delay has passed, or a late response to the
old operation would retire the new one.

Ordering on one entry
~~~~~~~~~~~~~~~~~~~~~

- A response and the last timeout of one entry give exactly one completion:
  the one whose action reaches the match engine first. The other finds the
  entry gone (the response is unmatched, the timeout action is dropped).
- A timeout action found stale, because its entry was retired, retried or
  reused by a new request since the scanner read it, is dropped.
- A request and a response with the same key never meet on one entry when
  the request was accepted in the same cycle as the response or later. A
  request accepted earlier may or may not be found, as *Matching a response*
  says.
- Two requests with the same home are stored in acceptance order when they
  are both accepted while the home is busy. Which of two requests in the
  window is stored first is otherwise free, and which entry a response finds
  follows the rule in *Matching a response*.

Duplicate-atomic cache
----------------------

The cache is two ways of 256 sets. Each way holds a 60-bit key, a state
(invalid, pending, completed), the 64-bit result and a 2-bit epoch stamp. An
epoch is ``DAC_EPOCH`` ticks.

A check reads both ways of its set. A completed way with the key answers
``DONE`` with its result, a pending way with the key answers ``IN_PROGRESS``.
Otherwise the check reserves a way, which becomes pending with the key, and
answers ``EXECUTE`` with the handle. The way is chosen in this order: an
invalid way (way 0 first), then the least recently used way if it is completed
and old, then the other way if it is completed and old. A completed way is old
when ``(epoch - stamp) mod 4`` is 2 or 3, that is, when it was recorded at
least one whole epoch ago. With no such way the check answers ``BUSY``.

Software sets ``DAC_EPOCH`` to at least the longest time in which an atomic can
be retried, so a result is never evicted while a retry of its atomic can still
arrive, and the atomic never executes twice. A completed way can look young
again after four epochs. It then answers ``BUSY`` more often than needed,
never less.

A record names a handle. If that way is pending and its stored ``psn`` bits
20:0 equal ``psn_check``, the way becomes completed with the result and the
current epoch as stamp, and the answer is ``RECORDED``. Otherwise nothing
changes and the answer is ``REJECTED``. A release with a matching pending way
makes it invalid (``RELEASED``). A pending way is never evicted, and it stays
pending until its record or release, or until a core reset or MBIST.

Beats are processed in acceptance order, and each sees the effect of every
earlier beat, including one on the same set in the previous cycle. A check
after the record of the same key therefore answers ``DONE``. Each hit or
reservation makes the other way of the set the least recently used. After a
core reset or MBIST, way 0 is the least recently used way of every set.

Registers
---------

Addresses are byte addresses of 32-bit registers. RW registers reset to the
value given. Bits outside a register's fields are ignored on write and read 0,
and a field written as 0 is stored as 1 where the table says so. Counters are
32 bits, wrap, and are cleared by any write. ``INSERTS``, ``COMPLETIONS`` and
``RETRIES`` count transfers at their ports. The other counters count when the
block decides the event, which can be before its beat leaves the port, and a
check reply that MBIST then drops is counted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x0A7E_0200 + ``NUM_BANKS``
     - Block identifier, version 2 (release 1.1) in bits 15:8, and the bank count in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0: scanner enable
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 200
     - Bits 8:0: timeout in ticks, 1 to 511. A write of 0 is stored as 1.
   * - 0x00C
     - ``TICK_DIV``
     - RW
     - 800
     - Bits 15:0: core cycles per tick, 1 to 65535. A write of 0 is stored as 1.
   * - 0x010
     - ``MAX_RETRY``
     - RW
     - 3
     - Bits 2:0: retries before a timed-out retire
   * - 0x014
     - ``SCAN_PACE``
     - RW
     - 4
     - Bits 7:0: core cycles per scanner visit, 1 to 255. A write of 0 is stored as 1.
   * - 0x018
     - ``DAC_EPOCH``
     - RW
     - 1000
     - Bits 15:0: ticks per cache epoch, 1 to 65535. A write of 0 is stored as
       1. A new value applies from the next tick, to the epoch in progress too.
   * - 0x020
     - ``INSERTS``
     - counter
     - 0
     - Requests accepted
   * - 0x024
     - ``COMPLETIONS``
     - counter
     - 0
     - Completions sent, timed-out ones included
   * - 0x028
     - ``RETRIES``
     - counter
     - 0
     - Retry beats sent
   * - 0x02C
     - ``TIMEOUTS``
     - counter
     - 0
     - Timed-out retires
   * - 0x030
     - ``UNMATCHED``
     - counter
     - 0
     - Responses that found no entry
   * - 0x034
     - ``OVF_FULL``
     - counter
     - 0
     - Cycles in which a request waited for a free overflow entry
   * - 0x038
     - ``RTY_DEFER``
     - counter
     - 0
     - Retries deferred for a full retry queue
   * - 0x03C
     - ``DAC_HITS``
     - counter
     - 0
     - Checks answered ``DONE`` or ``IN_PROGRESS``
   * - 0x040
     - ``DAC_MISSES``
     - counter
     - 0
     - Checks answered ``EXECUTE``
   * - 0x044
     - ``DAC_BUSY``
     - counter
     - 0
     - Checks answered ``BUSY``
   * - 0x048
     - ``OUTSTANDING``
     - RO
     - 0
     - Bits 11:0: valid entries in the table. An entry stops counting when it
       is retired, which can be before its completion leaves the port.
   * - 0x050
     - ``MBIST_STATUS``
     - RO
     - 0
     - Bit 0 done, bit 1 running, bits 2 + *i*: fail bit of macro *i*

Macro numbers, for the fail bits of MBIST: home banks 0 to ``NUM_BANKS`` - 1,
then the overflow banks, then the cache ways 0 and 1. At the block's 9 banks
that is H0 to H8 as 0 to 8, O0 and O1 as 9 and 10, D0 and D1 as 11 and 12.

TAP
---

The instruction register is 4 bits and loads IDCODE in Test-Logic-Reset. The
TAP has no boundary-scan register, so ``EXTEST``, ``SAMPLE`` and ``PRELOAD``
select ``BYPASS`` like every other unlisted code, and the chip top provides
boundary scan.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1A7E_0001 by default (parameter ``IDCODE``). The manufacturer
       field is zero in the block and is set at chip integration.
   * - 1000
     - ``MBIST_START``
     - 1 bit. Update-DR with a 1 starts MBIST.
   * - 1001
     - ``MBIST_STATUS``
     - ``NUM_BANKS`` + 6 bits, shifted out least significant first: bit 0
       done, bit 1 running, bits 2 + *i* the fail bit of macro *i*.
   * - 1111
     - ``BYPASS``
     - 1 bit
   * - others
     - ``BYPASS``
     - 1 bit

MBIST
-----

MBIST runs March C- (10 operations a word, 2,560 cycles a macro) on every macro
at once, with a solid background: up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0. ``req_ready``, ``rsp_ready`` and ``chk_req_ready`` fall
within one ``tck`` period and 8 ``clk`` cycles after the TAP enters Update-DR,
and stay low until MBIST is done. The table and the cache are emptied as by a
core reset, and the cache's epoch count restarts. Outstanding entries are lost
without a completion, and pending reservations are lost, so MBIST is run with
the block idle. Requests, responses and checks accepted before the start that
have not reached the completion, retry or reply queues are dropped, with no
completion, retry or reply. Beats already in the completion and retry queues
are kept and leave as usual. Check replies not yet taken are dropped, because
the cache is emptied. Registers and counters keep their values. The done and fail bits stay
until the next start or a core reset. A start while MBIST runs is ignored.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Empties the table and the cache, the windows, pipelines and output
       queues, sets every core register to its reset value, and clears the
       MBIST status, and stops a running MBIST. ``req_ready``, ``rsp_ready``, ``chk_req_ready``,
       ``cpl_valid``, ``rty_valid`` and ``chk_rsp_valid`` are low while the
       core is in reset. An APB access during a core reset, or in flight when
       it starts, completes with ``apb_pslverr`` and reads zero. A write in
       flight then may or may not land, and the reset returns its register to
       the reset value either way.
   * - ``presetn``
     - Returns the APB slave to idle. ``apb_pready`` stays low until the
       slave leaves reset. An access in flight
       towards the core is finished there before a new one starts, and its
       answer is discarded. A write cut by ``presetn`` may or may not land.
       An access may start in the first ``pclk`` cycle after ``presetn``
       rises. The core and its registers are not affected otherwise.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with IDCODE selected. A running
       MBIST goes on, and its status stays readable.

The ready outputs are flops, so they fall at the edge at which the core
enters reset, the third after ``rst_n`` falls. A beat accepted at exactly that edge is discarded with the rest of
the state. The same holds for the edge at which MBIST starts.

After a reset ends, each port may be used in the first cycle in which it is
ready. The ready outputs rise no earlier than the cycle after the core leaves
reset.

The core side of the APB crossing reports reset for 64 core cycles after the
core leaves reset, and until it sees the APB request low. An APB access that
starts in that time completes with ``apb_pslverr``, so software waits at least
64 core cycles and two ``pclk`` cycles after ``rst_n`` rises before it uses the
registers.
