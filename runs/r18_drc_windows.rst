r18: DRC windows over the die
=============================

The sign-off DRC deck runs on 72 of the die's 360 windows (a 24 x 15 grid of
windows about 9.8 um square), and r13 checked one draw. We ran ``--only
drc`` on the r12 layout with seeds 2 to 9, each with its own output folder
and 4 threads, to cover more of the die::

   signoff run signoff/ort.toml --only drc --seed N -j 4 --out FOLDER

Every run passed with no violation, and the stock markers were of the same
15 or 16 rules as in r13 (63,063 to 67,416 a run). Each run took 19 to 29
minutes beside other jobs. The command does not list the windows it drew,
so we placed each window by the extent of the markers in its report
database. Every drawn window held markers, so none went unplaced.

.. list-table::
   :header-rows: 1

   * - Run
     - New windows
     - Windows checked so far
   * - r13 (default draw)
     - 72
     - 72
   * - seed 2
     - 51
     - 123
   * - seed 3
     - 28
     - 151
   * - seed 4
     - 21
     - 172
   * - seed 5
     - 17
     - 189
   * - seed 6
     - 13
     - 202
   * - seed 7
     - 14
     - 216
   * - seed 8
     - 7
     - 223
   * - seed 9
     - 5
     - 228

The draws repeat more and more windows, so further seeds would add few. The
228 windows checked cover most of the open core between the macro rows. Of
the 132 never drawn, 29 lie wholly over SRAMs, which are black boxes in the
GDS with only the routing over them, and 75 lie partly over SRAMs along the
macro rows. The other 28 hold no SRAM: windows in the channel between the
cache ways and at the north-west corner, single windows on the north and
south edges, and the strip west of the overflow banks. Those 132 windows are
not checked by the deck. The detailed router reported no violation there,
and their rows, taps and fill come from the same scripts as in the checked
windows, but that is not a DRC result.
