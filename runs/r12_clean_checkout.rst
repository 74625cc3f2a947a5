r12: make signoff from a clean checkout, with the frozen outline
================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit bf2c50a, which
declares RTL freeze at 597b8c4 and takes the die from ``ORT_FROZEN_DIE``. The
clone had no ``build/`` folder, so every result was rebuilt from committed
files: synthesis, the layout to GDS, the whole sign-off, the MBIST variant's
power and IR, and the project's own checks of the final netlist. It was the
first end-to-end run of the target, and it took 77 min 36 s on 8 threads.

The floorplan reported the same outline from the netlist as the frozen one::

   Outline from this netlist: die 235.386 x 147.150 um
   Outline: cells 7288.2 um2, macros 10533.6 um2, core 231.07 x 142.83 um, die 235.39 x 147.15 um (1.600), utilization 54.0%

The layout came out as in r11, to the figure: the ECO read the same slack
before and after and changed nothing, and sign-off recorded the same setup,
hold, power and wire length. The flow took about 5 minutes to GDS, the main
sign-off 54.5 minutes and the MBIST variant 17.5 minutes.

Sign-off, main run::

   PASS  slack        84 of 84 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN ort-workload (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

MBIST variant::

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD 0.80614 % (at most 2.4), 5.64 mV at u_home_bank[5].u_sram.u_macro
   drop/VSS 0.89157 % (at most 2.4), 6.24 mV at u_home_bank[7].u_sram.u_macro

Own checks (``make check-own CHECK_STAGE=final``)::

   FIGURE slvt_pct 2.8
   FIGURE hold_buffer_pct 1.41
   FIGURE chain_spread_pct 0.16
   SCAN SHIFT PASS: 16 chains, 822 cycles
   MBIST NETLIST PASS: 13 macros
   RESET X PASS: 9 control outputs known from 100 ns, resets released at 200 ns, run to 3200 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup slack, slow corner (func, mbist, shift)
     - +135.5, +137.9, +343.5 ps
     - +135.5, +137.9, +343.5 ps
   * - Hold slack, fast corner, every mode
     - +17.3 ps
     - +17.3 ps
   * - IR drop, flood workload (VDD, VSS)
     - 0.78%, 0.85% at 60.6 mW
     - 0.78%, 0.85% at 60.6 mW
   * - IR drop, MBIST run (VDD, VSS)
     - 0.81%, 0.89% at 60.2 mW
     - 0.81%, 0.89% at 60.2 mW
   * - Mutants caught, all / control
     - 19 of 30 / 16 of 20
     - 19 of 30 / 16 of 20
   * - Coverage, lines / branches
     - passed
     - 98.8% / 96.8%

The one open item was the bench's mutant score, with the bench of r11. The
bench cases of commit 0861481 answer it (r13).
