r10: placement density, judged at global route
==============================================

r09's global route left 187 edges over the router's adjusted capacity, most of
them on the horizontal layers M2, M4 and M6 between x = 140 and 200 um and
y = 60 and 80 um, where the match engine and the response and completion
paths meet between the overflow banks. The router's summary (its lines are in
``tools/README.rst``, section *Log excerpts*) put the tightest area at
(103.7, 83.2) to (106.0, 85.5) um, 106% of what detailed routing can fill,
with 0.7% of the die above 100%, and counted 76 gcell edges over the adjusted
capacity by 79 tracks, all with free tracks.

No edge was short of real tracks, and detailed routing ended with no
violations. Cells are placed at 39% of the area that the macros leave, while
the placer's target density of 0.62 lets it pack regions far tighter, so we
tried lower targets on the same netlist, through global route only.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - 0.62 (r09)
     - 0.50
     - 0.45
   * - Edges over adjusted capacity
     - 187
     - 20
     - 28
   * - Wire length after global route
     - 690,681 um
     - 764,561 um
     - 764,815 um
   * - Setup, func / mbist, global route
     - +37.0 / +36.6 ps
     - +55.7 / +55.7 ps
     - +12.4 / -3.7 ps
   * - Hold, global route
     - +18.1 ps
     - +19.8 ps
     - +10.9 ps
   * - Hold buffers
     - 2,381
     - 1,798
     - 1,997

A target of 0.50 spreads the hot spot, gains 19 ps of setup and needs a
quarter fewer hold buffers, for 11% more wire. 0.45 spreads cells so far that
paths lengthen and the MBIST mode fails setup. r09 had no edge short of tracks
either, but the RTL changed while its sign-off ran, so the next whole run
needed a new layout anyway, and it took 0.50 (r11). The two trial layouts of
this run were not routed in detail or signed off.
