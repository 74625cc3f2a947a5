Integration notes
=================

``ort`` is delivered as a hard macro for the chip top, one per port of the
NIC. It is a rectangle about 235 x 147 um, 1.6 wide to 1 high, with every pin
on its edge and its supply taken from the bump array above it. The block uses
every metal layer, M1 to M7 for signals and M8 and M9 for its supply mesh, so
the top routes no signal across it.
The ports, registers and behaviour are specified in *Interface of ort*, and
the floorplan, clocking and budgets in *Architecture of ort*.

Hand-off
--------

``make handoff`` builds every view from the final layout into
``build/ort/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ort.gds``
     - Layout, with the SRAMs as empty cells named ``fakeram_256x64`` and
       ``fakeram_256x128``, to be filled by the kit's views at the top
   * - ``ort.lef``
     - Abstract: outline, pins and obstructions
   * - ``ort_slow.lib``, ``ort_fast.lib``
     - Timing views, one corner each, written with the functional mode's
       constraints and no port driving cell
   * - ``ort.v``
     - Final netlist, without tap and filler cells
   * - ``ort_slow.spef``, ``ort_fast.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction rules,
       so both come from the same extraction and differ only in node numbers.
   * - ``sdc/ort_MODE.sdc``
     - Constraints of each mode (``func``, ``shift``, ``mbist``, ``jtag``),
       written flat from the final layout
   * - ``ort_scan_chains.def``
     - The sixteen scan chains in DEF ``SCANCHAINS`` form, flop by flop
   * - ``ort_tap_instructions.txt``
     - TAP instructions and data registers, generated from the TAP table of
       *Interface of ort*

The views are written from a layout that is not signed off while
``signoff/pending`` lists misses, and the README says so. Figures of the SRAMs
rest on their typical-only Liberty and are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
   * - West
     - M4
     - ``rty_*`` in the lower part above the cache ways, ``req_*`` above it
   * - East
     - M4
     - ``cpl_*`` in the lower part, ``rsp_*`` above it, both between the
       overflow banks
   * - South
     - M5
     - ``chk_*`` below the cache ways, then ``apb_*``, ``pclk`` and
       ``presetn``, then ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``test_mode`` and ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``
       in pairs
   * - North
     - M5
     - ``clk`` and ``rst_n`` at the middle of the edge

The west and east edges face the request source and the shared receive
parser. The top should keep those wires short, because the east ports leave
the block the smaller part of the period (see the timing budgets of
*Architecture of ort*).

Clocks and resets
-----------------

``clk`` (800 MHz), ``pclk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous
to each other in every mode but scan shift, where the tester drives ``clk``
and ``pclk`` in phase at 100 MHz. Each has its own clock tree inside the
block. The port budgets of *Architecture of ort* count from the mean arrival
of the clock at the block's registers, so the top balances its tree to the
``clk`` pin against that latency as the timing views give it. The SRAM clock
pins inside the block are about 50 ps ahead of the registers, which the views
already contain.

``rst_n``, ``presetn`` and ``trst_n`` are active low and may be asserted at
any time. ``rst_n`` and ``presetn`` are synchronized inside the block, and
their release needs no timing at the top. ``trst_n`` is released with
``tms`` high, as IEEE 1149.1 asks.

In functional use ``test_mode`` and ``scan_en`` are tied low, ``scan_in`` may
be tied off and ``scan_out`` left open.

Test
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are in *Interface of ort* and in ``ort_tap_instructions.txt``.
MBIST of every SRAM is started with ``MBIST_START`` and read with
``MBIST_STATUS``, and the same status is readable over APB. Scan shift runs at
100 MHz with ``test_mode`` and ``scan_en`` high, through the chains of
``ort_scan_chains.def``. The chains invert at every scan flop, because ASAP7's
scan flop has only an inverted output, and hold a DLL lockup latch where they
pass between ``clk`` and ``pclk`` flops.
