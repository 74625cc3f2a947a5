Architecture of ort
===================

``ort`` is the outstanding-operation tracker of one port of a 2x400G RDMA NIC.
The requester side of the port sends reliable-datagram reads and atomics to
many destinations at once, and every operation stays outstanding until its
response comes back. ``ort`` holds each one in a hash table keyed by
destination and tag. A request writes an entry, a response finds the entry and
retires it onto the completion port, and a timeout scanner walks the table and
sends retries for operations whose response is late. Beside the table sits the
duplicate-atomic cache, which the responder side of the NIC asks before it
executes an incoming atomic, so that a retried atomic never executes twice.

The chip has two trackers, one per port. Requests enter on the west edge and
retries leave there, towards the transmit side. Response headers come from the
receive parser, which both ports share and which sits mid-die, on the east
edge, and completions leave on the same edge. The responder's check port,
APB, the TAP and the scan pins are on the south edge.

The tracker inserts one request and matches one response per cycle, sustained,
while chains are one entry deep. Every further entry in a chain costs one bank
cycle, and that is what limits the tracker in a retry flood. It is built in
ASAP7 at 800 MHz (slow corner, 0.63 V, 100 C) as one flat level of about
50,000 cells with ``NUM_BANKS`` + 4 SRAM macros, scan, MBIST and a TAP. What
is seen at the ports and in the registers is specified in *Interface of ort*,
and this document does not repeat it.

::

   west                                                               east

   req_ --> req_in --> insert ------+          +------ match <-- rsp_in <-- rsp_
                                    |          |       |  ^
                                    v          v       |  |
                                  xbar: arbitration,   |  | timeout actions
                                  muxes, locks         |  |
                                    |                  |  |
                          home banks, overflow banks   |  +--- timeout
                                                       |       (scanner)
   rty_ <-- rty_out <----------------------------------+---> cpl_out --> cpl_

   south:  chk_ <--> dac      apb_ <--> apb ~ regs      tck --> tap ~ mbist
           (~ a clock-domain crossing)

Names
-----

These names are used by the sign-off limits and do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module
     - ``ort`` (``rtl/ort.v``), sign-off configuration ``signoff/ort.toml``
   * - Clocks
     - ``clk`` core 800 MHz, ``pclk`` APB 100 MHz, ``tck`` TAP 25 MHz
   * - Resets, active low, asynchronous at the pins
     - ``rst_n`` core, ``presetn`` APB, ``trst_n`` TAP
   * - Modes
     - ``func``, ``shift``, ``mbist``, ``jtag``
   * - Port prefixes
     - ``req_``, ``rty_`` (west), ``rsp_``, ``cpl_`` (east), ``chk_``,
       ``apb_``, ``tms``, ``tdi``, ``tdo``, ``scan_``, ``test_mode`` (south)
   * - Size parameter
     - ``NUM_BANKS`` on ``ort``, 8 planned, 6 to 10 allowed, 9 chosen

Units
-----

Each unit is one module, ``ort_<unit>``. The cell counts are estimates for
synthesis before scan at ``NUM_BANKS`` = 8. Trial synthesis replaces them (see
*Sizing*).

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Cells (estimate)
   * - ``req_in``
     - Request skid register with registered ready, decode, hash
     - 800
   * - ``rsp_in``
     - Response skid register at the pins, decode, hash
     - 1,000
   * - ``hash``
     - The key hash, also used by the cache with its own width
     - 100
   * - ``insert``
     - Four-entry window, free check, overflow allocation, chain link
     - 2,500
   * - ``match``
     - Lookup pipeline, compare, hop, hold register, retire, unlink, timeout
       actions, completion and retry build
     - 5,500
   * - ``timeout``
     - Tick counter, paced sweep, issue-time compare, timeout actions
     - 1,500
   * - ``xbar``
     - Per-bank arbitration and muxes, read-data return, lock table
     - 3,000
   * - ``bank_state``
     - Valid and chain-present bits of one home bank, one per bank
     - 1,800 each
   * - ``free_map``
     - Overflow valid bits and free-slot finder
     - 2,500
   * - ``cpl_out``, ``rty_out``
     - Output queues, outputs straight from flops
     - 3,000
   * - ``dac``
     - Duplicate-atomic cache with reservations
     - 4,000
   * - ``apb``, ``regs``
     - APB slave in ``pclk``, handshake crossing, configuration and counters in
       ``clk``
     - 3,500
   * - ``mbist``, ``tap``
     - March C- sequencer, IEEE 1149.1 TAP and its data registers
     - 1,500
   * - ``sram_256x64``, ``sram_256x128``
     - Macro wrapper with clock gate, MBIST mux and March comparator
     - 300 each
   * - ``clock_gate``, ``sync``, ``rst_sync``
     - Cell wrappers
     - small
   * - Total
     -
     - about 47,000

SRAMs, clock gates and synchronizers are used only through their wrappers.

Table and operations
--------------------

Entries
~~~~~~~

An entry is one 64-bit word, with the same format in home and overflow banks.
The bit order inside the word is internal to the RTL, because no port shows
it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Key (destination 12, tag 12)
     - 24
   * - Context, the requester's operation handle
     - 15
   * - Opcode (read, fetch-add, compare-swap)
     - 2
   * - Issue time, in timeout ticks
     - 10
   * - Retry count
     - 3
   * - Next valid, next pointer (overflow bank 1, index 8)
     - 1 + 9

The home of a key is a bank and an index, given by the hash in *Interface of
ort*, section *Key and hash*. The bank is ``(h[15:8] * NUM_BANKS) >> 8``, so
any bank count from 6 to 10 spreads keys nearly evenly, not only powers of
two.

The valid bit of every entry and a chain-present bit of every home entry are
flops, not SRAM bits: 2,048 + 2,048 + 512 = 4,608 of them at 8 banks. That
lets a reset empty the table at once, lets an insert into a free home be a
single write, and lets the scanner skip free entries without a bank cycle.
The overflow valid bits form the free map, which finds a free slot with a
pipelined find-first-free.

Chains
~~~~~~

