r05: first whole sign-off
=========================

The flow as r04 left it, rebuilt on the RTL of that hour (``NUM_BANKS`` = 8,
47,148 cells), to GDS in 3 min 37 s, then the whole sign-off command on its
final DEF and GDS. The run took 61 minutes on a loaded machine.

Verdict and failing items::

   FAIL  ir           1 of 2 items passed, 1697 s
         fail drop/VDD: 2.5226 % (at most 2.4), 17.7 mV at u_overflow_bank[1].u_sram.u_macro (217.198, 23.328)
   FAIL  bench        14 of 16 items passed, 1710 s
         fail run/test=timeouts: BENCH FAIL 2 errors
         fail run/test=resets: BENCH FAIL 2 errors, after: ERROR bench: cycle 628: APB read of 008: pslverr 1, expected 0
   FAIL  gatesim      0 of 22 items passed, 3194 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: ERROR 1: cycle 1: completion for key 8dff3e context 4fcb status 3 with no response outstanding
   ERROR coverage, mutants: run test=timeouts of ort_tb does not pass
   ERROR record       runs/signoff.csv has no row for ort-workload
   SIGNOFF FAIL ort-workload (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, ir, record

Timing, electrical rules, clocks, constraints, routing, DRC and LVS passed.
Setup slack was 139 ps at the slow corner and hold slack 15.9 ps at the fast
one, in every mode. The DRC deck ran on 69 of 345 windows and found only the
55,163 markers of the 14 rules that stock blocks break too.

Diagnosis. The IR drop is highest at the south-east overflow bank. The VDD
bumps nearest to it are 67 and 92 um away, because the die's east edge, at
227.7 um, stops short of the bump column at 225 um with its 16 um pad. Two
things in the grid's description made it worse than the plan's sheet model:
each bump fed sign-off at one 2 um point of its M9 strap, where the pad covers
16 um of it, and the M8 and M9 straps took 16% of each layer per rail, where
the power-grid budget assumes a quarter.

The bench, coverage, mutant and gate-level failures are those of the bench and
the RTL, which were still changing; the gate-level runs fail in the first
cycles after a random start, before the core's reset has acted. They are not
the flow's to fix and stand in the pending list.

The flow's own routed timing differed from the first. Its script now writes
the extraction as SPEF and reads it back for each corner; on this layout it
then read setup 128.8 ps and hold 11.6 ps in the functional mode, 10 ps and
4 ps below the sign-off command, where r04's script had read hold -11.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, routed
     - Sign-off
   * - Setup slack, func, slow
     - 128.8 ps
     - 139.4 ps
   * - Hold slack, func, fast
     - 11.6 ps
     - 15.9 ps
   * - IR drop, VDD
     - not measured
     - 2.52% (limit 2.4%)
   * - Power, flood workload
     - not measured
     - 56.9 mW

Fixes followed in r06 to r08: sources along the strap under each pad, a finer
M8 and M9 mesh, and the clock tree of the architecture.
