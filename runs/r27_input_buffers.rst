r27: release 1.1.2, input buffers at their pins
===============================================

Release 1.1.1's hand-off failed its timing-view check (r25): each corner's
Liberty view, read into a top of one ``ort``, gave 14 port slacks of eight
``req_data`` inputs up to 6.8 ps away from the flat block's, against the
check's 5 ps. Releases 1.0 and 1.1 had met the check. This run found the
cause, mended it in the layout flow, and built and recorded release 1.1.2
from the same RTL.

Cause
-----

A worktree of 316d0ba (release 1.1.1's layout, final DEF sha256
06d28695f446fc46..., as r25 and r26) was built again with ``make handoff``;
its ``check-view-timing`` failed with the same 14 lines as r25::

   2444 port slacks compared, largest error -6.8 ps (req_data[31], setup at slow)
   MISS req_data[31] slow: setup slack 277.7 ps in the view, 284.5 in the block, 284.5 without its credit

Every miss has the same sign: the view's setup slack is smaller and its hold
slack larger, so the view's data arrives later, by 5 to 7 ps. The setup path
of ``req_data[31]`` at the slow corner, read in the block and in the view's
top with the check's own scripts:

.. list-table::
   :header-rows: 1

   * - Step
     - Block
     - View in the top
   * - Port's load
     - 29.13 fF (10 fF of ``set_load`` and the wire and pin inside)
     - 29.13 fF (10 fF and the view's pin capacitance, 19.13 fF)
   * - Driver ``BUFx4_ASAP7_75t_L``, delay and slew at the port
     - 37.9 ps, 98.7 ps
     - 42.6 ps, 91.7 ps
   * - Wire from the pin to the first cell
     - 17.1 ps, to ``rebuffer742`` (``INVx1``)
     - inside the view's setup table
   * - Slack
     - 284.5 ps
     - 277.7 ps

The first cell of ``req_data[31]`` was an inverter of the timing repair
about 110 um from the pin, on a wire that the block's delay calculation sees
as a resistive network, so its driver sees less than the lumped 19 fF; the
view can give that wire only as a pin capacitance, so the top's driver takes
the whole of it. A script over the final database measured, for each input,
the distance from the pin to its loads: of the 302 signal inputs that have
loads (the clocks aside), 165 had their first cell more than 10 um away, up
to 115 um, and the views' pin capacitances reached 19.1 fF. Global placement
had put ``buffer_ports``'s buffer anywhere along the way to the logic, and
the timing repair had replaced some of them. Not every long wire missed:
``apb_pwdata[6]``, at 18.3 fF, stayed within 1.8 ps. By reasoning, not
measured layer by layer, the error grows with the wire's resistance as well
as its capacitance, so it moved with the routing of each trial layout of
r25.

Mend
----

``flow/port_buffers.tcl`` (commit 7493106), which runs after the first
global placement and after the repair that follows the clock tree, now moves
an input's one buffer or inverter to its pin where it lies more than 10 um
from it, and sets every input's first buffer or inverter ``dont_touch`` so
that later repair keeps it there. The scan inputs are treated alike, since
the stitching had joined each to its chain's first flop wherever that lay.
Outputs are unchanged: the top's load sits at the pin in both the block and
the view, and their errors stayed within 2 ps.

The first try put a second buffer in front of a far one, and the hook after
the clock tree stopped with ``ODB-0370`` on ``apb_paddr[10]``, whose
``dont_touch`` buffer the legalizer had set down 13.7 um from the pin; the
hook now moves the cell in every case. On the new layout the first hook
moved 144 input buffers and buffered ``rty_ready`` and the 16 scan inputs;
the second moved 42 of them once more, which legalization had set down 11
to 15 um from their pins. Every input's first cell now lies within 19 um of
its pin (``presetn``), and the views' largest input capacitance is 3.6 fF
(``apb_pwdata[0]``).

Results
-------

``make final THREADS=8`` on commit 7493106 gave a final layout with 0
detailed-routing violations and the flow's own timing after its ECO stage
at setup +47.2 ps and hold +17.6 ps (the stage changed no cell); the global
router's final congestion report counted 63 edges over their adjusted
capacity (41 in r25), and the flow's design area is 19,521 um2 (59.1% of the
core). ``make handoff`` passed all five checks::

   2444 port slacks compared, largest error -2.0 ps (rty_valid, setup at slow)
   VIEW TIMING PASS: every port within 5 ps of the block without its reconvergence credit