A request whose home is free is stored there. Otherwise it takes an overflow
slot that is linked directly behind the home, ahead of the older overflow
entries of that home. A chain is therefore the home entry followed by its
overflow entries, newest first, and a response walks it in that order. When a
home entry is retired while overflow entries still stand behind it, it keeps
its pointer and lookups walk past it, until a new request takes the home
again. The chain-present bit is cleared when the last overflow entry behind a
home is unlinked.

The tracker does not detect a second request with a key that is already
outstanding. It is stored as another entry, and a response retires the first
valid entry of the chain that holds its key, as *Interface of ort* states in
*Matching a response*.

.. list-table:: Bank cycles of each operation
   :header-rows: 1

   * - Operation
     - Bank cycles
   * - Insert, home free and no chain
     - 1 write
   * - Insert, home free with a chain left behind
     - Read, then write keeping the pointer
   * - Insert, home busy
     - Reserve a free overflow slot first, then read home, write the new entry
       to the slot pointing at home's old successor, and write home's pointer
   * - Match at depth one
     - 1 read. Retiring a home entry clears its valid bit, with no write.
   * - Each further hop
     - 1 overflow read, issued in the same cycle as the compare
   * - Retire of an overflow entry
     - 1 write to its predecessor to unlink it, then the slot returns to the
       free map
   * - Timeout action
     - A walk from home to the slot, then a write-back of issue time and retry
       count with a retry beat, or a retire with a timed-out completion

Engines and ownership
~~~~~~~~~~~~~~~~~~~~~

Three engines share the banks through the crossbar: the insert engine, the
match engine and the timeout scanner. Each bank serves one access per cycle.

On a home bank the match engine has priority, the insert engine issues the
oldest request of its window whose bank is free and whose home index is not
locked, and the scanner takes only idle cycles. On an overflow bank the match
engine's own write goes first, then a hop, then the other accesses. The loser
of an overflow bank learns it in the next cycle and tries again. This keeps a
single late select, the hop, in front of the overflow macros.

A flood of responses could then hold an insert or the scanner off a bank
forever, so an access that has lost once comes back urgent. An insert stays
urgent until its last write, and a scanner read that lost an overflow bank to
a hop is repeated, urgent, before the scanner reads anything else. The match
engine gives way to an urgent access for one cycle: it issues no home read to
an urgent insert's bank, and it starts no hop into an urgent access's
overflow bank, the lookup staying in the compare stage for that cycle. A
match therefore still waits at most one bank cycle for an insert. The pipeline
model follows these rules (see *Verification*).

Urgency protects only an access that has started. A new insert is chosen only
when its home bank is expected free of the match engine, and its lock check
also refuses the home of the response and the action next in line, so a
stream of responses to one home bank could hold it off for as long as the
stream lasts, and the scanner's read of a home entry with it. An age count
bounds both waits, as described next.

Bounded waits
~~~~~~~~~~~~~

Each request in the insert window, and the scanner's pending read of a home
entry, counts the cycles that it waits for the match engine. A request counts
a cycle when it is waiting, no older window request has its home, and its
bank is the match engine's predicted bank or its home index is locked by a
match operation in flight or is the home of the response or action next in
line or of an earlier queued response (see *Locks*). The scanner counts every cycle in which its home read is not granted.
Counts start at 0, saturate at ``AGE_LIMIT`` (a parameter of ``ort``, 16), are
reset by ``rst_n`` and held at 0 while MBIST owns the banks. A busy-home
request keeps its count at 0 while the overflow table is full. Overflow reads
of the scanner keep the rule above.

At ``AGE_LIMIT`` an access is aged:

- At most one insert is aged at a time, the oldest at its limit. The aged
  insert registers its home index. It is chosen ahead of the other requests
  whatever the prediction says, and every access it makes is urgent, so the
  match engine issues no home read to its bank in those cycles.
- From aging to its last write, the match engine's issue stage holds back a
  timeout action whose home index is the aged insert's, and a response with
  that home index once every response accepted before the request has left
  the response input. The aged insert checks the locks of match operations
  already in flight and the homes of those earlier responses only. Neither
  can then wait for the other (design review E1), and no response sees a
  request accepted in its own cycle or later. An aged busy-home
  insert that finds the overflow table full drops its age and its hold, so it
  never holds back the responses that would free a slot.
- An aged scanner read is urgent. It goes ahead of the match engine's home
  read and of a non-urgent insert on its bank for one cycle. A match
  write-back and an urgent insert still go first.
