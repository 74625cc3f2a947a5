r22: release 1.1 as a functional ECO on the routed 1.0 layout
=============================================================

These runs built release 1.1 as a functional ECO on the release 1.0 routed
database (``make base``, byte-equal to release 1.0, r21) and judged it with
sign-off. The RTL is that of 6dbdb16 (unchanged since); the ECO scripts are
those of the commits named below.

The patch
---------

r21 failed to find a small patch because synthesis had spread the three
changed control signals (the insert grant, the match engine's take of the
response in line, the insert choice) over thousands of endpoints, and
matching nets by random patterns reused wrong nets. The patch is now found
in two steps (``scripts/eco_patch.py``, commit b206ee0):

1. ``eco/rectify_nets.txt`` names 31 nets of the RTL at which the 1.1 change
   enters: the insert's per-bank request (``u_xbar.insert_wants[b]``, which
   becomes ``insert_goes[b]``), the two grants, the insert engine's choice
   and the signals made from its grant, and the match engine's issue and
   takes. Synthesis of the 1.0 RTL and of the 1.1 RTL, each with those nets
   kept (``scripts/keep_nets.py``, ``make fneco-synth``), gives each a name.
   The patch finds the layout nets that carry each old net's function, or
   its complement, by their values on random patterns, proves each equal by
   SAT with the registers cut (yosys-abc ``&sat``), and moves their loads to
   the new net's logic. 69 of the 70 candidates were proved; 30 of the 31
   nets were rewired (``u_insert.read_back`` is almost constant on the
   patterns and was left to the next step).
