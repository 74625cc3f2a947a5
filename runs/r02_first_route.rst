r02: first route
================

The flow through the clock tree, global and detailed routing, on the RTL
then in progress. The clock tree stage read the SDC again after the tree was
built, so that port budgets count from the mean clock arrival, and repaired
timing with a 20 ps hold margin.

Log lines of the run::

   [INFO RSZ-0032] Inserted 1444 hold buffers.
   Total          3693339        853256           23.10%             3 /  0 / 22
   [INFO RSZ-0032] Inserted 292 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   func   worst slack max 34.24 tns max 0.00 worst slack min -172.27

Detailed routing converged to no violations in eight iterations, from 5,283
in the first. Global routing left 22 overflowed edges, which detailed routing
resolved.

The routed timing report of the flow read hold -172 ps in every mode. Its
script then extracted parasitics without passing them to the timer, so the
figure is not a routed one, and the log keeps no path. Its cause was not
diagnosed further; r05 found the script's fault and r03 and r04 show the
figure did not persist.