- When an aged access starts on a bank (the aged insert's first access, or the
  aged scanner read's grant), every other count on that bank restarts at 0.
  When an insert and the scanner reach the limit on one bank in the same
  cycle, the one that did not go last goes first, so the two take turns.

No access ever ignores a lock. The counters are ordinary registers and scan
flops. The ``ID`` register's version is 2.

The bounds follow from the pipeline. Take an unbroken stream of responses to
bank B, one a cycle, with ``cpl_ready`` and ``rty_ready`` high. A request that
enters the window in cycle L counts from L and reaches the limit in L + 16.
It ages in L + 17, makes its first access then (the restart of the other
counts on B) and is written in L + 18, or in L + 21 for a busy home (home read
in L + 18, slot write, pointer write in L + 21). The next request on B reaches
its limit 16 counted cycles after the restart, so aged inserts on B start
``AGE_LIMIT`` + 2 = 18 cycles apart. When the scanner also waits on B, the
turn can give the next period to the scanner first, so a request waits up to
two periods, 2 x (``AGE_LIMIT`` + 2) = 36 cycles, for each request ahead of it.

.. list-table::
   :header-rows: 1

   * - Wait under a one-bank stream
     - Bound (``AGE_LIMIT`` = 16)
   * - Request at position k of the bank's queue, from the cycle the queue's
       first request is offered to the cycle it is written
     - k x (2 x ``AGE_LIMIT`` + 8) + 8 = 40k + 8 cycles
   * - Scanner at one valid entry, from its read request to its grant
     - 2 x ``AGE_LIMIT`` + 12 = 44 cycles
   * - Matches per cycle of the stream
     - at least 1 - 2 / (``AGE_LIMIT`` + 2) = 0.889

The request bound adds 4 cycles a period for a locked insert's remaining
steps and a first access held by an operation in flight, and 8 cycles for the
request's way from the port into the window. The scanner waits at most one
period for an aged insert (which may itself wait a few cycles for operations
in flight on its home) and one period of its own. The stream loses the bank
cycles of at most one aged access per period: two for an aged insert into a
busy home, or into a free home with a chain behind it, and one for a single
write or a scanner read. With the scanner waiting as well the loss is three
cycles in two periods (0.917). Waits for ``cpl_ready``, ``rty_ready``, a full
overflow table, the action slot and ``SCAN_PACE`` are outside these bounds.

A stream to one home index is already limited by the index's lock, since a
response waits for the previous one's write-back, to about one match in four
cycles. An aged insert to that index first lets the responses accepted before
it go (at most four, about four cycles each), then holds the later ones back
while the operations in flight finish and it writes.

With keys spread evenly, no request waits 16 cycles for the match engine, so
nothing ages and the insert rate, match rate and completion latency are those
of release 1.0. The pipeline model checks the rule, E1 included (see
*Verification*), and bench run ``hazards`` asserts every bound above.

The macros have no write mask, so every write is a whole word. A write that
keeps fields of an entry builds the word from a copy read under a lock, and
these ownership rules keep a stale copy from being written back:

.. list-table::
   :header-rows: 1

   * - Engine
     - Reads
     - Writes
   * - Match engine
     - Home and overflow entries on lookups, hops and timeout walks
     - Every change to an entry already in the table: retire, unlink,
       write-back of issue time and retry count. It builds every completion
       and every retry beat.
   * - Insert engine
     - Home entries that are busy or have a chain left behind
     - Free home entries, reserved overflow slots, and home's pointer
   * - Timeout scanner
     - Valid entries, in idle cycles
     - Nothing. It posts timeout actions to the match engine.

Because only the match engine writes an overflow entry that is linked into a
chain, a hop needs no lock check.

Locks
~~~~~

The lock table in the crossbar holds the home index (bank and index) of every
operation in flight that may still change that home's chain.

- Each match operation in flight holds its home index from issue until its
  last write, or until it clears the valid bit when it writes nothing.
- The match engine's issue stage waits while its home index is locked by an
  insert or by an earlier match operation.
- Every insert, the single write into a free home included, checks the match
  engine's locks and the other inserts' locks on its home index before its
  first bank access. If the index is locked, the window issues another
  request. An insert holds its own lock from its first bank access until its
  last write.
- A response holds its home index against later requests from the cycle it
  is accepted. Each request counts the responses in the response input when
  it is staged (the capture register's beat, the three-entry queue and the
  head register, at most four) and counts each one down as the match engine
  takes it. While its count is not 0, its home index must differ from those
  of the head response and the queued responses. A response still on the
  pins in the staging cycle is not counted, which keeps the pins off this
  path: the request input takes two cycles, so that response came after the
  request. The count can include a few responses accepted after the
  request, which then also go first.
- No engine holds a lock while it waits for anything but a bank cycle. A
  home-busy insert reserves its overflow slot before it takes the lock and
  reads home, and one that finds no free slot waits without a lock while the
  window goes on with other requests.

The single write needs the check too. Take two requests A and B whose home is
H2[40], free and with no chain. A is issued as a single write. If B were
checked only against the valid bit, it would still see H2[40] free in the next
cycle, because A's write has not yet set the bit, and would overwrite A. A's
entry would be lost with no completion. The same happens when the match
engine's unlink write to a retired H2[40] is still waiting for its bank and
the chain-present bit already reads clear.

Matches never wait for inserts except for a bank cycle, because the receive
parser that feeds ``rsp_`` serves both ports and must not stall on one port's
requests.

Match pipeline
~~~~~~~~~~~~~~

A response passes the skid register at the pins, decode and hash, the issue
stage (lock check and crossbar request), the home read, the compare, retire
and completion build, and the completion queue, whose head drives ``cpl_valid``
and ``cpl_data`` from flops. At chain depth one and without contention, a
completion is accepted at most 7 cycles after its response was accepted, and
the pipeline takes one response per cycle.

The read data of a bank is valid only in the cycle after the read. The compare
stage compares the 24-bit key of that word and, in the same cycle, sends the
word's next pointer as the address of an overflow read when next valid is set
and the entry is not valid or holds another key. That is the one-cycle
hop.

The issue stage issues at most one home read per cycle, for the next lookup,
and it cannot know in that cycle whether the lookup in the compare stage will
hop. When it does hop, the next lookup's read data arrives while the compare
stage is busy with the overflow data, so it is caught in a one-entry hold
register and compared after the hop. No new home read issues in the cycle after
a hop, so the hold register never needs a second entry. A chain of depth *d*
holds the compare stage for *d* cycles.

For example, R1's home word does not match and points to O0[5], and R2 goes to
another bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Compare stage
     - Home read issued
     - Hold register
   * - c
     - R1 home word, no match, hop to O0[5]
     - R2
     - empty
   * - c + 1
     - R1 at O0[5], match, retire
     - none, cycle after a hop
     - R2's home word
   * - c + 2
     - R2 from the hold register
     - R3
     - empty
   * - c + 3
     - R3
     - R4
     - empty

Had O0[5] pointed on to O1[7] without a match, R1 would hop again in c + 1,
no home read would issue in c + 2, and R2 would wait in the hold register
until c + 3.

A matching home entry is retired by clearing its valid bit. A matching
overflow entry is unlinked by one write to its predecessor, whose copy the
match engine read during the walk, and its slot then returns to the free map.
Responses are retired in the order they were accepted, and a response that
finds no entry is dropped and counted in ``UNMATCHED``.

Timeouts and retries
~~~~~~~~~~~~~~~~~~~~

The timeout unit counts ticks of ``TICK_DIV`` core cycles in a 10-bit counter.
An entry's issue time is the tick at which it was stored or last retried, and
it is due when ``(now - issue_time) mod 1024 >= TIMEOUT``.

The scanner only reads. It passes free entries at one a cycle by their valid
bits, reads a valid entry, home or overflow, at most once every ``SCAN_PACE``
cycles, and reads only in an idle cycle of its bank. When an entry is due, it posts a timeout
action (home, slot, key and context) to the match engine. The match engine
serves a posted action ahead of the next response, so that a flood of
responses cannot hold timeouts off. It walks from the home to the slot under
its own lock and acts only if the slot still holds that key and context and
the entry is still due by the current tick and ``TIMEOUT``. The due re-check
matters because the same key and context can be reused: a response retires A,
the requester issues a new operation with the same key and context into the
same slot, and the scanner's action for A arrives afterwards. Without the
re-check it would retry the new operation at once.

A valid action does one of three things:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - ``retries < MAX_RETRY``, retry queue has room
     - Write back issue time ``now`` and ``retries + 1``, send a retry beat
   * - ``retries < MAX_RETRY``, retry queue full
     - Write back issue time ``now``, send nothing, count ``RTY_DEFER``. The
       entry is retried at a later sweep.
   * - ``retries >= MAX_RETRY``
     - Retire with a completion of status 15 and zero result

The sweep never waits for a full retry queue, and a due entry that cannot be
retried is refreshed, so its age cannot wrap modulo 1,024 while ``rty_ready``
is held low. ``TIMEOUT`` is at most 511 ticks for the same reason. A due entry
does wait until the match engine takes its action, because the engine has a
one-entry action slot. An earlier version dropped the entry when the slot was
full, and the bench found an entry that lost the slot on every sweep, since a
sweep over an unchanged table repeats its timing. A sweep must also visit every
entry within 1,024 - ``TIMEOUT`` ticks. A valid entry costs at least three
cycles (one scanner read in flight), so software keeps
max(``SCAN_PACE``, 3) x (``NUM_BANKS`` x 256 + 512) well below
(1,024 - ``TIMEOUT``) x ``TICK_DIV`` cycles. At the reset values a full sweep
of 2,816 entries takes about 11,300 cycles, about 14 ticks of 800 cycles,
against 824.

With the reset values a tick is 1 us, so an operation that never gets a
response is retried after about 200 us, 400 us and 600 us, and retired with a
timed-out completion after about 800 us, each step late by at most one sweep.

The completion carries the retry count. After an operation that was retried
or timed out, the requester must not reuse its destination and tag until the
longest network and responder delay has passed. A late response to the old
operation would otherwise retire the new one with the old result.

Capacity
~~~~~~~~

At ``NUM_BANKS`` = 8 the table holds 2,048 home and 512 overflow entries. With
random keys, *n* outstanding operations occupy about *M* (1 - e\ :sup:`-n/M`)
of the *M* = 2,048 homes, and the rest need overflow slots. The overflow table
therefore fills at about 1,650 outstanding operations, well before all 2,560
entries are used (estimate, for evenly spread keys). A home retired ahead of
its chain leaves overflow entries behind a free home, so in steady traffic the
overflow table fills somewhat earlier.

When it is full, a request whose home is busy waits in the insert window
without a lock and ``OVF_FULL`` counts each cycle. Requests whose home is free
pass it. Responses keep flowing, and every unlinked overflow entry frees a
slot for a waiting request. ``req_ready`` falls when the window is full. No
request is dropped.

Duplicate-atomic cache
----------------------

The cache is two ways of 256 sets. Its key is source (12 bits), queue pair (24)
and sequence number (24), 60 bits, and the set is the hash of *Interface of
ort*, section *Key and hash*, over those 60 bits. A 128-bit way holds the key, its
state (pending or completed), the 64-bit result and a 2-bit epoch stamp. A
valid bit per way (512) and an LRU bit per set are flops, so a reset empties
the cache at once. Every beat on ``chk_req`` reads both ways of its set.

The responder asks the cache before it executes an atomic, with a check:

- A completed way with the key answers ``DONE`` with the stored result. The
  responder replies with it and does not execute.
- A pending way with the key answers ``IN_PROGRESS``. The atomic is executing
  already, and the responder drops the retried request.
- On a miss, the cache reserves a way, which becomes pending with the key, and
  answers ``EXECUTE`` with the reservation's handle (set and way). The
  responder executes the atomic and then sends a record with the handle and
  the result, which completes the way (``RECORDED``).
- On a miss with no way that may be reserved, it answers ``BUSY``. The
  responder does not execute and answers with a receiver-not-ready NAK, so
  the requester tries again later.

For example, an atomic A whose first response is lost in the network is
retried twice:

.. list-table::
   :header-rows: 1

   * - Beat
     - Reply
   * - Check of A
     - ``EXECUTE``, handle (set, way). The responder executes A.
   * - Check of A's first retry, while A executes
     - ``IN_PROGRESS``. The retry is dropped.
   * - Record of A with the handle and the result
     - ``RECORDED``
   * - Check of A's second retry
     - ``DONE`` with the stored result. The responder replies with it.

Beats are processed in acceptance order and each sees the effect of
every earlier beat, including one on the same set in the previous cycle, so a
check after the record of the same key always answers ``DONE``.

Replacement and epochs
~~~~~~~~~~~~~~~~~~~~~~

A miss reserves an invalid way (way 0 first), else the least recently used way
if it is completed and old, else the other way if it is completed and old.
A pending way is never evicted. A completed way is evicted only when it is old
by its epoch stamp, so that a result is kept while its atomic can still be
retried. Evicting it earlier would let the retry miss and execute the atomic a
second time.

An epoch is ``DAC_EPOCH`` ticks, and a 2-bit epoch counter advances at the end
of each. A record stores the current epoch as the way's stamp. The way is old
when ``(epoch - stamp) mod 4`` is 2 or 3, that is, at least one whole epoch
after its record. Software sets ``DAC_EPOCH`` to at least the longest time in
which an atomic can still be retried. At the reset values an epoch is
1,000 ticks of 800 cycles, 1 ms. A stamp reads young again four epochs after
its record, and the way then answers ``BUSY`` more often than needed, never
less.

Releases
~~~~~~~~

A pending way stays pending until its record or a release, or until a core
reset or MBIST empties the cache. A responder that reserved a way and then does
not execute the atomic sends a release with the handle, which makes the way
invalid (``RELEASED``). Without it the way would hold its set until a reset,
because a pending way is never evicted. A record or release is checked against
bits 20:0 of the sequence number (``psn_check``), and one that does not name a
pending way with those bits is answered ``REJECTED`` and changes nothing. A
record for a reservation that a core reset or MBIST has since emptied is
therefore rejected, unless the way was reserved again with the same bits.

The responder's reply rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Checks and records share ``chk_req``, and every beat gets exactly one reply on
``chk_rsp``, in order. The responder must accept every reply without waiting
for a record to be accepted. It reserves room for a reply before it presents a
check and never holds ``chk_rsp_ready`` low while it waits for
``chk_req_ready``. Otherwise a reply waiting in the cache's output register
holds ``chk_req_ready`` low, a record waits for ``chk_req_ready``, the reply
waits for the record, and both sides stop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros at ``NUM_BANKS`` = 8
     - Role
     - Size
     - Area
   * - 8 x ``fakeram_256x64``
     - Home banks H0 to H7
     - 16.72 x 42 um
     - 702.24 um2 each
   * - 2 x ``fakeram_256x64``
     - Overflow banks O0, O1
     - 16.72 x 42 um
     - 702.24 um2 each
   * - 2 x ``fakeram_256x128``
     - Cache ways D0, D1
     - 16.72 x 84 um
     - 1,404.48 um2 each
   * - Total
     -
     -
     - 9,831 um2

Each macro sits inside its wrapper, which holds the clock gate, the MBIST mux
and the March comparator. All signal pins are on the macro's west edge in M4,
and a macro blocks M1 to M4 only. Read data is valid only in the cycle after a
read, and the design never relies on the output holding.

The kit's simulation model ORs a write into the old word, so we keep our own
model of both macros, with the same pins, and use it in every simulation. The
macros' Liberty views are typical only (clock to output 218 ps, setup and hold
50 ps), so timing derates them by 10%, to 240 ps and 55 ps. Every figure that
rests on these views is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Held
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST mux select 0
   * - ``mbist``
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST mux select 1
   * - ``jtag``
     - 1.25 ns
     - 10 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock. The
