r16: power and IR drop in windows of the flood and of MBIST
===========================================================

Until r13 each workload's power was averaged over its whole bench run. For
MBIST most of that run is TAP traffic before and after the March phase, so
the macros' clock energy was averaged down (60.2 mW, against 60.6 mW for the
flood) and the drop with every macro running at once was only estimated. The
bench now prints the edges of the March phase (``mbist_march_start_ns``,
``mbist_march_end_ns``) and of the flood's steady state (``flood_start_ns``,
``flood_end_ns``), and ``signoff/ort.toml`` gives ``[power]`` a window on
them through the variable ``window``.

We ran the sign-off command's power and IR checks on the r12 layout with the
new bench, once for each workload::

   signoff run signoff/ort.toml --only power,ir -D build=BUILD -j 4
   signoff run signoff/ort.toml --only power,ir -D build=BUILD -D workload=mbist -D window=mbist_march -j 4

::

   note: activity is counted from 724.375 to 4224.38 ns of the run's 5409.34
   drop/VDD pass 0.81457 % (at most 2.4), 5.7 mV at u_home_bank[5].u_sram.u_macro (67.74, 23.328)
   drop/VSS pass 0.878 % (at most 2.4), 6.15 mV at u_home_bank[7].u_sram.u_macro (121.2, 22.944)

   note: activity is counted from 10209.4 to 13413.1 ns of the run's 23242.7
   drop/VDD pass 1.1626 % (at most 2.4), 8.14 mV at u_home_bank[5].u_sram.u_macro (67.74, 23.328)
   drop/VSS pass 1.3096 % (at most 2.4), 9.17 mV at u_home_bank[7].u_sram.u_macro (121.2, 22.944)

The March window is 3,203.7 ns, 2,563 cycles, which is the 2,560 cycles of
March C- and the sequencer's pipeline. In it the macros draw 66.4 mW, against
45.2 mW over the whole MBIST run, and the drop rises by half. The flood's
steady state differs little from its whole run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power before (r13)
     - Power now
     - Worst drop before
     - Worst drop now
     - At 1.25 times the power
   * - Flood
     - 60.6 mW
     - 63.1 mW
     - 0.85% (VSS)
     - 0.88% (VSS)
     - 1.10%
   * - MBIST
     - 60.2 mW
     - 83.3 mW
     - 0.89% (VSS)
     - 1.31% (VSS)
     - 1.64%

Both rails stay under the specification's 2.4% at the workload's own power,
so 3% at 1.25 times, and the grid was left as it is. The earlier estimate for
MBIST with every macro clocked, about 1.2%, was close. The worst places are
the south row's home banks, midway between bumps, in both workloads. The
macros' power is the specification's estimate, so both drops are estimates.

The flood's power moved 4% from the figure in ``runs/signoff.csv``, beyond
the 2% that the record check allows, so the power figure was recorded again
with ``--only power --record``.
