r03: first GDS
==============

The first run to a merged GDS, on the RTL then in progress.

Log lines of the run::

   [INFO RSZ-0032] Inserted 1570 hold buffers.
   Total          3692942        854140           23.13%             4 /  0 / 33
   [INFO RSZ-0032] Inserted 333 hold buffers.
   func   worst slack max 168.63 tns max 0.00 worst slack min -15.63
   mbist  worst slack max 168.63 tns max 0.00 worst slack min -4.35

It decided that the flow reaches GDS in about 4 minutes (3 min 55 s from
synthesis). The hold figures come from the same timing script as r02, without
routed parasitics, so they were not taken as sign-off figures.
