r08: scan output buffers and the MBIST workload
===============================================

r06's partial sign-off failed one electrical item::

   FAIL  electrical   24 of 25 items passed, 895 s
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[13]

The stitching connected each ``scan_out`` port to the last flop's output net.
Where that flop also feeds the core, the port shared a net with logic. The
stitching now puts a buffer of its own between the last flop and each scan
output (``scan_out_buffer_N``).

On this layout (commit 45ca38f, 9 banks, r07's grid) the flow's routed timing
read::

   func   worst slack max 149.71 tns max 0.00 worst slack min 13.10 tns min 0.00 hold buffers 1736
   mbist  worst slack max 113.97 tns max 0.00 worst slack min 13.10 tns min 0.00 hold buffers 1736
   shift  worst slack max 403.40 tns max 0.00 worst slack min 13.10 tns min 0.00 hold buffers 1736

and the project's own checks passed on the final netlist (``make check-own``):
SLVT 1.1% of cells, hold buffers 1.56% of cell area, chains 621 to 622 flops,
scan shift, MBIST of all 13 macros and the four-state reset run.

A whole sign-off was started on this layout and stopped after 33 minutes,
when r09 changed the scan enable tree; the checks done by then (lock, placement,
size, structure, design, grid, crossings, LVS, routing, macros) had passed.

The MBIST variant (``-D workload=mbist``) ran with ``--only power,ir``::

   PASS  ir           2 of 2 items passed, 1024 s
   figures: power_mw=60.462

.. list-table::
   :header-rows: 1

   * - Figure
     - Flood (r07)
     - MBIST run
   * - Power
     - 60.0 mW
     - 60.5 mW
   * - Macro power
     - 42.5 mW
     - 45.6 mW
   * - Workload
     - 5.4 us
     - 22.2 us
   * - IR drop, worst rail
     - 0.82% (5.8 mV)
     - 0.90% (6.3 mV)

The bench's MBIST run spends most of its 22 us in TAP accesses at 25 MHz and
in reset, and runs March C- twice for 3.2 us, so its average holds the macros'
clock energy at about a third of the full figure. With all 13 macros clocked on
every cycle (2.15 mW each, 28 mW) the power would be about 78 mW and, since
static drop is linear in power, the drop about 1.2% (estimate, not run). A
window on the MBIST runs needs the bench to print their start and end as
figures, which it does not yet.
