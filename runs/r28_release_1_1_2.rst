r28: release 1.1.2, SIGNOFF PASS with the release bars
======================================================

Release 1.1.2 is commit 2194e09: release 1.1.1's RTL, laid out again with
every input's first cell at its pin (r27). The run took a clean clone of
that commit into a folder beside the project's own, so that the ``lock``
check could compare the locked limits, with an empty HOME and an empty build
folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make signoff-mbist THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=4

``make signoff`` removes the build folder, builds the layout from ``rtl/``
to GDS, runs the sign-off command with its release bars
(``signoff run signoff/ort.toml -D build=build/ort -j 8 --release``), the
MBIST variant's power and IR (``--only``), and the project's own checks of
the final netlist. ``make signoff-mbist`` then ran the MBIST variant whole
with the release bars on the same build, and ``make handoff`` ran beside it
on 4 threads.

The flow gave a final DEF byte for byte that of r27 (sha256
51bd9b2525e77d8f...), and its last stage read setup +47.2 ps and hold
+17.6 ps in the flow's own timing. The placement hook moved the same 144
input buffers to their pins (``req_data[11]`` from 165.5 um), and the hook
after the clock tree the same 42 once more.

Results
-------

``make signoff`` exited 0 after 41 min 42 s (from 07:57 UTC). Its sign-off
run ended::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ort-workload: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as r27
wrote it (``0 figures are not in runs/signoff.csv``, ``0 recorded figures
were not measured``), and the figures equal r27's: setup +112.4 ps (func,
mbist, jtag) and +427.8 ps (shift) at SS; hold +17.9 ps at FF and +42.6 ps
at SS; flood power 62.6 mW with IR drop VDD 0.81% and VSS 0.88%; 52,888
cells synthesized, 60,659 placed, 630,369 um of wire; mutants 27 of 30 and
18 of 20; coverage 98.9% of lines and 97.0% of branches; DRC 0 violations in
the default 72 windows; LVS clean.

The MBIST variant's power and IR in the same target (``--only power,ir``)
passed: 83.09 mW, IR drop VDD 1.17% and VSS 1.32%. The project's own checks
of the final netlist passed::

   vt_mix: pass, SLVT is 3.5% of 60659 cells, limit 25.0%
   hold_buffers: pass, hold buffers are 1.63% of the cell area, limit 8%
   chain_lengths: pass, lengths 625 to 626 differ by 0.16%, limit 1%
   SCAN SHIFT PASS: 16 chains, 826 cycles
   MBIST NETLIST PASS: 13 macros
   RESET X PASS: 9 control outputs known from 100 ns, resets released at 200 ns, run to 3200 ns

The MBIST variant's whole run with the release bars, ``make signoff-mbist``,
ran on the same build from 08:40 UTC and exited 0 after 27 min 39 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ort-mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with IR drop VDD 1.17% (1.1749) and VSS 1.32% (1.3151) at 83.09 mW, as r27
recorded.

``make handoff`` passed all five checks in 51 s::

   2444 port slacks compared, largest error -2.0 ps (rty_valid, setup at slow)
   VIEW TIMING PASS: every port within 5 ps of the block without its reconvergence credit
   PIN CHECK PASS: LEF, DEF and GDS agree on every pin
   TAP LIST PASS: 3 instruction codes and BYPASS as in the RTL
   SCAN SHIFT PASS: 16 chains, 826 cycles
   MBIST NETLIST PASS: 13 macros

and ``scripts/lef_pins.py`` found its LEF's 810 pins equal to release
1.1.1's.

A CI run of ``.ci/run`` on another clean clone of 2194e09 (6 threads, empty
HOME) went beside the main run and passed 5 of 5 steps in 12 min 59 s.

After the release
-----------------

Commit b3693b7 changes only a comment in ``flow/port_buffers.tcl``
(the distance that global placement leaves, 166 um on this netlist, for the
115 um read on release 1.1.1's final layout). The comment is an input of the
placement stage, so ``make final THREADS=4`` in the project's build ran the
flow again from placement, and gave the same final DEF (sha256
51bd9b2525e77d8f...). ``.ci/run`` on a clean clone of c4a09ed (8 threads,
empty HOME, alone on the machine) passed 5 of 5 steps in 10 min 9 s.

Not run here
------------

- No DRC seed beyond the default draw.