three clocks are asynchronous to each other in every mode except ``shift``,
where the tester drives ``clk`` and ``pclk`` in phase. ``jtag`` is the test
floor's set-up, in which the TAP starts MBIST and reads its results with
``test_mode`` high. ``test_mode`` changes nothing in the core's function.

Resets
~~~~~~

``rst_n`` and ``presetn`` are each sampled by a two-flop synchronizer
(``ort_rst_sync``) in their own domain, for assertion and for release alike.
The logic behind them uses a synchronous reset, because ASAP7's scan flops
have no reset pin. The synchronizer's output changes at the second rising
edge of ``clk`` after ``rst_n`` changes, so the core is in reset from the third
rising edge after ``rst_n`` falls until the third after it rises.

The synchronizers have no bypass, in test mode either. We chose this so that
no reset edge ever reaches thousands of flops at an arbitrary point of an
800 MHz cycle. In ``jtag`` mode the tester releases ``rst_n`` at any time while
``clk`` runs for MBIST, and an asynchronous assertion in ``func`` would let some
flops see the reset one cycle before others and a port accept a transfer in
that cycle. The cost is that ``clk`` must run for the core to enter reset.
During scan the tester holds ``rst_n`` and ``presetn`` released, and the
synchronizer flops are not scan flops.

``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 asks, and the TAP's
flops are not scan flops.

