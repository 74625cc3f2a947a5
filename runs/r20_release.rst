r20: release 1.0, SIGNOFF PASS with the release bars
====================================================

Release 1.0 is commit d8e40be. The run took a clean clone of it, with an
empty HOME and empty build folders, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=4
   make handoff-check-fault THREADS=4

``make signoff`` removes the build folder, rebuilds the layout from the RTL,
runs the sign-off command on it, then the MBIST variant, then the project's
own checks of the final netlist. ``SIGNOFF_ARGS=--release`` puts the release
bars on the main sign-off run, so that run is the ``signoff run
signoff/ort.toml --release`` of the release, on the layout that the same
command built; no second main run was made. The hand-off ran beside the
main run, once the final layout was written.

It started at 2026-12-21 10:30 and took 78 min 54 s: the flow from the RTL to the
final GDS in 6 min 16 s, the main run 59 min 8 s, the MBIST variant's power and
IR 13 min 6 s, and the project's own checks after them. ``make handoff`` took
110 s and ``make handoff-check-fault`` 26 s.

Main run, with the release bars (an excerpt; the other checks passed too)::

   PASS  slack        84 of 84 items passed, 1449 s
   PASS  power        5 of 5 items passed, 1630 s
   PASS  routing      6 of 6 items passed, 1978 s
   PASS  ir           2 of 2 items passed, 2117 s
         drop/VDD 0.81457 % (at most 2.4), 5.7 mV at u_home_bank[5].u_sram.u_macro
         drop/VSS 0.878 % (at most 2.4), 6.15 mV at u_home_bank[7].u_sram.u_macro
   PASS  drc          3 of 3 items passed, 2217 s
   PASS  mutants      2 of 2 items passed, 2578 s
   PASS  sdc          40 of 40 items passed, 3548 s
   PASS  goals        4 of 4 items passed, 0 s
         die_area_um2 : 34637 (at most 34640)
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS ort-workload: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

MBIST variant in ``make signoff`` (``-D workload=mbist -D
window=mbist_march``, power and IR alone, so the command calls it partial)::

   PASS  power        5 of 5 items passed, 577 s
         total : 83.34 mW on the run test=mbist, mode func, corner TT
   PASS  ir           2 of 2 items passed, 786 s
         drop/VDD : 1.1626 % (at most 2.4), 8.14 mV at u_home_bank[5].u_sram.u_macro
         drop/VSS : 1.3096 % (at most 2.4), 9.17 mV at u_home_bank[7].u_sram.u_macro
   SIGNOFF PARTIAL ort-mbist (not signed off): 2 passed; not run: ...

A partial run is no sign-off, so the variant was then run whole on the same
build folder, without ``--only`` and without the release bars, in 52 min
56 s. Every check passed but the record, which had nothing to compare with::

   PASS  power        5 of 5 items passed, 1954 s
         total : 83.34 mW on the run test=mbist, mode func, corner TT
   PASS  ir           2 of 2 items passed, 2139 s
         drop/VDD : 1.1626 % (at most 2.4), 8.14 mV at u_home_bank[5].u_sram.u_macro
         drop/VSS : 1.3096 % (at most 2.4), 9.17 mV at u_home_bank[7].u_sram.u_macro
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ort-mbist: run once with --record, and commit it
   SIGNOFF FAIL ort-mbist (not signed off): 28 passed; failed: record; not
         applicable: frozen, antenna, rebuilt, levels, faults

The sign-off record had only ever held the main run's figures
(``ort-workload``), so on the released commit the MBIST variant cannot pass
whole. Every other check but power and IR reported the main run's items
word for word, apart from its folder names, since only the workload and the
window differ.

The variant was then run whole once more on the same build folder with
``--record``, as the command asks, in 63 min 48 s. That run writes the
variant's 24 figures to the sign-off record instead of comparing them, and
every other check passed::

   PASS  sdc          40 of 40 items passed, 3818 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ort-mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Those rows were committed after the release (commit following 3780412), so
the released commit itself still lacks them, and a whole run of the variant
on it fails on the record as above. A later release carries them, and its
variant run is then judged against them.

The project's own checks of the final netlist (``check-own``)::

   vt_mix: pass, SLVT is 2.8% of 58683 cells, limit 25.0%
   hold_buffers: pass, hold buffers are 1.41% of the cell area, limit 8%
   chain_lengths: pass, lengths 621 to 622 differ by 0.16%, limit 1%
   SCAN SHIFT PASS: 16 chains, 822 cycles
   MBIST NETLIST PASS: 13 macros
   RESET X PASS: 9 control outputs known from 100 ns, resets released at 200 ns, run to 3200 ns
   check-own: all passed on build/ort/final/ort.v

Hand-off (``make handoff``)::

   2444 port slacks compared, largest error -4.1 ps (req_data[4], setup at slow)
   VIEW TIMING PASS: every port within 5 ps of the block without its reconvergence credit
   PIN CHECK PASS: LEF, DEF and GDS agree on every pin
   TAP LIST PASS: 3 instruction codes and BYPASS as in the RTL
   SCAN SHIFT PASS: 16 chains, 822 cycles
   MBIST NETLIST PASS: 13 macros
   handoff-check: all passed on build/ort/handoff

``make handoff-check-fault`` ended with "handoff-check-fault: every check
failed on its bad input".

The final DEF, the final netlist and the scan chains are byte for byte equal
to those of r19, built from 07e5520 on the same machine, and the GDS is equal
to r19's record by record apart from the dates in its library and cell
headers. Every file of the hand-off but the GDS is byte for byte equal to
r19's too. The layout was not compared with r12's files, which lay on a
machine that was replaced; its figures below are equal to r13's.

Against r13
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r20
   * - Verdict
     - SIGNOFF PASS, 29 checks, no release bars
     - SIGNOFF PASS, 29 checks, release bars
   * - Setup slack, slow corner (func, mbist, shift)
     - +135.5, +137.9, +343.5 ps
     - +135.5, +137.9, +343.5 ps
   * - Hold slack, fast corner, every mode
     - +17.3 ps
     - +17.3 ps
   * - Cells synthesized, placed
     - 50,776, 58,683
     - 50,776, 58,683
   * - Die, utilization
     - 34,637 um2, 58.8%
     - 34,637 um2, 58.8%
   * - Wire length
     - 606,196 um
     - 606,196 um
   * - Timed endpoints, exceptions, excepted endpoints
     - 79,843, 22, 4,172
     - 79,843, 22, 4,172
   * - Insert and match rate, flood
     - 0.9979
     - 0.9979
   * - Response to completion
     - 6 cycles
     - 6 cycles
   * - Coverage, lines / branches
     - 98.8% / 96.8%
     - 98.8% / 96.8%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Power, flood
     - 60.6 mW over the whole run
     - 63.1 mW over the flood's steady state (r16's window)
   * - IR drop, flood (VDD, VSS)
     - 0.78%, 0.85%
     - 0.81%, 0.88%
   * - Power and IR drop, MBIST
     - 60.2 mW over the whole run; 0.81%, 0.89%
     - 83.3 mW over the March phase (r16's window); 1.16%, 1.31%
   * - DRC deck
     - 0 violations in 72 windows
     - 0 violations in 72 windows

The power and drop differ from r13's only by the windows that r16 brought in;
they equal r16's. Every other figure is r13's.
