r24: more DRC draws over the ECO's new cells
============================================

r22 ran the default DRC draw and seeds 2 to 9 on the ECO layout, and 9 of the
109 windows that hold the ECO's new cells were in none of them. This run drew
more seeds on the same layout.

The layout was rebuilt from committed files on a new machine with ``make
final THREADS=8`` (commit 86722aa, whose flow files equal release 1.1's). Its
final DEF's sha256 is a336cfabacda9f49..., the same as the release 1.1
build in r22 and r23. Each seed ran in its own output folder with 3 threads,
five at a time, from 2026-12-22 14:15::

   signoff run signoff/ort.toml -D build=build/ort --only drc --seed N -j 3 --out FOLDER

Every draw ended ``PASS drc 3 of 3 items passed``, in 818 to 928 s each.
``scripts/drc_windows.py`` (see r22) placed each drawn window in the 24 x 15
grid and counted the new cells in it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows holding new cells
     - New cells in them
     - r22's unchecked windows it checked
   * - seed 10
     - 35
     - 1,244
     - 17,2
   * - seed 11
     - 43
     - 1,626
     - 12,4
   * - seed 12
     - 40
     - 859
     - 17,2, 20,4, 20,5
   * - seed 14
     - 39
     - 1,359
     - 20,5, 22,4
   * - seed 17
     - 34
     - 1,054
     - 4,1, 23,9
   * - seed 18
     - 34
     - 709
     - 20,4
   * - seed 19
     - 41
     - 1,295
     - 20,4, 20,5
   * - seed 20
     - 40
     - 1,111
     - none
   * - seed 21
     - 37
     - 1,340
     - 12,4, 20,5
   * - seed 22
     - 35
     - 1,161
     - 17,2, 20,4, 20,5

Seeds 13, 15 and 16 were not run in this round.

Result
------

Taken with r22's draws (default and seeds 2 to 9), the draws on the ECO
layout have now checked 107 of the 109 windows with new cells, holding
2,313 of the 2,332 new cells, and found no violation. Two windows are still
in no draw: 7,2 (18 new cells) and 7,3 (1 new cell), counted as column, row
from the south-west. The router reported no violation there, but that is
not a DRC result. The deck's draw cannot be aimed, so these two windows stay
a known limit.

The run folders are under ``/var/cache`` and are not kept. This record holds
the figures.