The table and the cache are reset by the core reset and also emptied while
MBIST runs. The output queues, registers and counters are reset only by the
core reset. While a domain is in reset, no port that it serves accepts a
transfer. What a reset of each domain alone does is given in *Interface of
ort*, section *Resets of one domain*, and what MBIST does to the table in its
section *MBIST*.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - APB request (``core_request``)
     - ``pclk`` to ``clk``
     - ``ort_sync`` on the request. Address, write flag and data are held
       while it is high, so they are sampled only after the synchronized
       request is high.
   * - APB acknowledge and core-in-reset
     - ``clk`` to ``pclk``
     - ``ort_sync``. Read data and error are held while the acknowledge is
       high.
   * - MBIST start
     - ``tck`` to ``clk``
     - A level, synchronized by ``ort_sync``. Its rising edge starts a run.
   * - MBIST done and running
     - ``clk`` to ``tck``
     - ``ort_sync``
   * - MBIST fail bits
     - ``clk`` to ``tck``
     - Captured only while the synchronized done is high
   * - ``rst_n``, ``presetn``
     - pin to ``clk``, ``pclk``
     - ``ort_rst_sync``
   * - ``trst_n``
     - pin to ``tck``
     - Asynchronous reset of the TAP

Each crossing is bounded by a maximum delay of one core period (1,250 ps).

Test
----

Scan
~~~~

Every flop except the TAP's and the reset synchronizers' becomes an ASAP7
scan flop after the floorplan, and sixteen chains are stitched by placement
after global placement, ``scan_in[i]`` to ``scan_out[i]``. In the RTL
``scan_out`` is tied low. A DLL lockup latch is placed wherever a chain passes
between ``clk`` and ``pclk`` flops, because the two trees are not balanced
against each other even when the tester drives them in phase. No chain ends on
the first stage of a synchronizer. Clock gates are ICG cells behind
``ort_clock_gate`` with their test enable on ``scan_en``, so every gated clock
runs during shift, and ``scan_en`` gets a buffer tree of its own.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Chains
     - 16, lengths within 1% of each other
   * - Scan flops
     - about 9,000 (estimate: 4,608 valid and chain bits, about 1,000 cache
       state bits, the rest pipelines, queues and registers)
   * - Chain length
     - about 560 (estimate), so at most about 5 flops between the longest and
       the shortest
   * - Shift
     - 100 MHz, about 5.6 us a load (estimate)

The scan-chain definition is a hand-off file, written from the stitched
layout.

