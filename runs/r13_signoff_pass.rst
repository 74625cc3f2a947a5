r13: whole sign-off with the new bench, SIGNOFF PASS
====================================================

The bench of commits 0861481 and 9a69c89 was judged by a whole sign-off run on
the layout of r12. The RTL, constraints and flow did not change between the
two commits (bf2c50a and abdc18f differ only in the bench, its run list in
``design.json``, documents, run records and the pending list), so the run read
r12's final database, GDS and netlist through a link, from a clean clone of
abdc18f. It took 61 min 17 s on 8 threads, and the MBIST variant's power and
IR another 19 min beside it.

In r12 the mutant score was 19 of 30 over all modules (63%, limit 85%) and
16 of 20 in control logic. Each survivor was rebuilt with the bench from the
netlist that holds every mutant (``+signoff_mutant=N``) and traced to the
case it needed. Most sat in the ordering of concurrent inserts, matches and
scanner accesses on one home or overflow bank, which the runs reached only
by chance. The hazards run now times those races to the cycle, the chains run
sweeps every home of every bank, and the overflow run reuses freed slots
while their neighbours stay linked::

   PASS  mutants      2 of 2 items passed
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ort-workload: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

MBIST variant::

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD 0.80614 % (at most 2.4), 5.64 mV at u_home_bank[5].u_sram.u_macro
   drop/VSS 0.89157 % (at most 2.4), 6.24 mV at u_home_bank[7].u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Mutants caught, all / control
     - 19 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - Bench runs
     - 11
     - 12
   * - Insert and match rate, flood
     - 0.9971
     - 0.9979
   * - Longest bench run
     - 90,016 cycles (timeouts)
     - 125,963 cycles (chains)
   * - Coverage, lines / branches
     - 98.8% / 96.8%
     - 98.8% / 96.8%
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

The survivors are a clock-gate enable stuck at 1 (bank 7), the TAP's start
request compared against Select-DR-Scan instead of Test-Logic-Reset, the
cache way 1 MBIST fail bit inverted from reset, bit 28 of a counter's
increment, and the match engine's ``next_live`` term. The README gives the
reason each one is out of the bench's reach.

The project's own checks ran in r12 on the same final netlist and are not
repeated here.
