r26: release 1.1.1, SIGNOFF PASS with the release bars
======================================================

Release 1.1.1 is commit f055626, a new layout of the RTL with the
response-order repair (r25). The run took a clean clone of that commit into
a new folder, with an empty HOME and an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make signoff-mbist THREADS=8 SIGNOFF_ARGS=--release

``make signoff`` removes the build folder, builds the layout from ``rtl/``
to GDS, runs the sign-off command with the release bars on it
(``signoff run signoff/ort.toml -D build=build/ort -j 8 --release``), the
MBIST variant's power and IR (``--only``), and the project's own checks of
the final netlist. ``make signoff-mbist`` then ran the MBIST variant whole
with the release bars on the same build. The commits after f055626 change
documentation and records only.

The flow gave a final DEF byte for byte that of r25 (sha256
06d28695f446fc46...), and its last stage read setup +35.7 ps and hold
+9.5 ps in the flow's own timing, with ``rty_ready``'s buffer put back at
placement as in r25.

Results
-------

``make signoff`` exited 0 after 44 min 27 s (from 03:57 UTC). Its sign-off
run ended::

   SIGNOFF PASS ort-workload: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` as r25
wrote it and passed (``0 figures are not in runs/signoff.csv``, ``0
recorded figures were not measured``). The ``lock`` check had nothing to
judge, since the clone stood outside the folder beside which the locked
limits lie; in the project's own folder ``--only lock`` passes. The figures
equal r25's: setup +93.5 ps (func, jtag), +95.7 ps (mbist), +422.4 ps
(shift) at SS; hold +11.3 ps at FF and +26.1 ps at SS; flood power 62.6 mW
with IR drop VDD 0.81% and VSS 0.88%; 52,888 cells synthesized and 60,620
placed, 59.1% utilization, 627,463 um of wire; mutants 27 of 30 and 18 of
20; coverage 98.9% of lines and 97.0% of branches; DRC 0 violations in the
default 72 windows; LVS clean.

The MBIST variant's power and IR in the same target (``--only power,ir``)
passed: 83.2 mW, IR drop VDD 1.17% and VSS 1.32%. The project's own checks
of the final netlist passed::

   vt_mix: pass, SLVT is 3.1% of 60620 cells, limit 25.0%
   hold_buffers: pass, hold buffers are 1.61% of the cell area, limit 8%
   chain_lengths: pass, lengths 625 to 626 differ by 0.16%, limit 1%
   SCAN SHIFT PASS: 16 chains, 826 cycles
   MBIST NETLIST PASS: 13 macros
   RESET X PASS: 9 control outputs known from 100 ns, resets released at 200 ns, run to 3200 ns

The MBIST variant's whole run with the release bars, ``make signoff-mbist``,
ran on the same build from 04:44 UTC and exited 0 after 30 min 5 s::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ort-mbist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with IR drop VDD 1.17% and VSS 1.32% at 83.2 mW, as r25 recorded. A CI run
of ``.ci/run`` on a clean clone of e3f1e36 (6 threads, empty HOME) went
beside it and passed 5 of 5 steps in 13 min 18 s.

Not run here
------------

- The hand-off was not built in this clone; r25 built it from the same
  layout, with the timing-view miss that ``signoff/pending`` lists.
- No DRC seed beyond the default draw.

