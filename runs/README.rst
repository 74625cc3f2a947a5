Runs
====

Each run below decided something about the flow or the layout, failed ones
included, and has a record of its own in this folder. Trial synthesis and the
choice of ``NUM_BANKS`` are in ``trial_synthesis.rst``. ``signoff.csv`` holds
the main figures of r11, written by the sign-off command's ``--record``, which
later whole runs are held to.

Setup (WNS, TNS) and hold are the worst slack of the functional mode at the
slow and the fast corner, from the sign-off command where the run went that
far and from the flow's own timing otherwise. Figures marked "no wires" come
from a flow timing script that never read its extraction back (see r04), and
are not routed figures. Overflow counts the global router's edges over its
adjusted capacity in its final congestion report, which counts the first
route before repair (r15 found 31 there and 18 after repair for the r12
layout); from r05 on, its log also shows that no edge was short of real
tracks. DRC is the detailed router's last count of
violations, and "deck" where the sign-off DRC deck ran as well. Area is
standard cells and macros, as the flow's design-area report gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Area, um2
   * - r01
     - 2026-12-20 16:42
     - before 5730254
     - placed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 17,754
   * - r02
     - 2026-12-20 16:58
     - before 5730254
     - routed
     - +34 (no wires)
     - 0
     - -172 (no wires)
     - 22
     - 0
     - 17,946
   * - r03
     - 2026-12-20 17:22
     - before 5730254
     - GDS
     - +169 (no wires)
     - 0
     - -16 (no wires)
     - 33
     - 0
     - 17,975
   * - r04
     - 2026-12-20 18:20
     - before 5730254
     - GDS
     - +107 (no wires)
     - 0
     - -12 (no wires)
     - 60
     - 0
     - 18,025
   * - r05
     - 2026-12-20 18:29
     - 105d36c and RTL in progress
     - whole sign-off, FAIL
     - +139
     - 0
     - +16
     - 12
     - 0, deck clean
     - 18,115
   * - r06
     - 2026-12-20 19:04
     - 45ca38f and flow in progress
     - partial sign-off, FAIL
     - +57
     - 0
     - +18
     - 127
     - 0
     - 19,454
   * - r07
     - 2026-12-20 19:16
     - 45ca38f and flow in progress
     - partial sign-off (power, IR), PASS
     - +61 (flow)
     - 0
     - +16 (flow)
     - 159
     - 0
     - 19,518
   * - r08
     - 2026-12-20 19:27
     - 45ca38f and flow in progress
     - whole sign-off stopped; MBIST power and IR
     - +150 (flow)
     - 0
     - +13 (flow)
     - 206
     - 0
     - 19,504
   * - r09
     - 2026-12-20 20:08
     - 45ca38f and flow in progress
     - whole sign-off, stopped; sources changed during it
     - +96 (flow)
     - 0
     - +18 (flow)
     - 187
     - 0
     - 19,458
   * - r10
     - 2026-12-20 20:25
     - 45ca38f and flow in progress
     - global route
     - +56 (flow)
     - 0
     - +20 (flow)
     - 20
     - not routed
     - not measured
   * - r11
     - 2026-12-20 21:32
     - a6b680c and flow in progress
     - whole sign-off, OPEN (mutants)
     - +136
     - 0
     - +17
     - 31
     - 0, deck clean
     - 19,422
   * - r12
     - 2026-12-20 23:53
     - bf2c50a, clean clone
     - ``make signoff`` end to end, OPEN (mutants)
     - +136
     - 0
     - +17
     - 31
     - 0, deck clean
     - 19,422
   * - r13
     - 2026-12-21 02:28
     - abdc18f on the r12 layout
     - whole sign-off, PASS
     - +136
     - 0
     - +17
     - 31
     - 0, deck clean
     - 19,422
   * - r14
     - 2026-12-21 05:30
     - 9469980 and new timing scripts, on the r12 layout
     - timing and clock measures of the final layout
     - +114 (own extraction)
     - 0
     - +17
     - 31
     - not run
     - 19,422
   * - r15
     - 2026-12-21 06:10
     - 9469980 and new congestion scripts, on the r12 layout
     - global-route congestion of the final layout
     - not timed
     - not timed
     - not timed
     - 31 (18 after repair)
     - 0
     - 19,422
   * - r16
     - 2026-12-21 07:20
     - 9469980 with the windowed bench, on the r12 layout
     - power and IR of the flood's steady state and MBIST's March phase, PASS
     - not timed
     - not timed
     - not timed
     - 31
     - not run
     - 19,422
   * - r17
     - 2026-12-21 06:15
     - ef94e66, clean build folder
     - ``make handoff`` with the view checks, PASS; layout equal to r12's
     - not timed
     - not timed
     - not timed
     - 31
     - not run
     - 19,422
   * - r18
     - 2026-12-21 08:20
     - r12 layout
     - DRC with seeds 2 to 9, 228 of 360 windows, PASS
     - not timed
     - not timed
     - not timed
     - 31
     - 0, deck clean
     - 19,422
   * - r19
     - 2026-12-21 09:09
     - 07e5520, clean clone
     - ``make signoff`` with the release bars, FAIL (record)
     - +136
     - 0
     - +17
     - 31
     - 0, deck clean
     - 19,422
   * - r20
     - 2026-12-21 10:30
     - d8e40be, clean clone
     - release 1.0: ``make signoff`` with the release bars, PASS; hand-off;
       MBIST variant whole, FAIL (no record row), then PASS with ``--record``
     - +136
     - 0
     - +17
     - 31
     - 0, deck clean
     - 19,422
   * - r21
     - 2026-12-21 20:30
     - 6dbdb16 to f3f189e
     - release 1.1 by functional ECO, not finished: base rebuilt byte-equal
       to 1.0; cone patch routed but missed setup; rewired patch failed its
       own check; 1.1 as a new layout for scale (``--only slack``)
     - -625 (cone patch, own timing); +95.0 (new layout, sign-off)
     - not summed
     - +11.6 (cone patch); +18.4 (new layout)
     - not read
     - not read
     - not read
   * - r22
     - 2026-12-22 01:14
     - 722d6fe build, bc813b2 frozen table
     - release 1.1 by functional ECO: patch rewired at 31 named nets and
       proved; whole sign-off with ``--record``, PASS (frozen, rtl); own
       checks, hand-off, DRC draws over the ECO's cells; MBIST variant whole
       with ``--record``, PASS
     - +29.4
     - 0
     - +2.4
     - not read (incremental route)
     - 0, deck clean
     - 19,562 (cells 8,902 by sign-off, macros as r20)
   * - r23
     - 2026-12-22 03:39
     - 753b27f, clean clone
     - release 1.1: ``make signoff`` with the release bars, PASS (frozen,
       rtl, record compared); MBIST variant whole with the release bars,
       PASS (record compared); own checks; hand-off and 1.0's pins
     - +29.4
     - 0
     - +2.4
     - not read (incremental route)
     - 0, deck clean
     - 19,562 (as r22)
   * - r24
     - 2026-12-22 14:15
     - 86722aa rebuild (final DEF as r23)
     - DRC draws with seeds 10 to 12, 14 and 17 to 22 on the ECO layout, all
       PASS; with r22's draws, 107 of the 109 windows with the ECO's new
       cells checked
     - not timed
     - not timed
     - not timed
     - not read
     - 0, deck clean
     - as r22
   * - r25
     - 2026-12-23 02:42
     - 339165d to 4e56bf5
     - release 1.1.1 as a new layout with the response-order repair: four
       layouts (port buffer put back and kept, release 1.1's pin plan, pin
       beat left out of the count); whole sign-off with ``--record`` of both
       configurations, PASS; own checks; hand-off (view timing misses)
     - +93.5
     - 0
     - +11.3
     - 41
     - 0, deck clean
     - 19,378 (cells 8,844 by sign-off, macros 10,534)
   * - r26
     - 2026-12-23 03:57
     - f055626, clean clone
     - release 1.1.1: ``make signoff`` with the release bars, PASS (record
       compared); own checks; MBIST variant whole with the release bars,
       PASS (record compared)
     - +93.5
     - 0
     - +11.3
     - 41 (as r25)
     - 0, deck clean
     - 19,378 (as r25)
   * - r27
     - 2026-12-23 06:50
     - 7493106
     - release 1.1.2: input buffers moved to their pins and kept there; hand-off
       passes all five checks (views within 2.0 ps); whole sign-off with
       ``--record`` of both configurations, PASS; own checks
     - +112.4
     - 0
     - +17.9
     - 63
     - 0, deck clean
     - 19,395 (cells 8,861 by sign-off, macros 10,534)
   * - r28
     - 2026-12-23 07:57
     - 2194e09, clean clone
     - release 1.1.2: ``make signoff`` with the release bars, PASS (lock and
       record compared); own checks; MBIST variant whole with the release
       bars, PASS (record compared); hand-off, all five checks pass; CI
       beside it, 5 of 5
     - +112.4
     - 0
     - +17.9
     - 63 (as r27)
     - 0, deck clean
     - 19,395 (as r27)