MBIST
~~~~~

MBIST runs March C- on every macro at once, with a solid background:
up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0. That is 10
operations a word, 2,560 cycles for 256 words, 3.2 us at 800 MHz. One
sequencer in ``clk`` broadcasts address, operation and data through pipeline
flops, and each wrapper compares its own read data and keeps a sticky fail
bit. The TAP starts MBIST and reads a done bit and a fail bit per macro, and
the same bits are readable over APB. While MBIST runs, ``req_ready``,
``rsp_ready`` and ``chk_req_ready`` are low. Macro numbers, the TAP's
instructions and data registers, and the status register are given in
*Interface of ort*. The TAP instruction list is a hand-off file.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.6 wide to 1 high and starts at 54% utilization, counted as
the floorplan and sign-off count it, with standard cells and macros over the
core area. The core is therefore

   core = (synthesized cell area + 9,831 um2 of macros) / 0.54

At the estimate of 7,000 um2 of cells that is 31,200 um2, and with a width of
1.6 times the height, 223 x 140 um (223.3 x 139.6). The standard cells then
start at a third of the area that the macros leave (7,000 of 21,300 um2). The
first synthesis sets the outline, and it is frozen at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 597b8c4, the last commit that changed ``rtl/`` or
``models/``. The outline it fixes is a die of 235.386 x 147.150 um
(34,637 um2) with a core of 231.066 x 142.830 um inside 2.16 um margins. The
flow takes these figures from ``ORT_FROZEN_DIE`` in ``flow/config.mk`` and
only reports the outline that the netlist would give. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Macro rows
~~~~~~~~~~

::

                            north: clk, rst_n
   +------------------------------------------------------------------+
   |                 [H0]ch[H1][H2]ch[H3]                  ch[O0]      |  north row, flush
 W |  request                                             match   rsp  | E
   |  retry     insert      xbar, scanner                 engine  cpl  |
   |  [D0]ch[D1]            APB, MBIST, TAP                            |
   |  [D0]ch[D1] [H4]ch[H5][H6]ch[H7]                  ch[O1]          |  south row, flush
   +------------------------------------------------------------------+
       south: chk by the cache, APB, TAP and scan between the macros

The 256x64 macros stand in two rows, flush with the north and south core
edges, since rows under 14 um beside a macro get no tap cells. They stand in
pairs whose pin edges face a common channel at least 15 um wide, and
back-to-back macros abut. A pair with its channel is 2 x 16.72 + 15 = 48.4 um
wide. Only orientations R0 (pins west) and MY (pins east) are used. An odd
number of banks in a row leaves one home bank without a partner, and it gets a
channel of its own.

.. list-table:: Row widths at ``NUM_BANKS`` = 8
   :header-rows: 1

   * - Row
     - Contents
     - Width
   * - North
     - H0 to H3 as two pairs, O0 with its channel
     - 96.9 + 31.7 = 128.6 um
   * - South
     - D0 and D1 as a pair, H4 to H7 as two pairs, O1 with its channel
     - 48.4 + 96.9 + 31.7 = 177.0 um

The cache ways are 84 um tall and stand at the south-west with their channel,
by the check pins. A north macro above them would leave 140 - 84 - 42 = 14 um
of rows between them, and at the estimated 139.6 um only 13.6 um, under the
14 um that gets tap cells, so the north row starts east of the cache ways.

The overflow banks stand in the north-east and south-east corners, flush with
the east core edge, in R0 with their pins to the west, where they face the
match engine across a channel. Every hop starts at the match engine's compare
and ends at an overflow address, and this keeps that wire short (see *Timing
budgets*). The last home bank of each row, whichever way it faces, is parted
from the overflow bank by a channel. The insert engine is at the west, by the
request pins, and the response skid register at the east edge. Signals may
cross the macros on M5 to M7. The channel widths and the rows' positions are
judged at global placement from the congestion map. The floorplan script finds
macros by query and follows ``NUM_BANKS``, so another bank count keeps the same
structure.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``req_valid``, ``req_data``, ``req_ready``, ``rty_valid``, ``rty_data``,
       ``rty_ready``
     - 196
   * - East
     - ``rsp_valid``, ``rsp_data``, ``rsp_ready``, ``cpl_valid``, ``cpl_data``,
       ``cpl_ready``
     - 292
   * - South
     - ``chk_*`` by the cache ways, then ``apb_*``, ``pclk``, ``presetn``,
       ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_*`` and
       ``test_mode`` between the macros
     - 318
   * - North
     - ``clk``, ``rst_n``
     - 2

On the south edge the 318 pins need about 31 um of edge at every second M5
track (0.096 um), which the gaps between the south macros provide. The east
edge holds 292 pins in 140 um, 28 um of it at every second M4 track.

Timing budgets
--------------

Input and output delays count from the mean clock arrival at the registers.
The time left inside the block is the period less the outside delay and the
35 ps setup uncertainty, and it includes the pin's wire and the first flop's
setup, or the last flop's clock to output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside
     - Inside
   * - ``req_*`` in, ``rty_*`` out
     - west
     - 560 ps
     - 655 ps
   * - ``rsp_*`` in and out
     - east
     - 810 ps
     - 405 ps
   * - ``cpl_*`` out and in
     - east
     - 625 ps
     - 590 ps
   * - ``chk_*`` both ways
     - south
     - 500 ps
     - 715 ps
   * - ``apb_*``
     - south
     - 5 ns of 10
     - 4,965 ps
   * - ``tms``, ``tdi``
     - south
     - 20 ns of 40
     - 19,965 ps
   * - ``tdo``, launched on the falling edge
     - south
     - 10 ns of 40
     - 9,965 ps
   * - ``scan_*``, ``test_mode``
     - south
     - half the period
     - half the period less 35 ps

The response port is the tight one: 1,250 - 810 - 35 = 405 ps from the pin to
the first flop. ``rsp_valid`` and ``rsp_data`` therefore go straight into the
skid register with no logic in front, and ``rsp_ready`` comes straight from a
flop. Every output of the block is driven from a flop. Every port is driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, and minimum delays are 0 ns. In
``shift`` the functional ports have half the shift period.

