r23: release 1.1, SIGNOFF PASS with the release bars
====================================================

Release 1.1 is commit 753b27f. Its layout is release 1.0's routed layout
with the functional ECO of r22 applied. The run took a clean clone of that
commit into a new folder, with an empty HOME and no build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make signoff-mbist THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=4
   make handoff-check-fault THREADS=4
   make handoff BUILD=build/ort/base THREADS=4     # the wrong command, see Hand-off
   rm -rf build/ort/base build/ort/rtl_1_0
   make base THREADS=8
   make handoff BUILD=build/ort/base RTL_DIR=build/ort/rtl_1_0 FINAL_INPUT=eco THREADS=8
   make handoff-pins
   make handoff-pins-fault

``make signoff`` removes the build folder, builds release 1.0's layout from
``rtl/`` and ``eco/rtl_1_0.patch`` (``make base``), synthesizes both RTLs
with the ECO's nets kept, finds and proves the patch, runs the layout ECO on
the base's routed database, writes the GDS, and then runs the sign-off
command with the release bars on that layout (``signoff run signoff/ort.toml
-D build=build/ort -j 8 --release``), the MBIST variant's power and IR, and
the project's own checks of the final netlist. ``make signoff-mbist`` then
ran the MBIST variant whole on the same build (``signoff run
signoff/ort.toml -D build=build/ort -D workload=mbist -D window=mbist_march
-j 8 --release``). The hand-off ran beside the MBIST variant, on 4 threads.

The commits after 753b27f, up to the one that records this run, change
documentation and records only (``README.rst``, ``doc/``, ``runs/``).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - ``make signoff`` (flow, main run, MBIST power and IR, own checks)
     - 2026-12-22 03:39
     - 100 min 55 s
   * - of it: the flow from the RTL to the final GDS
     -
     - 22 min 30 s
   * - of it: the main sign-off run
     - 04:01
     - 63 min (its last check ended at 3,788 s)
   * - ``make signoff-mbist``
     - 05:43
     - 55 min 7 s
   * - ``make handoff`` and its fault runs, 1.0's hand-off, the pin
       comparison
     - 05:43
     - 2 min 5 s (hand-off), 48 s (fault runs); 1.0's after the
       restore below

The flow's final DEF, netlist and scan chains are byte for byte those of
the build that r22's whole runs judged (DEF sha256 a336cfabacda9f49...).

Main run, with the release bars
-------------------------------

Excerpt of the log (every other check passed too)::

   signoff 1.6d: ort-workload (block, asap7); logs in build/ort/signoff/main
   PASS  frozen       6 of 6 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 1098 s
   PASS  rtl          6 of 6 items passed, 1144 s
   PASS  routing      6 of 6 items passed, 1174 s
   PASS  power        5 of 5 items passed, 1372 s
   PASS  slack        84 of 84 items passed, 1489 s
   PASS  gatesim      24 of 24 items passed, 1781 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  drc          3 of 3 items passed, 2012 s
   PASS  mutants      2 of 2 items passed, 2392 s
   PASS  sdc          40 of 40 items passed, 3788 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ort-workload: 30 passed; not applicable: antenna, rebuilt, levels, faults

From its report (``build/ort/signoff/main/report.json``)::

   frozen  ports 0 changes, pins 0 changes, pin_order 0 changes,
           outline 0 changes, placement 0 changes,
           0 frozen.except names that match no change
   ir      drop/VDD 0.81757 % (at most 2.4), 5.72 mV at u_home_bank[5].u_sram.u_macro
           drop/VSS 0.88329 % (at most 2.4), 6.18 mV at u_home_bank[7].u_sram.u_macro
   power   total 63.57 mW on the run test=workload, mode func, corner TT
   goals   bench_insert_rate 0.9979 (at least 0.99), bench_match_rate 0.9979
           (at least 0.99), bench_cpl_latency 6 (at most 7),
           die_area_um2 34637 (at most 34640)

Its ``frozen`` figures:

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

The MBIST variant, whole, with the release bars
-----------------------------------------------

``make signoff-mbist THREADS=8 SIGNOFF_ARGS=--release`` on the same build,
started at 05:43 and ended at 06:38 (55 min 7 s), with the hand-off and one
DRC draw (below) beside it. Excerpt of the log (every other check passed
too)::

   signoff 1.6d: ort-mbist (block, asap7); logs in build/ort/signoff/mbist-whole
   PASS  frozen       6 of 6 items passed, 326 s
   PASS  slack        84 of 84 items passed, 814 s
   PASS  equiv        6 of 6 items passed, 1141 s
   PASS  rtl          6 of 6 items passed, 1278 s
   PASS  power        5 of 5 items passed, 1798 s
   PASS  gatesim      24 of 24 items passed, 2038 s
   PASS  ir           2 of 2 items passed, 2048 s
   PASS  drc          3 of 3 items passed, 2269 s
   PASS  mutants      2 of 2 items passed, 2586 s
   PASS  sdc          40 of 40 items passed, 3289 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ort-mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults

