r09: scan enable tree and the second whole sign-off
===================================================

``scan_en`` reached its 9,961 pins through the buffers that placement's repair
had put in: 485 buffers and inverters, with pins from 4 to 13 buffers below
the port. The stitching hook now takes them out and builds a tree of its own
(``flow/scan_enable.tcl``): the pins are halved by location into 512 groups of
about 20, each with a buffer at its centre, and groups of eight buffers get a
buffer above them three times over. The tree is marked so that later timing
repair leaves it alone, since ``scan_en`` is held constant in every sign-off
mode.

The first version also hung the SRAM clock gates' test enables on the leaves.
Those gates are clocked about 50 ps ahead of the registers (r06), and with
``scan_en`` free in the flow's constraints their gating check then missed
setup::

   ECO before: setup -27.5 ps, hold 17.3 ps, 0 hold violations
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   ... | u_dac.u_way0.u_clock_gate.u_icg/SE

The 13 gates' test enables now hang at the top of the tree, below the port's
buffer. After placement the pins sit 5 or 6 buffers below the port, where
placement's repair buffered the long upper wires, and the gates 2 or 3.

Flow figures of the routed layout, by the mode constraints::

   func   worst slack max 96.28 tns max 0.00 worst slack min 18.15 tns min 0.00 hold buffers 2171
   mbist  worst slack max 76.27 tns max 0.00 worst slack min 18.15 tns min 0.00 hold buffers 2171
   shift  worst slack max 417.76 tns max 0.00 worst slack min 18.15 tns min 0.00 hold buffers 2171

The project's own checks passed on the final netlist: SLVT 2.7%, hold buffers
2.00% of cell area, chains of 621 and 622 flops (0.16%), scan shift through 16
chains in 822 cycles, MBIST of 13 macros, no control output unknown after
reset. The placed netlist was proved equal to the RTL, and the floorplan check
passed.

The whole sign-off started on this layout at 20:10. Its verdict had not come in when this record was committed, so the check lines below are those it had printed by then. The RTL of the
scanner and the match engine, and the bench, changed in the repository while
it ran (commits 597b8c4 and a6b680c), so the function checks of this run read
sources of different ages. It was stopped after 90 minutes, with the DRC deck
and the constraint audits of two modes left, once r11's layout of the new RTL
was ready.

Layout checks of this run::

   PASS  placement, macros, grid, routing, lvs, parasitics, corners
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

The gate-level runs of ``test=latency`` and ``test=chains`` failed on the final
netlist and passed on the synthesized one::

   fail final/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL 19 errors
   ERROR 1: cycle 1431: bench: response for key c0e14e at cycle 1425 before its request is known to be stored (accepted 1417)

The same run of the bench on the same final netlist passed in the four-state
event simulator (``+test=latency``, 2,987 cycles, BENCH PASS), and the netlists
were proved equal. The sign-off's flattened netlists show the clock trees
collapsed, with every register and clock gate on one clock net, in the
synthesized and the final netlist alike, so the clock tree is not the
difference. Its gate-level builds also compile the RTL files of the
repository: the synthesized netlist's build had read them by 20:16, and the
final netlist's build, which ran to 20:31, may have read ``ort.v`` and
``ort_match.v`` as they changed at 20:16. That is the likely cause, though it
was not proven: r11 ran all 22 gate-level runs again, and they passed.