``make handoff-check-fault`` still showed every check failing on its planted
fault, the view check on the slow view with ``cpl_valid`` 50 ps late.
``scripts/lef_pins.py`` found the new LEF's 810 pins equal to release
1.1.1's (from the 316d0ba worktree), and so to release 1.1's.

The layout was then run whole with ``--record``::

   signoff run signoff/ort.toml -D build=build/ort -j 8 --record
   signoff run signoff/ort.toml -D build=build/ort -D workload=mbist -D window=mbist_march -j 8 --record

The main run ended ``SIGNOFF PASS ort-workload: 28 passed`` (frozen,
antenna, rebuilt, levels, faults and record not applicable) and wrote its
figures into ``runs/signoff.csv``. Lines from its report:

.. code-block:: text

   setup/func/SS   0.11239 ns, u_free_map.group[1] to u_free_map.offer_slot_q[0]
   setup/mbist/SS  0.11239 ns, u_free_map.group[1] to u_free_map.offer_slot_q[0]
   setup/shift/SS  0.42783 ns, u_apb.address_q[9] to u_regs.counters[190]
   hold/func/FF    0.017899 ns, u_cpl_out.head_data[96] to u_cpl_out.spare_data[33]/SI
   hold/func/SS    0.042555 ns, u_req_in.decode_index[5] to u_home_bank[0].u_bank_state.chain[220]/SI
   ir drop/VDD     0.80729 % (at most 2.4), 5.65 mV at u_home_bank[4].u_sram.u_macro
   ir drop/VSS     0.87829 % (at most 2.4), 6.15 mV at u_home_bank[7].u_sram.u_macro
   power           62.61 mW on the run test=workload, mode func, corner TT
   mutants all     27 of 30 caught; control 18 of 20 caught
   coverage        lines 98.867 %, branches 96.95 %
   drc deck        ran 258 rules, 0 violations (64,423 stock markers)

The MBIST variant ended ``SIGNOFF PASS ort-mbist: 28 passed`` with IR drop
VDD 1.17% (1.1749) and VSS 1.32% (1.3151) at 83.09 mW, and wrote its figures
into ``runs/signoff.csv`` too. Each run took about 34 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (r25)
     - Release 1.1.2 (r27)
   * - Setup, func at SS
     - +93.5 ps
     - +112.4 ps
   * - Hold, worst
     - +11.3 ps
     - +17.9 ps
   * - Cells synthesized, placed
     - 52,888, 60,620
     - 52,888, 60,659
   * - Cell area by sign-off, utilization
     - 8,844 um2, 59.1%
     - 8,861 um2, 59.1%
   * - Wire length
     - 627,463 um
     - 630,369 um
   * - ``clk`` mean insertion and skew at the slow corner (``make
       clock-report``)
     - 288.2 ps, 28.1 ps
     - 309.1 ps, 30.4 ps
   * - Flood power, IR drop VDD / VSS
     - 62.6 mW, 0.81% / 0.88%
     - 62.6 mW, 0.81% / 0.88%
   * - MBIST power, IR drop VDD / VSS
     - 83.2 mW, 1.17% / 1.32%
     - 83.1 mW, 1.17% / 1.32%
   * - Largest view error, hand-off
     - -6.8 ps (miss)
     - -2.0 ps

The project's own checks of that final netlist (``make check-own
CHECK_STAGE=final``) passed: SLVT 3.5% of 60,659 cells, hold buffers 1.63%
of the cell area, chains of 625 or 626 flops (0.16%), scan shift through all
16 chains (826 cycles), MBIST on all 13 macros, no control output unknown
after reset.

Not done
--------

- DRC ran on the default 72 windows only; no other seeds were drawn on this
  layout.
- The distances to the first cells were measured by a script run outside the
  build and not kept; the hand-off's view check is the test of the mend.