Timing uses 5% OCV on cells and wires, and the 10% macro derate of *Memories*.
The clock tree brings the macro clock pins about 50 ps ahead of the
registers' mean arrival, so the 55 ps hold at every macro input is met mostly
by skew and not by buffers.

The hop
~~~~~~~

The hop is the one-cycle path that sets the floor: the next pointer read from
a home bank crosses the outline, through the read-data select and the MBIST
mux, into the overflow macro's address, while the key compare decides beside
it whether the hop is needed.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Home macro clock to output, derated (estimate)
     - 240
   * - Read-data select and wire to the compare and the overflow address
       (estimate)
     - 200
   * - 24-bit compare and 2:1 hop select (estimate)
     - 150
   * - MBIST mux in the overflow wrapper (estimate)
     - 20
   * - Overflow macro setup, derated (estimate)
     - 55
   * - Total
     - 665
   * - Available, 1,250 - 35
     - 1,215
   * - Margin before OCV
     - 550

The hop runs macro to macro, so clock skew between the two macros is small
and does not change with the tree's target for the other registers. The
margin is mostly for the wire, which is the least certain step: from a south
home bank to O0 it runs up to about 200 um.

Power
-----

The static IR drop must stay under 3% per rail at 1.25 times the power of the
sustained request and response flood with the scanner running. Static drop is
linear in power, so sign-off holds it to 3% / 1.25 = 2.4% at the workload's
own power, 16.8 mV of the typical corner's 0.7 V. The flood and MBIST are
judged separately: the main sign-off run takes the bench's workload, and a
variant with the same limits takes the bench's MBIST run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Basis
   * - Logic
     - about 25 mW
     - estimate
   * - Macros, 10 x 2.5 mW + 2 x 4 mW
     - 33 mW
     - the specification's figures, added by sign-off, since the models carry
       no power (estimate)
   * - Macro clock energy, all twelve clocked every cycle
     - 25.8 mW
     - 1.345 pJ on each clock edge in the macros' Liberty, two edges a cycle,
       2.15 mW a macro
   * - Total, every macro clocked
     - about 84 mW, 120 mA a rail at 0.7 V
     - estimate

The macro clock energy is why each macro's clock is gated on its chip enable
in the wrapper, and why the scanner's rate is set by ``SCAN_PACE`` so that it
does not keep every bank busy. In the flood at depth one about two bank
accesses per cycle and at most one scanner read every ``SCAN_PACE`` cycles
clock a macro, about 5 mW (estimate), and up to about 4 mW more with a check
on every cycle. MBIST clocks every macro on every cycle, so its variant sees
the full 25.8 mW. We size the grid for 120 mA a rail.

The grid has M1 rails, M2, M5 and M6 straps as the kit's stock grid, M7
straps, and M8 and M9 meshes under the bumps. Bumps stand on a 50 um grid from
(25 um, 25 um) at the die's lower-left corner, VDD and VSS in a checkerboard,
and each feeds the M9 straps under its 16 um pad. These are sign-off's supply
sources, 12 bumps on the planned outline, 6 a rail.

.. list-table:: IR budget, per rail
   :header-rows: 1

   * - Part of the grid
     - Share
   * - M7 to M9 mesh and its vias
     - 8 mV
   * - M6 and below, down to the cells' rails
     - 8.8 mV
   * - Total
     - 16.8 mV

The mesh's share sets the M8 and M9 straps. A bump feeds about a sixth of the
die, a disc of about 42 um radius, with 20 mA, over about 8 um of pad. A
uniformly loaded sheet of resistance *R* a square drops
I R / 2 pi x (ln(42 / 8) - 1/2), or 3.7 mV per ohm a square. Taking sign-off's
0.4 ohm a square of M9 for M8 as well, a quarter of each layer for each rail
gives 1.6 ohm a square and about 6 mV, which leaves 2 mV for M7 and the vias
(estimate). With narrower straps a sheet model gave 15 mV in M8 and M9 alone
(design review, R9).

Sizing
------

``NUM_BANKS`` sets the size, from 6 to 10 at 256 entries a bank, and need not be
a power of two. Each bank adds a macro and about 3,000 cells, and the macro
count is ``NUM_BANKS`` + 4. Trial synthesis at 6, 8 and 10 banks counts the cells
of the synthesized netlist, buffers and ties aside, and ``NUM_BANKS`` is set to
the value that comes nearest 50,000 cells. The choice is recorded before the
floorplan is designed in earnest. MBIST, its result bits, the ``ID`` register,
the TAP's status register and the floorplan follow it.

.. list-table:: Estimates by bank count
   :header-rows: 1

   * - ``NUM_BANKS``
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Cells
     - 41,000
     - 44,000
     - 47,000
     - 50,000
     - 53,000
   * - Macros
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Macro area, um2
     - 8,427
     - 9,129
     - 9,831
     - 10,534
     - 11,236
   * - Core, um2
     - 26,900
     - 29,000
     - 31,200
     - 33,300
     - 35,400
   * - Core, um
     - 208 x 130
     - 216 x 135
     - 223 x 140
     - 231 x 144
     - 238 x 149
   * - Entries, home + overflow
     - 1,536 + 512
     - 1,792 + 512
     - 2,048 + 512
     - 2,304 + 512
     - 2,560 + 512
   * - Overflow full at about
     - 1,450
     - 1,550
     - 1,650
     - 1,730
     - 1,810

Cell areas scale from 7,000 um2 at 47,000 cells. All figures in this table are
estimates from the plan.

Trial synthesis gave 40,883, 47,087, 51,793 and 54,494 cells at 6, 8, 9 and 10
banks (the trial-synthesis record in ``runs/``). Nine banks come nearest
50,000, so the block is built with ``NUM_BANKS`` = 9 and 13 macros. The figures
elsewhere in this document that are given at 8 banks are the plan's, and the
floorplan script and MBIST follow the bank count.

Verification
------------

