r01: first placement with scan
==============================

The first run of the layout flow on the RTL then in progress: synthesis,
floorplan, scan swap, global placement, stitching and detailed placement.
It decided that the floorplan script, the swap and the stitching work at full
size, and it was not timed.

Log lines of the run::

   Outline: cells 7079.8 um2, macros 9831.4 um2, core 225.23 x 139.05 um, die 229.55 x 143.37 um (1.601), utilization 54.0%
   Scan chains: 9826 flops in 16 chains of 614 to 615, 4 lockup latches
   [INFO DPL-0009] Utilization: 58.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization
     - 54.0%
   * - Chains
     - 16, 614 to 615 flops, 4 lockup latches
   * - Design area after placement (cells and macros)
     - 17,754 um2, 57%

Not checked: timing, congestion and equivalence, which later runs added.
