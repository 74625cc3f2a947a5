Design review
=============

The architecture was reviewed before design work, against the requirements,
by working concrete cases through it step by step and recomputing its budgets.
Findings R1 to R11 come from that review. S1 to S6 come from a second review of
the changed plan. C1 and C2 were found after sign-off, by reading the RTL
against the specification and the pipeline model. E1 to E5 come from a review
of the plan for release 1.1 (bounded waits, built as a functional ECO). F1
was found after release 1.1, in a case worked through at the ports. The
architecture was then changed as each row states, and
each row names the section of the architecture where the rule now stands.

The last column names the bench run (``+test=NAME``), the Murphi model (run by
``make model``) or the run record that covers the case. "Passes" means that
the bench run passed in the release run r20 (commit d8e40be), or that the
model passed in ``make model`` on commit 9c7d052 (its planted faults are
listed in ``model/README.rst``). For rows E1 to E5 it refers to release
1.1, as each row states, and for F1 to the bench run inside release
1.1.1's release run r26. The bench runs are named as a whole: which cases each run holds is
written in the bench, and not every case was traced to a line of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Chain H2[40] to O0[5], and O0[5] uses its last retry. A scanner that
       retires O0[5] by index does not know its predecessor, so H2[40] still
       points at the freed slot. The next home-busy insert to H2[40] reuses
       O0[5] and links it to itself, and a late response then walks the loop
       for ever with ``rsp_ready`` low.
     - high
     - The scanner only reads and posts a timeout action to the match engine,
       which walks from home under its locks and unlinks (*Engines and
       ownership*, *Timeouts and retries*).
     - ``model/pipeline.m`` (passes). ``timeouts``: timeouts at depth 2 and
       3, then a late response and an insert to the same chain (passes).
   * - R2
     - H3[17] is at its retry limit when its response arrives. The match hits
       in cycle t and clears valid in t + 1, while the scanner, held off bank 3
       in t, reads the old word in t + 1 and sends a timed-out completion for
       the same context. Two completions result.
     - high
     - Only the match engine retires or writes back, and a timeout action acts
       only if the slot still holds the key and context it was posted for
       (*Timeouts and retries*).
     - ``model/messages.m``, one completion per request (passes).
       ``timeouts``: a response on each cycle offset around the last timeout
       (passes).
   * - R3
     - R1 hops in c1 while R2's home read returns in c2 and the compare stage
       is busy, so R2's data is lost. A single match lock moves to R2 and
       leaves R1's home open to an insert's read-modify-write.
     - high
     - A one-entry hold register for the next lookup's read data, no home read
       in the cycle after a hop, and a lock per match operation in flight until
       its last write (*Match pipeline*, *Locks*).
     - ``model/pipeline.m`` (passes). ``hops``: back-to-back responses, the
       first hopping once and twice, the second to the same and to another
       bank (passes).
   * - R4
     - The scanner reads O0[5] (count 2), the match hops past it, the scanner
       writes back count 3, and the match's unlink of the next entry rewrites
       O0[5] from its older copy. The count returns to 2 and the retry limit is
       escaped.
     - medium
     - Single ownership: only the match engine writes entries already in a
       chain, and the insert writes only free and reserved slots and home's
       pointer under a lock, so a hop needs no lock check (*Engines and
       ownership*).
     - ``model/pipeline.m``, no stale write-back (passes). ``timeouts``:
       retries of an entry while later entries of its chain are matched
       (passes).
   * - R5
     - A check of atomic A misses and the responder starts it. The retried A
       is checked a cycle later, misses too, and A executes twice. The two
       records then land in both ways with different results.
     - high
     - A miss reserves a way as pending and returns its handle, a hit on a
       pending way answers ``IN_PROGRESS``, the record completes the reserved
       way, and a pending way is never evicted (*Duplicate-atomic cache*).
     - ``model/messages.m`` (passes). ``dac``: check, check, record, check on
       one key, asserting at most one hit per set (passes).
   * - R6
     - With random keys the 512 overflow slots are used at about 1,650
       outstanding entries. An insert that reads and locks home H before it
       finds no free slot blocks every response to H's chain, and the in-order
       match engine stops.
     - medium
     - Reserve the slot before the home read, hold no lock while waiting for
       anything but a bank cycle, and let other inserts pass one that waits.
       The capacity is stated (*Locks*, *Capacity*).
     - ``model/pipeline.m``, no deadlock (passes). ``overflow``: fills the
       overflow table under response traffic and checks that responses keep
       flowing (passes).
   * - R7
     - TIMEOUT 200 ticks, an entry issued at tick 0, and ``rty_ready`` low from
       tick 100 to 1,200. The age read at 1,200 is 176 modulo 1,024, so the
       entry no longer looks due.
     - medium
     - ``TIMEOUT`` is at most 511 ticks, the sweep never stops for a full
       queue, and a due entry that cannot be retried is refreshed (*Timeouts
       and retries*).
     - ``timeouts``: ``rty_ready`` low for more than 1,024 ticks (passes).
   * - R8
     - The floorplan and sign-off count macros in utilization, so a core of
       9,831 + 7,000 / 0.54 = 22,794 um2 starts at 74%. The 12 um channels get
       no tap cells, and the 84 um cache ways with a 42 um north row exceed the
       119 um height.
     - high
     - Core = (cells + macros) / 0.54, about 223 x 140 um at the estimate,
       channels of at least 15 um, and the north row clear of the cache ways
       (*Floorplan*).
     - The floorplan check in CI (passes: 54.0% at the start, channels of
       20 um) and in r12, on the frozen outline. The congestion map of the
       global route in runs/ (r10).
   * - R9
     - The macros' Liberty charges 1.345 pJ a clock edge, which sign-off adds
       to the specified macro power. Twelve free-running macro clocks add
       25.8 mW and the rail current rises from 83 to about 120 mA. At 0.4 ohm a
       square, a sheet model puts 15 mV of the 16.8 mV allowed in M8 and M9
       alone.
     - high
     - Each macro's clock is gated on its enable, the scanner is paced by
       ``SCAN_PACE``, the M8 and M9 straps are sized from a written split of
       the drop, and MBIST is judged as a workload of its own (*Power*).
     - Sign-off's ir check on the flood workload and on the MBIST variant
       (r07 and r08: 0.82% and 0.90% against 2.4%; r12: 0.85% and 0.89%).
       The MBIST run is mostly TAP traffic, so its average understates a
       run with every macro clocked each cycle, which was not run.
   * - R10
     - At 47,000 cells for 8 banks and 3,000 a bank, "nearest 50,000" picks 9
       banks and 13 macros, against a floorplan and MBIST written for 12.
     - medium
     - The macro count is ``NUM_BANKS`` + 4. MBIST and its result bits follow
       it, the floorplan script places macros by query for any count, and the
       count is chosen and recorded at trial synthesis (*Sizing*).
     - The trial-synthesis record in runs/ for 6, 8, 9 and 10 banks. Nine
       banks came nearest 50,000 and were chosen, with 13 macros. r12 built
       the 9-bank block from a clean checkout (50,776 cells synthesized).
   * - R11
     - The locked cell figure is 100,000 and the size check allows 1.5 times
       it, so synthesis may reach 150,000 cells.
     - medium
     - Not changed. The locked figure is a ceiling of twice the planned 50,000,
       because synthesis settings alone move the count by half. The planned
       size is held by the project's own count, recorded at trial synthesis
       and in the README against 50,000.
     - The trial-synthesis record in runs/: 50,690 cells at 9 banks after the
       last RTL change.
   * - S1
     - Set 0x16 holds atomic A completed in way 0 and B pending in way 1. A
       check of C misses, and "the LRU way that is not pending" evicts A. A's
       response is lost in the network, its retry misses and gets ``EXECUTE``,
       and A executes twice.
     - high
     - A completed way is evicted only when it is old by its 2-bit epoch
       stamp (``DAC_EPOCH``), so a result is kept while its atomic can still be
       retried. With no replaceable way the check answers ``BUSY``
       (*Replacement and epochs*).
     - ``model/messages.m``, no second execution (passes). ``dac``: three keys
       in one set with a short ``DAC_EPOCH`` (passes).
   * - S2
     - Operation A (destination 5, tag 9) is retried and completes from the
       retry's response. The requester reuses destination 5, tag 9 for B at
       once, and the delayed response to A's first transmission retires B with
       A's result.
     - high
     - The completion carries the retry count, and the requester must not
       reuse a destination and tag that was retried or timed out until the
       longest network and responder delay has passed (*Timeouts and
       retries*). The rule binds the requester and cannot be enforced in the
       block.
     - ``timeouts`` checks the retry count of every completion (passes).
       ``model/messages.m``, late responses (passes).
   * - S3
     - Requests A and B share home H2[40], free with no chain. A is issued as
       a single write, and B, checked only against the valid bit, still sees
       H2[40] free a cycle later and overwrites it. A is lost with no
       completion. The same happens while the match engine's unlink write to a
       retired H2[40] waits for its bank.
     - high
     - Every insert, the single write included, checks the match engine's
       locks and the other inserts' locks on its home index before its first
       bank access (*Locks*).
     - ``model/pipeline.m`` (passes). ``chains``: inserts into chains left
       behind, and ``random`` (passes).
   * - S4
     - In ``jtag`` mode the plan bypassed the reset synchronizers, so the
       tester's release of ``rst_n`` at any time reached about 9,000 flops
       directly while ``clk`` ran at 800 MHz, and some left reset a cycle
       before others. An asynchronous assertion in ``func`` does the same on
       entry, and a port can accept a transfer in that cycle.
     - high
     - The core and APB synchronizers sample both assertion and release and
       have no bypass. ``trst_n`` stays asynchronous (*Resets*).
     - ``resets``: each reset alone in mid-traffic, and an access in the first
       cycle after each (passes).
   * - S5
     - The responder presents check C1 and then record R0. The cache's reply
       register holds C1's reply and keeps ``chk_req_ready`` low until it
       leaves, while the responder holds ``chk_rsp_ready`` low until R0 is
       accepted. Neither side moves.
     - high
     - The responder must accept every check reply without waiting for a
       record to be accepted, because checks and records share ``chk_req``
       (*The responder's reply rule*). The rule binds the responder.
     - ``model/messages.m``, no deadlock under the rule (passes). ``dac``:
       ``chk_rsp_ready`` varied independently of record acceptance (passes).
   * - S6
     - The scanner reads A (key K, context C) as due and posts an action. A's
       response retires it, and the requester issues a new operation with K
       and C into the same slot. The action then finds K and C and retries the
       new operation at once, or retires it as timed out when ``MAX_RETRY`` is
       0.
     - medium
     - The match engine also re-checks that the entry is still due, by its
       issue time against ``TIMEOUT``, when it serves a timeout action
       (*Timeouts and retries*).
     - ``model/pipeline.m`` (passes). ``timeouts``: retire an entry, re-issue
       its key and context at once, and check that no early retry follows
       (passes).
   * - C1
     - A busy-home insert writes home's pointer before its overflow slot
       write is repeated, when that write lost its cycle to a hop or was
       refused for an unlink write. A lookup of the home in the cycles
       between would follow the new pointer to a slot not yet written.
     - low
     - None needed: the insert's lock on its home keeps every lookup of that
       home out until both writes are done (*Locks*). The RTL's comment on
       the order was left, since the RTL is frozen.
     - ``hazards``: 105 inserts into a busy home, each accepted in its
       planned cycle inside streams of lookups that hop through the slot's
       overflow bank or unlink there, with a lookup of the same home at
       every offset from -4 to 16 cycles (21 of 21) and the scanner's
       timeout actions on the same chains (passes). Whether a slot write
       lost its cycle is not seen at the ports. A probed copy of the build,
       not kept, counted 80 of the 105 slot writes lost or refused (64 once,
       16 twice) and 27 lookups held by the lock. With the lock dropped once
       home's pointer is written, in a copy of the RTL, the case failed and
       no other run did.
   * - C2
     - A response stream in which every lookup hops keeps an overflow bank
       busy. The pipeline model gave the hop absolute priority, while the RTL
       puts the match engine's own write first and yields one cycle to an
       access that has lost the bank once, so the rule that keeps an insert or
       the scanner from starving was not model-checked.
     - low
     - The pipeline model now follows the RTL's order and the yield, with a
       third size that puts two chains on one overflow bank, and checks that
       an insert in progress never loses three times in a row nor a scanner
       read twice to a hop (*Engines and ownership*, *Verification*). A new
       insert and the scanner's home reads are not protected, which stays a
       known limit.
     - ``model/pipeline.m`` at three sizes (passes), planted faults without
       the home yield and without the hop yield (both caught).
   * - E1
     - Responses stream to H3[40] and request R to H3[40] ages. Response B
       is held at issue by R's hold, but R's lock check still refuses the
       home of the response next in line, which is B's. B waits for R and R
       for B, every response stops, timeout actions with them, and the sweep
       halts. An aged busy-home insert that keeps its hold while the overflow
       table is full holds back the responses that would free a slot.
     - high
     - The aged insert checks only the locks of match operations in flight,
       its registered home index holds back the response and the action in
       line, and an aged busy-home insert with no free slot drops its age and
       hold (*Bounded waits*).
     - ``model/pipeline.m`` with the in-line check modelled, and a planted
       fault in which the aged insert still checks the head in line
       (``fault-aged-checks-line``, caught as no progress), and one in which
       it keeps its hold with the overflow table full
       (``fault-aged-keeps-hold``, caught). ``hazards``: a response stream to one home index with
       an insert to that index, into a free home and behind a resident entry
       (passes, sign-off bench run on commit f3f189e).
   * - E2
     - An aged busy-home insert takes the bank for its home read and its
       pointer write, a free home with a chain behind it also takes two, and
       the scanner one, so a one-bank stream loses three cycles in 18
       (0.83), not two in 16 (0.875). A stream to one home index is
       lock-limited to about one match in four cycles before anything ages.
     - high
     - The figures count each aged access's bank cycles and come from the
       specification's derivation: at most one aged access per
       ``AGE_LIMIT`` + 2 cycles on a bank, so at least 0.889 matches per
       cycle, and the one-index stream is stated as lock-limited (*Bounded
       waits*).
     - ``hazards``: ``stream_match_rate`` asserted against 0.889
       (passes, sign-off bench run on commit f3f189e).
   * - E3
     - Eight requests for the hot bank are accepted back to back. With one
       count per engine restarting at each write, the eighth waits about 150
       cycles against a promised 32. With a count per request, three
       requests age together and take the bank in consecutive cycles, and the
       scanner, served after inserts, misses its bound.
     - high
     - Every request counts, one insert is aged at a time, a count restarts
       when an aged access starts on its bank, and the aged insert and the
       aged scanner take turns. The bounds are stated by queue position
       (*Bounded waits*).
     - ``hazards``: a queue of eight hot-bank requests and three due entries
       in the same bank under a one-bank stream, every position's bound and the
       scanner's bound asserted, also after ``cpl_ready`` was held low
       (passes, sign-off bench run on commit f3f189e).
   * - E4
     - The release bars fail a run on a figure or a configuration that the
       record lacks, as r19 and the 1.0 MBIST variant showed.
     - high
     - A whole run of each configuration with ``--record`` is committed
       before the clean-checkout release run.
     - Covered. The whole runs with ``--record`` of both configurations on
       the ECO layout (r22) ended SIGNOFF PASS, and their figures, the
       bench's three new ones among them, were committed in
       ``runs/signoff.csv``, the MBIST variant's in the release commit
       753b27f itself. On a clean
       checkout of that commit, the main run and the MBIST variant's whole
       run with the release bars then both ended SIGNOFF PASS with the record
       check comparing all 29 figures (r23).
   * - E5
     - An ECO's detailed route on a routed block can stop with a pin-access
       error on untouched nets and finish only once their wires are
       destroyed too, and the new cells join the hot column where only 6 of
       12 M4 tracks are free.
     - medium
     - The ECO script reroutes the nets that the router names and lists them.
       The frozen check keeps cells, places, pins, outline and grid, not
       every untouched wire.
     - ``flow/functional_eco.tcl`` destroys and reroutes the nets that the
       router names and lists them in its report. On the release 1.1 ECO
       (r22, commit 722d6fe) it routed 5,674 touched nets again, the router
       named no untouched net and left no violation, and sign-off's
       ``frozen`` check passed (``--only frozen``). Untouched wires are not
       compared, as the row says.
   * - F1
     - Request A completes with ``retries`` 0, ``cpl_ready`` falls, six
       responses to other operations and then a duplicate of A's response
       are accepted, and request B reuses A's key two cycles later. The
       insert's lock check covers only the response next in line, so B is
       written while the duplicate still waits in the response queue, and
       the duplicate retires B with its own result. The same happens when B
       ages, since the aged insert held back the response in line even when
       that response came first.
     - high
     - Each request counts the responses in the response input when it is
       staged and waits, while that count is not 0, for every queued
       response with its home index. The aged insert waits for those earlier
       responses too, and holds back only later ones (*Locks*, *Bounded
       waits*).
     - ``hazards`` ends with the ordering cases, 54 of them (42 of 54 fail
       on the RTL before the change, all pass after it). ``model/pipeline.m``
       marks whether the response in line came first and checks that no
       request starts on its home index before it issues, with a planted
       fault that restores the old aged rule
       (``fault-aged-passes-earlier``).

