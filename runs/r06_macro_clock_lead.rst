r06: SRAM clocks ahead of the registers
=======================================

The architecture hangs the SRAM clock pins about 50 ps ahead of the
registers' mean arrival, so that the macros' derated 55 ps of hold is met
mostly by skew. r05's tree did not: the tree builder balances each SRAM's gated
clock against the registers, and hold repair then buffered the SRAM inputs.

At the slow corner, r05's tree (placement parasitics)::

   registers 9354 mean 267.6 min 264.7 max 276.5
   u_home_bank[0].u_sram.u_macro   macro 250.5 .. 293.5   icg 174.4 .. 200.9   (early .. late)

The tree has five buffer levels of about 45 ps each at the slow corner and
25 ps at the fast one, and every clock gate hung on a level-three net.

Fix. After the tree is built, ``flow/macro_clock.tcl`` measures the gate's
delay to its macro and moves the gate's clock input up the tree to the buffer
input whose arrival brings the macro nearest 50 ps ahead of the registers'
mean at the slow corner. The SDC is read again after the move, and repair
follows as before. Moving the gate up one level keeps its wire short, since
the buffer above sits among the gate's old neighbours.

Hold buffers of r05's routed layout, by the pin that they feed, against this
run after the tree::

   r05: SDFH/SI 1073, macro/wd_in 142, SDFH/D 137, BUF/A 104, macro/addr_in 3, macro/ce_in 1
   r06: SDFH/SI 988, BUF/A 102, SDFH/D 94, AO32/B1 10

No hold buffer feeds an SRAM any more. Most of the rest pad scan inputs, where
a flop's output feeds its neighbour's scan input directly.

The first ECO on the routed layout aimed at the stages' 20 ps of hold margin
and padded every scan input that met it narrowly: 1,522 buffers for 34 ends
under 20 ps::

   ECO before: setup 74.7 ps, hold 14.4 ps, 0 hold violations
   ECO: 1522 cells new, resized or moved, 3042 nets routed again
   ECO after: setup 74.6 ps, hold 21.6 ps, 0 hold violations

Routed hold in the flow reads 4 ps below sign-off's (r05), so the ECO now aims
at 5 ps, and leaves ends that meet it alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06, 8 banks
     - r06, 9 banks
   * - Macro clock lead, slow corner
     - about 0 ps
     - 28 to 43 ps
     - 56 to 70 ps
   * - Hold buffers into SRAMs
     - 146
     - 0
     - 0
   * - Hold buffers after the ECO, share of cell area
     - 1.70%
     - 2.97% (ECO at 20 ps)
     - 1.85% (ECO at 5 ps)

The 9-bank layout then went to ``signoff run --only slack,electrical,clocks``:
slack passed in all 84 items, and ``electrical`` failed on
``port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[10],
scan_out[11], scan_out[12], scan_out[13]``, which r08 mends. The lead at
the slow corner varied from 28 to 70 ps over these runs, because a level of
the tree is 45 ps; r08 reached 46 to 59 ps.
