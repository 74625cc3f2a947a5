r07: power grid and bump feeds
==============================

r05 missed the IR limit at the south-east overflow bank, 2.52% of VDD against
2.4%. This run, at ``NUM_BANKS`` = 9 on commit 45ca38f, changed the grid and
its description in sign-off:

- M8 and M9 straps 1.5 um wide in VDD and VSS pairs on a 6.25 um pitch, a
  quarter of each layer per rail as the power-grid budget assumes. The layers
  allow 2 um at most, so the pitch was halved rather than the straps widened
  (``PDN-0107 Width (3.1250 um) specified for layer M8 is greater than maximum
  width (2.0000 um)``).
- Sign-off's sources follow each M9 strap under a bump's 16 um pad, a point
  every 2 um, where r05 had one point per strap. ``scripts/bump_sources.py``
  writes them from the final DEF.

The die also grew with the ninth bank, to 235.9 x 147.4 um, and now takes the
bump column at 225 um: 15 bumps, 8 of them VDD.

Sign-off's ``--only power,ir`` on the routed layout::

   PASS  ir           2 of 2 items passed, 1071 s
         note: static, with ideal supplies: VDD at the 192 points of power.sources; VSS at the 168 points of power.sources
   figures: power_mw=60.011

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Power, flood workload
     - 56.9 mW
     - 60.0 mW
   * - IR drop, VDD
     - 17.7 mV, 2.52%
     - 5.2 mV, 0.74%
   * - IR drop, VSS
     - under the limit
     - 5.8 mV, 0.82%

The three changes came together, so the share of each in the gain was not
measured. The MBIST workload is judged in r08.