From its report (``build/ort/signoff/mbist-whole/report.json``)::

   power   total 83.45 mW on the run test=mbist, mode func, corner TT
   ir      drop/VDD 1.164 % (at most 2.4), 8.15 mV at u_home_bank[5].u_sram.u_macro
           drop/VSS 1.3111 % (at most 2.4), 9.18 mV at u_home_bank[7].u_sram.u_macro
   record  0 figures are not in runs/signoff.csv, 0 recorded figures were
           not measured; every figure within its tolerance of the
           ort-mbist rows that r22 wrote

This is the first whole run of the MBIST variant that compared its figures
with the sign-off record and passed: release 1.0's variant had no record to
compare with (r20). Its ``frozen`` figures equal the main run's. Every check
but power and IR reported the main run's items, since only the workload and
the window differ.

The ``frozen`` check's start is release 1.0's final DEF in the build's
``base`` folder. The run copied it at 05:43 (its ``frozen/start.def`` has
sha256 a633939bf45ae843..., release 1.0's DEF), so the mistake described
under *Hand-off* below, which overwrote that folder at 06:11, came after it.

The project's own checks
------------------------

``make signoff`` ran them on the final netlist after the sign-off runs::

   vt_mix: pass, SLVT is 4.4% of 60212 cells, limit 25.0%
   hold_buffers: pass, hold buffers are 1.40% of the cell area, limit 8%
   chain_lengths: pass, lengths 621 to 627 differ by 0.97%, limit 1%
   SCAN SHIFT PASS: 16 chains, 827 cycles
   MBIST NETLIST PASS: 13 macros
   RESET X PASS: 9 control outputs known from 100 ns, resets released at 200 ns, run to 3200 ns
   check-own: all passed on build/ort/final/ort.v

Hand-off
--------

``make handoff`` on the release build, beside the MBIST variant::

   2444 port slacks compared, largest error -4.1 ps (req_data[4], setup at slow)
   VIEW TIMING PASS: every port within 5 ps of the block without its reconvergence credit
   PIN CHECK PASS: LEF, DEF and GDS agree on every pin
   TAP LIST PASS: 3 instruction codes and BYPASS as in the RTL
   SCAN SHIFT PASS: 16 chains, 827 cycles
   MBIST NETLIST PASS: 13 macros

``make handoff-check-fault`` ended with "handoff-check-fault: every check
failed on its bad input". The views' comparison with the block, group by
group, is in *Integration notes* (section *Checks of the hand-off*).

Release 1.0's hand-off, for the pin comparison, was first built with the
wrong command: ``make handoff BUILD=build/ort/base`` without
``RTL_DIR=build/ort/rtl_1_0 FINAL_INPUT=eco``. That ran a second ECO inside
the base folder (27 min 23 s) and at 06:11 overwrote the base's final DEF
with a 1.1 layout (sha256 a336cfab..., 827-cycle chains), so its pin
comparison compared 1.1 with itself and is not counted. ``make base`` alone
did not undo it (the final stage reads the folder's routed database, which
the second ECO had replaced). The base folder was then removed and rebuilt
by ``make base THREADS=8`` (4 min 20 s), byte for byte release 1.0's final
DEF again (sha256 a633939bf45ae843...), and the right command built 1.0's
hand-off (1 min 20 s, all five checks passed, its scan shift 822 cycles).
Then::

   $ make handoff-pins
   lef_pins: pass, 810 pins equal in name, order and shapes
   $ make handoff-pins-fault
   lef_pins: FAIL, 1 pins differ, such as PIN apb_paddr[0]
   handoff-pins-fault: the comparison failed on a changed pin shape

Both sign-off runs had copied the base's DEF for their ``frozen`` check
before the overwrite (main run at 04:01, MBIST variant at 05:43), and no
other check reads the base folder, so neither verdict rests on the 1.1
layout in it.

Measured again on release 1.1
-----------------------------

``make clock-report`` on a build byte-equal to this one (the working build
of r22, the same final DEF) gives the clock arrivals that *Integration
notes* now lists: ``clk`` at the slow corner 265.8 to 314.4 ps over 9,921
registers, mean 279.2 ps, skew 48.6 ps (release 1.0: 265.0 to 298.5 ps,
33.5 ps); at the fast corner 142.3 to 165.3 ps, skew 23.0 ps (14.7 ps). The
latest registers are ones that the ECO's repair resized and moved without a
new clock tree: ``u_match.i_index[1]`` (SDFHx1 to SDFHx2, moved about 78
um) at 314.4 ps and ``u_req_in.main_data[39]`` (SDFHx1 to SDFHx2, moved
about 121 um) at 310.5 ps, then bank-state flops beside moved ones. The
port budgets' reference registers and their arrivals come from the view
check above (``clk``: ``u_dac.queue_data0[23]``, 258.2 to 303.3 ps at the
slow corner).

Every target against release 1.0 (r20)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - r20 (release 1.0)
     - r23 (release 1.1)
   * - Verdict, main run with the release bars
     - SIGNOFF PASS
     - PASS, 29 checks (``frozen`` not applicable)
     - PASS, 30 checks (``frozen`` passed)
   * - Verdict, MBIST variant whole with the release bars
     - SIGNOFF PASS
     - not run so (whole without bars: FAIL on the record; with
       ``--record``: PASS)
     - PASS, 30 checks (record compared)
   * - Setup at SS, every mode
     - slack >= 0
     - +135.5 ps (func), +137.9 ps (mbist), +343.5 ps (shift)
     - +29.4 ps (func, mbist, jtag), +327.6 ps (shift)
   * - Hold at SS and FF, every mode
     - slack >= 0
     - +17.3 ps
     - +2.4 ps (FF), +11.7 ps (SS)
   * - Sustained inserts and matches at chain depth one
     - >= 0.99 a cycle
     - 0.9979, 0.9979
     - 0.9979, 0.9979
   * - Response to completion at depth one
     - <= 7 cycles
     - 6
     - 6
   * - Write of the request at position k of a one-bank stream's queue
     - <= 40k + 8 cycles (328 at k = 8)
     - not in 1.0 (no bound)
     - 167 at most over the eight
   * - Scanner's wait at one entry under a one-bank stream
     - <= 44 cycles
     - not in 1.0 (no bound)
     - 34
   * - Matches of a one-bank stream with aged accesses
     - >= 0.889 a cycle
     - not in 1.0
     - 0.9286
   * - Static IR drop, flood, steady state
     - 2.4%
     - VDD 0.81%, VSS 0.88% at 63.1 mW
     - VDD 0.82%, VSS 0.88% at 63.6 mW
   * - Static IR drop at 1.25 times the flood's power (scaled)
     - 3%
     - VSS 1.10%
     - VSS 1.10%
   * - Static IR drop, MBIST March phase
     - 2.4%
     - VDD 1.16%, VSS 1.31% at 83.3 mW
     - VDD 1.16%, VSS 1.31% at 83.4 mW
   * - Static IR drop at 1.25 times MBIST's power (scaled)
     - 3%
     - VSS 1.64%
     - VSS 1.64%
   * - SLVT cells
     - <= 25%
     - 2.8%
     - 4.4%
   * - Hold buffers
     - < 8% of cell area
     - 1.41%
     - 1.40%
   * - Scan chain lengths
     - within 1%
     - 0.16% (621 to 622)
     - 0.97% (621 to 627)
   * - Scan shift, MBIST and reset simulations of the final netlist
     - every chain, every macro, no control output unknown
     - 16 of 16, 13 of 13, 0 unknown
     - 16 of 16, 13 of 13, 0 unknown
   * - Outline
     - fixed at the RTL freeze; die goal 34,640 um2
     - 235.386 x 147.150 um, 34,637 um2
     - unchanged (``frozen``: outline, pins, pin order, placement)
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7 (no wire on M1, M8, M9)
   * - DRC, the default 72 windows
     - no error class beyond a stock block's
     - 0 violations
     - 0 violations (66,850 stock markers in 13 rules, not judged)
   * - LVS
     - clean
     - clean
     - clean
   * - Cells synthesized (sign-off ``size``)
     - about 50,000
     - 50,776
     - 51,651
   * - Cells placed, cell area, utilization
     - (reported)
     - 58,683, 8,762 um2, 58.8%
     - 60,212, 8,902 um2, 59.3%
   * - Wire length
     - (reported)
     - 606,196 um
     - 638,638 um
   * - Timed endpoints, exceptions, excepted endpoints
     - (reported)
     - 79,843, 22, 4,172
     - 80,151, 22, 4,172
   * - Mutants caught, all / control
     - 85% of 30, 70% of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 90% each
     - 98.8% / 96.8%
     - 98.8% / 96.9%
   * - Hand-off checks; LEF pins against 1.0's
     - all pass; equal
     - 5 of 5
     - 5 of 5; 810 pins equal to 1.0's

The r20 column is r20's record; the r23 column is this run's main report,
its MBIST variant, its own checks and its hand-off. The 1.25-times drops are
the measured drops scaled, since static drop is linear in power.
