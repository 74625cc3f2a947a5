r15: global-route congestion of the final layout
================================================

We measured how full the global route of the r12 layout is, by layer and by
region, with ``make congestion`` on a copy of its build (4 threads, 69 to
86 s). The target reads the flow's global-route log and congestion report,
and routes the clock-tree database again with the flow's settings to recover
the first route's map, because the flow saves only the map after repair. It
also reads that saved map and draws ``doc/congestion.png``. The rerun gave the
flow's table and all 29 markers. Usage below is the demand of the nets over
the tracks that blockages and the 25% layer adjustment leave, so 100% is the
adjusted capacity. The first route, as the flow's log gives it::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              584133        126574           21.67%             1 /  0 /  3
   M3              834471        237098           28.41%             0 /  0 /  0
   M4              622242        235864           37.91%             1 /  0 / 14
   M5              859326        154095           17.93%             0 /  0 /  0
   M6              538857        201858           37.46%             1 /  0 / 14
   M7              554515        102632           18.51%             0 /  0 /  0
   Total          3993544       1058121           26.50%             3 /  0 / 31

Each of the 31 edges is over by one track, below the reserve of 2 to 4
tracks a gcell. Repair left 18 gcells over capacity (M2 3, M4 7, M5 1, M6 7),
and detailed routing went from 204 violations to none in three passes.

Where the overflow lies
-----------------------

Fourteen of the 31 lie in one gcell column at x = 110.0 to 110.6 um,
y = 74 to 87 um, between the bank rows, where the valid and chain flops of
the banks sit beside the crossbar and the match logic. The M5 supply straps
run over that column, and their vias leave 6 of the 12 M4 tracks free there,
against 9 beside it.

.. list-table::
   :header-rows: 1

   * - Place
     - Edges
     - Layers
   * - Column x = 110.0 to 110.6 um, y = 74 to 87 um, central band
     - 14
     - M4 10, M2 2, M6 2
   * - Rest of the central band between the bank rows
     - 8
     - M4, M6, M2
   * - Channel between home banks 7 and 8
     - 5
     - M6
   * - Channel between home banks 0 and 1
     - 2
     - M6
   * - East edge of cache way 1
     - 2
     - M6

The nets at these places are mostly unnamed combinational nets, whose named
ends are the banks' state flops, the macros, ``u_req_in``, ``u_insert`` and
``u_match``.

Margin
------

.. list-table:: Route after repair, demand over free tracks
   :header-rows: 1

   * - Region
     - M4
     - M6
     - Gcells at 90% or more
   * - Channels of 20 um between home banks
     - 25 to 39%
     - 30 to 46%
     - 0.1 to 2.5%
   * - Channels of 23.8 to 50.2 um
     - 19 to 24%
     - 18 to 20%
     - 0 to 0.3%
   * - Open core
     - 44%
     - 44%
     - 2.2%
   * - Over home banks 6 and 7
     - blocked
     - 82 to 86%
     - 40%

The channels carry less than the open core, so their widths have margin, and
only 5 of the 31 edges lie in them. Over the macros M2 to M4 are blocked, so
wires that cross the abutted bank pairs east to west have only M6, and it is
nearly full over home banks 6 and 7. More east-west wiring in the rows, or
narrower channels, would load these first. At a placement density of 0.50,
cells fill 39% of the area that the macros leave (utilization 58.8% in r13).
Run r10 found both a lower and a higher density worse, so the margin left is
the layer reserve and not the density.

Checks of the target and what was left out
------------------------------------------

``make congestion-fault`` gives the report a log whose table lost its M4 row,
and the target a build without the clock-tree database and one with a
truncated global-route database. All three were refused. The picture comes
from the viewer's window, whose exit status is always 0, so the target checks
its last log line and the image instead. The markers of the flow's report
carry no layer, so layers come from the rerun. The map of blockages and the
reserve is derived from a route with every net skipped, and its demand agrees
with the log within 0.1% on five layers and 0.6% on M4. The picture averages
9 x 9 gcells and marks single gcells over capacity.
