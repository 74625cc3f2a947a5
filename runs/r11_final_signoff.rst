r11: whole sign-off of the 9-bank layout
========================================

The layout of the RTL at commit a6b680c, built from synthesis with every change
of r06 to r10: SRAM clocks ahead of the registers, the finer M8 and M9 mesh,
scan output buffers, the scan enable tree and a placement density of 0.50.
The flow took 5 min 12 s to GDS; the whole sign-off, recorded with
``--record``, took the figures below.

One more change came from the flow's own timing on the way. With the scan
enable tree untouched by repair, the APB flops' scan enables missed setup in
the flow's constraints, which time ``scan_en`` as a core input against the
short ``pclk`` tree::

   ECO before: setup -59.1 ps, hold 16.0 ps, 0 hold violations
   [INFO RSZ-0094] Found 71 endpoints with setup violations.
   ... | u_apb.u_core_sync.sync_hold\[0\]$_DFF_P_/SE

Their enables now hang at the top of the tree with the clock gates' (84 pins
there), and the ECO then read setup +51.1 ps and hold +15.5 ps and changed
nothing.

Sign-off::

   PASS  slack        84 of 84 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       44 of 44 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 72 of the die's 360 windows; --seed draws others
         note: 64706 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r11
   * - Setup slack, slow corner (func, mbist, shift)
     - +139 ps in every mode but shift
     - +135.5, +137.9, +343.5 ps
   * - Hold slack, fast corner, every mode
     - +15.9 ps
     - +17.3 ps
   * - SRAM clock lead, slow / fast corner (flow)
     - about 0 ps
     - 24 to 54 / 18 to 32 ps
   * - Hold buffers, share of cell area
     - 1.70%
     - 1.41%
   * - IR drop, flood workload (VDD, VSS)
     - 2.52% VDD
     - 0.78%, 0.85% at 60.6 mW
   * - IR drop, MBIST run (``-D workload=mbist``, power and IR only)
     - not run
     - 0.81%, 0.89% at 60.2 mW
   * - Global route, edges over adjusted capacity / short of tracks
     - 12 / 0
     - 31 / 0
   * - Detailed route violations
     - 0
     - 0
   * - SLVT cells
     - not measured
     - 2.8%

The project's own checks passed on the final netlist (``make check-own``):
chains of 621 and 622 flops (0.16%), scan shift through 16 chains, MBIST of
13 macros and no control output unknown after reset. The hand-off views were
built from this layout (``make handoff`` recipe), and ``doc/layout.png`` is its
picture.

Note that the bench changed in the repository while this run ran (commit
a02d6d0 at 21:54 added bench cases), so the bench, coverage and mutant checks
read the bench of whichever moment they started.
