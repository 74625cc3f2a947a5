Trial synthesis and the bank count
==================================

The plan sets ``NUM_BANKS`` within 6 to 10 to come nearest 50,000 cells, counted
in the synthesized netlist with buffers and ties left out. We synthesized the
RTL of commit 598a0c5 at each count with ``make trial-synth BANKS="6 8 9 10"``
(slow corner, RVT, LVT and SLVT cells, registers kept under their RTL names).

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Registers
     - Buffers
     - Macros
     - From 50,000
   * - 6
     - 40,883
     - 8,464
     - 72
     - 10
     - -9,117
   * - 8
     - 47,087
     - 9,500
     - 87
     - 12
     - -2,913
   * - 9
     - 51,793
     - 10,018
     - 95
     - 13
     - +1,793
   * - 10
     - 54,494
     - 10,536
     - 108
     - 14
     - +4,494

Each bank adds about 4,700 cells, most of them in its valid and chain-present
flops and their five 256-to-1 read ports, against the plan's 3,000. Nine banks
come nearest, so ``NUM_BANKS`` is 9. The macro count is then 13: nine home
banks, two overflow banks and two cache ways. MBIST reports 13 fail bits, the
floorplan script places five home banks in the north row and four in the south
row, and the IR estimate grows by one 256x64 macro (2.5 mW plus its clock
energy).

The locked size ceiling is 100,000 cells, twice the planned size, so it does
not hold the design near 50,000 (design review R11). The count above is the
project's own figure against the planned size, and the README repeats it.

An earlier synthesis of a less complete RTL gave
42,148, 50,604 and 55,476 cells at 6, 8 and 10 banks. The table RTL grew and
shrank after that, so the choice was made again on the RTL above.