The reference model (``tb/ort_ref.sv``) keeps the table with its chains in walk order, the
timeouts and retries, and the cache with its epochs, and it scores every
completion, retry beat and reply of the bench. It also keeps, for each request,
the cycle from which its entry is known to be written under *Interface of ort*,
section *Matching a response*, and the bench answers a request only after it. The bench is written from the
specification by an engineer other than the RTL's author, and each of its runs
is one ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - Floods both ports at depth one with the scanner running, prints
       ``FIGURE insert_rate`` and ``FIGURE match_rate`` over a steady-state
       window, and gives the activity for power
   * - ``latency``
     - Single responses without contention, prints ``FIGURE cpl_latency``
       (cycles from a response's acceptance to its completion's)
   * - ``chains``
     - Chains of depth 2 and 3, matches in every order, unlink, duplicate keys,
       inserts into chains left behind, and a sweep over every home of every
       bank in both index orders
   * - ``overflow``
     - Fills the 512 overflow slots under response traffic, and frees and
       reuses slots while their neighbours stay linked
   * - ``timeouts``
     - Retries and timed-out retires at depth 1 to 3, responses around the
       last timeout, ``rty_ready`` low for more than 1,024 ticks, a reused key
       and context
   * - ``hops``
     - Back-to-back responses where the first hops once and twice
   * - ``dac``
     - Check, check, record, check on one key, ``BUSY``, eviction by epoch,
       rejected records and releases, back-to-back beats on one set
   * - ``apb``
     - Every register's reset value, fields, clamping, counters, unmapped
       addresses
   * - ``mbist``
     - MBIST through the TAP, status over TAP and APB, ports not ready while it
       runs, table empty afterwards
   * - ``resets``
     - Each reset alone in mid-traffic, and an access in the first cycle after
       each
   * - ``random``
     - A seeded mix of all traffic with backpressure
   * - ``hazards``
     - Races timed to the cycle between the ports: inserts that wait for a
       slot while the overflow table is full, a staged insert against a clear
       on a neighbouring home, two inserts into one free home, scanner visits
       against overflow inserts, inserts into the homes of a stalled match
       engine, and busy-home inserts whose slot write meets hops and unlinks
       on its overflow bank while lookups of the home come at every offset
       from 4 cycles before to 16 after the insert. Then the bounded waits:
       a one-bank response stream with a queue of eight requests for that
       bank and three due entries in it, the same with ``cpl_ready`` held low
       for 400 cycles, a one-index stream, inserts into the streamed index,
       and the spacing of aged accesses (never two within ``AGE_LIMIT`` + 1
       cycles on a bank, seen as cycles in which the stream is refused).
       Every bound of *Bounded waits* is asserted from the ports, and the run
       prints ``insert_wait_max``, ``scan_wait_max`` and
       ``stream_match_rate``. The staged-insert races run with the overflow
       table full, so that the window cannot age past them. The run ends
       with the ordering cases (also run alone as ``+test=ordering``): with
       ``cpl_ready`` low and 0 to 9 responses ahead in the response input, a
       duplicate of a finished operation's response, a stray response, or a
       response for an overflow entry, then a request with that key 0 to 3
       cycles later, released at once or after the request has aged. Each
       new request must complete with its own response, and ``UNMATCHED``
       must count exactly the stray and duplicate responses

Two Murphi models check the table's ordering and replay rules at the
smallest size at which requests collide. ``make model`` runs
them, outside CI. ``model/messages.m`` holds the messages: request, response,
timeout, retry, late and duplicate responses, and the cache's check,
reservation, record and release. ``model/pipeline.m`` holds the table pipeline
cycle by cycle, with its tables, the locks, the hold register, the timeout
actions and only the stalls written here, and the overflow banks' order with
the one-cycle yield to an urgent access. It also carries the age rule of
*Bounded waits* with ``AGE_LIMIT`` at 2, the aged insert's hold on its home
index and the normal insert's lock check against the response and action in
line, so that its progress check covers review case E1. Its one response in
line stands for the response input, and each request marks whether that
response came no later than it, so the aged insert waits for an earlier
response and holds back only a later one. The pipeline model
runs at five sizes: two without retries, one with retries, one with four
requests and a single slot (the only one in which an aged insert finds the
overflow table full), and one with two chains on one overflow bank and aging
off, so that hops meet slot writes and the match engine's unlink writes. They
check that every request gets exactly one completion, that no chain loops or
loses an entry, that no slot is freed twice, that no stale copy is written
back, that a retried atomic never executes twice, that nothing deadlocks,
that an insert in progress never loses its bank three times in a row nor a
scanner read twice to a hop, that no request makes an access on the home
index of a response in line that came no later than it, that an aged insert
makes its last write within 10 cycles of aging and an aged scanner read is
granted within 2, and that every size really ages. The models leave out the bank prediction that starts
a new insert, and they retry a lost access in the next cycle where the RTL
takes two or three. The waits before aging are bounded by the bench, not by
the models. ``model/README.rst`` lists the planted faults, E1's among them.

The project's own scripts measure what sign-off does not: utilization, the Vt
mix, hold-buffer area, chain lengths, a scan shift simulation through every
chain, the MBIST simulation of the final netlist, and a four-state simulation
in which no control output is unknown after reset. CI also holds the placed
design and the flow's settings to the floorplan and scan targets.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Judged by
   * - Insert and match rate, depth one, flood
     - at least 0.99 a cycle each
     - bench ``workload``
   * - Response to completion, depth one
     - at most 7 cycles
     - bench ``latency``
   * - Setup at SS with OCV, hold at SS and FF
     - met in every mode
     - sign-off
   * - SLVT cells
     - at most 25%
     - own script
   * - Hold buffers
     - under 8% of cell area
     - own script
   * - Static IR drop
     - 2.4% at the power of the flood's steady state, and of MBIST's March
       phase
     - sign-off
   * - Scan chain lengths
     - within 1% of each other
     - own script
   * - MBIST on the final netlist
     - passes on every macro
     - own script
   * - Cells
     - about 50,000 (the limits allow twice that)
     - trial synthesis
   * - Starting utilization, outline
     - 54%, 1.6 to 1
     - floorplan check in CI