2. Endpoints still wrong get the cone of their new function (500 endpoints,
   mostly the match engine's lookup records, which take the changed takes).
   Every layout net that the patch reuses for a net of the 1.1 netlist, and
   every endpoint, is proved equal by SAT; a refuted net (and every net that
   the patterns cannot tell from it) is not reused again, and an endpoint
   left unproved is built again from its cone. A layout net more than two
   levels deeper than the net it stands for is not reused (commit 82c4258),
   so that slow 1.0 logic does not lengthen the new paths.

The whole patch is then proved equal to the 1.1 netlist (registers cut, by
name) with yosys-abc's ``cec``, in the make stage.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added
     - Cells removed
     - Proof
   * - r21, cones of every changed endpoint
     - 11,147 and 42 flops
     - 10,901
     - failed, one bank-state bit a round
   * - r22, rewired at named nets (b206ee0)
     - 1,907 and 42 flops
     - 1,058
     - ``cec``: equivalent, 368 s, first round
   * - r22, no reuse of deeper nets (82c4258)
     - 1,661 and 42 flops
     - 803
     - ``cec``: equivalent, 252 s, first round

The 1.1 RTL synthesized on its own has 860 cells and 42 registers more than
1.0 (r21); the patch's net gain is 858 cells and 42 flops.

The layout stage
----------------

``flow/functional_eco.tcl`` reads the base's routed database, applies the
patch, places each new cell at the middle of the cells it connects to and
legalizes it into the nearest free stretch of a row over fill (1.0 cells
stay locked), stitches the new flops into the shortest scan chains, routes
the touched nets, repairs timing on extracted wires and routes again. Its
report (``build/ort/fneco/functional_eco.rpt``) for the ECO of commit 722d6fe,
as built by ``make final THREADS=8`` (20 min 8 s for the patch, its proof,
the layout stage and the final stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (patch logic, flops, repair)
     - 2,332 (1,661, 42, 629)
   * - 1.0 cells removed by the patch
     - 803
   * - 1.0 cells resized by the repair
     - 1,178 (mostly to another Vt or drive of the same function)
   * - 1.0 cells moved (all of them resized ones that no longer fitted)
     - 950, by 2.5 um on average and 127 um at most
   * - Fill cells removed for room
     - 1,737
   * - Nets routed again
     - 5,674
   * - Untouched nets that the router named (E5)
     - none
   * - Detailed route violations left
     - 0
   * - Scan chains, before and after
     - 621 to 622 flops; 621 to 627 (0.97%)
   * - Own timing (all-mode flow SDC), base / patch routed / after repair
     - setup +51.1 / -409.6 / -3.7 ps; hold +15.5 / +16.5 / +3.0 ps

The first routed patch missed setup by 410 ps on 5,756 endpoints: the new
paths from the scanner's request into the insert grant run through 1.0 logic
that 1.0 never needed to be fast (an AO32x1 driving 13 loads with a 204 ps
slew, say), and then through the 1.0 set decoders of the bank state. With
every cell locked, the repair had changed nothing (commit b206ee0's stage);
allowed to size any cell, it sized 1,178 cells of 1.0 and added 623 buffers,
and the paths closed. ``doc/eco_cells.svg`` (``make eco-picture``) shows
where the new, resized and moved cells stand: most of the patch sits in the
middle of the die with the insert and match engines, and a ring of it beside
the north-east overflow bank, where the legalizer found free rows.

A first build (commit 82c4258) legalized 463 resized cells with the row's
orientation where they had stood mirrored in x, which sign-off's ``frozen``
check counts as a placement change; commit 722d6fe keeps their orientation.
That changed the routes a little: the own timing went from +2.1 ps to -3.7 ps
setup (sign-off ``--only slack`` had read +28.3 ps setup and +2.5 ps hold on
the first build).

Paths on the ECO's layout
-------------------------

``make paths`` on the final layout of 722d6fe (the project's own extraction
and timer, which read setup up to 33 ps below sign-off's, r14). Five worst
setup paths a mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Start and end of the worst
   * - func
     - -3.7, +5.7, +7.2, +12.9, +17.3
     - ``u_timeout.pointer_index[0]`` to ``u_timeout.pace_count[3]``; the
       next two end at ``u_insert.e_age[2][4]`` and ``u_req_in.main_data[39]``
       from ``u_match.w_timeout``
   * - mbist
     - -14.5, -2.3, -2.0, +3.0, +5.0
     - ``u_timeout.pointer_index[0]`` to ``u_timeout.request_index[7]``

Every mode's worst hold path at the fast corner is the scan path from
``u_insert.cmd_valid_q`` to ``u_insert.cmd_addr_q[6]/SI`` at +3.0 ps; the
next four are scan paths between bank-state bits at +17.8 to +18.7 ps, as in
1.0. The ECO's hold repair resized two cells and added six buffers but did
not move that path.

The paths through the new logic (risk paths, func, slow corner):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cells
     - What limits it
   * - Aged home to the match engine's issue stage
       (``u_insert.aged_bank[2]`` to ``u_match.i_index[0]``)
     - +197.1
     - 16
     - logic (833 ps of cells, 22 ps of wire)
   * - Aged scanner to a home bank's address
       (``u_timeout.read_aged_q`` to bank 0 ``addr_in[7]``)
     - +283.6
     - 18
     - logic (678 ps of cells, 47 ps of wire)
   * - Aged scanner to a home bank's enable
       (``u_timeout.read_aged_q`` to bank 1 ``ce_in``)
     - +333.6
     - 17
     - logic (643 ps of cells, 32 ps of wire)

The critical paths of the ECO layout are therefore not the new compare and
select themselves but the 1.0 paths that the new grant and age logic join:
the scanner's pointer into its own request and pace registers, and the match
engine's write-back into the insert engine's window.

The whole sign-off run with ``--record``
----------------------------------------

On the build of commit 722d6fe (``make final THREADS=8``, then the frozen
table of commit bc813b2)::

   signoff run signoff/ort.toml -D build=build/ort -j 8 --record --out build/ort/signoff/main-record

It started at 2026-12-22 01:14 and took 68 min 41 s beside two DRC draws
(below). Verdict SIGNOFF PASS: 29 checks passed; antenna, rebuilt, levels and
faults had nothing to judge, and the record was written, not compared (27
figures of ``ort-workload`` in ``runs/signoff.csv``). Sign-off's ``rtl``
check proved the ECO's netlist against the 1.1 RTL (6 of 6 items, 1,295 s),
and ``equiv`` proved it against the synthesis of ``rtl/``.

``frozen`` passed all six items: ports, pins, pin order, outline and
placement unchanged against release 1.0's final layout, with the 1,753 cells
of the except list (803 removed, 950 moved) and none listed in vain. Its
figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 2,332
     - 803
     - 1,178
     - 950
     - 8,367

Sign-off counts 8,367 nets with other wires than in 1.0, where the script
routed 5,674 again: the detailed router also changed wires of neighbouring
nets in the windows it reopened.

Every target against release 1.0's release run r20:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (1.0)
     - r22 (1.1 ECO)
   * - Setup slack, worst mode and corner
     - +135.5 ps
     - +29.4 ps (func, mbist and jtag at SS; shift +327.6 ps)
   * - Hold slack, worst
     - +17.3 ps
     - +2.4 ps (FF, the scan path into ``u_insert.cmd_addr_q[6]/SI``)
   * - Static IR drop, flood
     - VDD 0.81%, VSS 0.88%
     - VDD 0.82%, VSS 0.88% (6.18 mV)
   * - Power, flood window
     - 63.07 mW
     - 63.57 mW
   * - Cells synthesized (sign-off ``size``)
     - 50,776
     - 51,651 (51,550 logic, 10,060 registers)
   * - Cell area
     - 8,762 um2
     - 8,902 um2
   * - Wire length
     - 606,196 um
     - 638,638 um, no wire on M1, M8 or M9
   * - DRC, 72 windows of the default draw
     - 0 violations
     - 0 violations (66,850 stock markers in 13 rules, not judged)
   * - LVS, gate-level simulation, crossings, electrical, clocks
     - pass
     - pass (24 of 24 gatesim items)
   * - Mutants, all and control
     - 90%, 90%
     - 90% (27 of 30), 90% (18 of 20)
   * - Coverage, lines and branches
     - 98.8%, 96.8%
     - 98.8%, 96.9%
   * - Bench figures: insert and match rate, completion latency
     - 0.9979, 0.9979, 6
     - 0.9979, 0.9979, 6
   * - Bench figures of 1.1: insert_wait_max, scan_wait_max, stream_match_rate
     - (not in 1.0)
     - 167, 34, 0.9286
   * - Clock latency and skew, clk at SS
     - not in r20's record
     - 278.5 ps, 45.2 ps

The project's own checks on the final netlist (``make check-own
CHECK_STAGE=final``) passed: SLVT 4.4% of 60,212 cells, hold buffers 1.40%
of the cell area, chains 621 to 627 (0.97%), scan shift 16 of 16 chains in
827 cycles, MBIST 13 of 13 macros, no control output unknown after reset.
``make handoff`` passed its five checks, and ``make handoff-pins`` found the
LEF's 810 pins equal to release 1.0's.

The MBIST variant, whole with ``--record``
------------------------------------------

On the same build, right after the main run::

   signoff run signoff/ort.toml -D build=build/ort -D workload=mbist -D window=mbist_march -j 8 --record --out build/ort/signoff/mbist-record

It started at 02:26 and took 66 min 32 s. SIGNOFF PASS, 29 checks passed,
the record written and not compared (``ort-mbist`` rows). Static IR drop in
the March phase, every macro clocked: VDD 1.16% (8.15 mV) and VSS 1.31%
(9.18 mV) at 83.4 mW, against 1.16% and 1.31% at 83.3 mW in r20; 1.64% at
1.25 times the power, scaled.

DRC draws over the ECO's cells
------------------------------

The DRC deck runs on 72 of the die's 360 windows, drawn by a seed, and r18
drew seeds 2 to 9 on release 1.0. The windows that the ECO's new cells fall
in can only be known once a draw is made, so every seed of r18 was run again
on the ECO layout (722d6fe), each with its own output folder and 3 threads,
beside the whole runs::

   signoff run signoff/ort.toml -D build=build/ort --only drc --seed N -j 3 --out FOLDER

``scripts/drc_windows.py`` places each drawn window in the 24 x 15 grid by
the extent of its clipped layers (each window's GDS in the run's ``drc``
folder) and counts the new cells (the final DEF's cells that the base lacks,
fill and taps aside) by their origin. The 2,332 new cells fall in 109
windows. Every run below passed with no violation.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows holding new cells
     - New cells in them
     - Minutes
   * - default (the whole run)
     - 29
     - 823
     - in the whole run
   * - seed 2
     - 37
     - 1,097
     - 37
   * - seed 3
     - 39
     - 1,088
     - 35
   * - seed 4
     - 42
     - 1,144
     - 39
   * - seed 6
     - 40
     - 1,339
     - 38
   * - seed 7
     - 39
     - 1,457
     - 37
   * - seed 5
     - 34
     - 460
     - 28
   * - seed 8
     - 31
     - 1,288
     - 35
   * - seed 9
     - 37
     - 1,041
     - 27

Together these draws checked 100 of the 109 windows with new cells, holding
2,167 of the 2,332 new cells; seed 9 added no window to them. No draw checked these 9 windows (column, row from the south-west,
with their new cells): 4,1 (23), 7,2 (18), 7,3 (1), 12,4 (3), 17,2 (2),
20,4 (1), 20,5 (65), 22,4 (34), 23,9 (18): 165 new cells that the deck has
not checked. The
router reported no violation there.

Not done in this round
----------------------

- No clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of release 1.1,
  and no MBIST variant with the release bars: release 1.1 is not released.
- The hold margin of the ECO layout is +2.4 ps (one scan path into
  ``u_insert.cmd_addr_q[6]/SI``), against +17.3 ps for 1.0; a scripted hold
  ECO on that net was not tried.
- The integration notes' clock, port-budget, view and supply tables were not
  measured again on 1.1.

Rebuilt from a clean checkout
-----------------------------

A clean clone of commit 753b27f ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from 03:39. Its flow (the base, both keep
syntheses, the patch and its proof, the layout stage and the final stage)
took 22.5 minutes and gave a final DEF, netlist and scan chains byte for
byte those of the build that the runs above judged (DEF sha256
a336cfabacda9f49...). Its whole sign-off run with the release bars
(``signoff run signoff/ort.toml -D build=build/ort -j 8 --release``, from
the ``signoff`` target) then ended SIGNOFF PASS at 05:04, 30 checks passed:
the record check compared all 29 figures with ``runs/signoff.csv`` and
passed, setup +29.4 ps and hold +2.4 ps as above, ``frozen`` and ``rtl``
passed. The rest of the target then passed too: the MBIST variant's
``power`` and ``ir`` (``--only``), and the project's own checks of the final
netlist. The whole target exited 0 after 100 min 55 s. The MBIST variant has
not been run whole with the release bars on that build (about 66 minutes,
which the session had no longer), so release 1.1's release is not complete.

That clean-checkout build became release 1.1's release run: its MBIST
variant was run whole with the release bars on it later and passed, and the
whole release is recorded in r23.
