Integration notes
=================

``ort`` is delivered as a hard macro for the chip top, one instance per port
of the NIC. It is a rectangle of 235.386 x 147.150 um, 1.6 wide to 1 high,
with every signal pin on its edge and its supply taken from the bump array
above it. The block uses every metal layer, M1 to M7 for signals and M8 and
M9 for its supply mesh, so the top routes nothing across it. The ports,
registers and behaviour are specified in *Interface of ort*, and the
floorplan, clocking and budgets in *Architecture of ort*.

Figures below come from the runs named beside them (``runs/``). Every figure
that involves an SRAM rests on the SRAMs' typical-only Liberty, derated by
10% at both corners, and on the specification's estimate of their power, so
those figures are estimates.

Release 1.1.2
-------------

Release 1.1.2 has the RTL of release 1.1.1 and a new layout of it, in which
every input but the clocks has its first cell at its pin. Release 1.1.1 changed behaviour only
where responses and requests meet on one key: a response never retires a
request accepted in the same cycle or later (*Interface of ort*, section
*Matching a response*). Release 1.1 could let a duplicate or stray response
that still waited in the response input retire a new request with its key,
with the duplicate's result. Both 1.1.1 and 1.1.2 are new layouts from
synthesis on, not ECOs. The floorplan places every signal pin where release
1.1 has it (a pin plan taken from release 1.1's layout), so the hand-off
LEF's 810 pins equal those of releases 1.1.1, 1.1 and 1.0 in name, order and
shape. The outline, macro places, layers and supply grid come from the same
scripts as before. Inside, every cell is placed and routed again, so the scan
chains, the timing views and every figure below that comes from the layout
are new; they were measured on release 1.1.2's layout (runs r27 and r28).
The port budgets are unchanged. The chip top will see these changes since
release 1.0:

- A response that arrives while the completion port is held can no longer
  retire a request with its key that was accepted after it. A request with
  the key of a response that still waits in the block is written only after
  that response's lookup, so it may wait a few cycles longer.
- A new insert and the timeout scanner no longer wait without bound while
  responses stream to one home bank (release 1.1). Under an unbroken stream
  to one bank, one response a cycle with ``cpl_ready`` and ``rty_ready``
  high, the request at position k of that bank's queue is written within
  40k + 8 cycles of the queue's first request being offered, the scanner
  waits at most 44 cycles at one entry, and the stream keeps at least 0.889
  matches per cycle (*Architecture of ort*, section *Bounded waits*). With
  keys spread evenly nothing changes.
- ``rsp_ready`` can fall for a few cycles while the completion port is ready:
  a request that has waited 16 cycles holds back later responses to its home
  index until it is written, and the response queue at the pins then fills.
  A response stream to one home index was already limited by that index's
  lock to about one match in four cycles.
- The ``ID`` register reads 0x0A7E_0200 + ``NUM_BANKS`` (version 2), as in
  release 1.1, so software can tell 1.1, 1.1.1 and 1.1.2 from 1.0, but not
  from each other.
- Each input of the timing views has a pin capacitance of at most 3.6 fF
  (``apb_pwdata[0]``), since the wire from the pin to the first cell is a
  few micrometres long; in release 1.1.1 it reached 19.1 fF
  (``req_data[31]``). The top's drivers see that load.

Hand-off
--------

``make handoff`` builds every view from the final layout into
``build/ort/handoff`` and then checks them (see *Checks of the hand-off*).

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
     - Timing views of the functional mode, one corner each, written without
       the ports' drivers and loads
   * - ``ort.v``
     - Final netlist, without tap and filler cells
   * - ``ort_slow.spef``, ``ort_fast.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction rules,
       so both come from the same extraction and differ only in node numbers.
   * - ``sdc/ort_MODE.sdc``
     - Constraints of each mode (``func``, ``shift``, ``mbist``, ``jtag``),
       written flat from the final layout, with the ports' drivers and loads
       as signed off
   * - ``ort_scan_chains.def``
     - The sixteen scan chains in DEF ``SCANCHAINS`` form, flop by flop
   * - ``ort_tap_instructions.txt``
     - TAP instructions and data registers, generated from the TAP table of
       *Interface of ort*

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 235.386 x 147.150 um (34,637 um2), fixed at RTL freeze
   * - Core
     - 231.066 x 142.830 um, 2.16 um inside the die
   * - Signal layers
     - M1 to M7
   * - Supply
     - M8 and M9 mesh, ``VDD`` and ``VSS`` pins as 38 M9 straps each
   * - Obstructions in the LEF
     - M1 to M9 over the whole outline, outside the pins
   * - Routing over the block
     - None: the top reaches the block only at its pins and its M9 straps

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
the block the smaller part of the period.

Clocks
------

``clk`` (800 MHz), ``pclk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous
to each other in every mode but scan shift, where the tester drives ``clk``
and ``pclk`` in phase at 100 MHz. Each has its own clock tree inside the
block. The figures below were measured on release 1.1.2's final layout by
``make clock-report`` (run r27; release 1.0's are in run r14, release 1.1's
in r23, release 1.1.1's in r25), in the functional mode, from the clock pin
to the registers' clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest, ps
     - Mean, ps
     - Latest, ps
     - Skew, ps
   * - ``clk``
     - slow
     - 9,936
     - 296.9
     - 309.1
     - 327.4
     - 30.4
   * - ``clk``
     - fast
     - 9,936
     - 160.4
     - 167.3
     - 175.0
     - 14.6
   * - ``pclk``
     - slow
     - 73
     - 118.1
     - 119.6
     - 120.3
     - 2.1
   * - ``pclk``
     - fast
     - 73
     - 61.5
     - 63.9
     - 64.7
     - 3.2
   * - ``tck``
     - slow
     - 65
     - 132.5
     - 133.1
     - 133.5
     - 0.9
   * - ``tck``
     - fast
     - 65
     - 71.2
     - 72.2
     - 72.8
     - 1.6

The SRAM clock pins are clocked 45.3 to 62.6 ps ahead of the registers' mean
at the slow corner, so that their 55 ps input hold is met largely by skew.
The registers behind each port group arrive within 14.8 ps of their clock's
mean at the slow corner (``cpl_*``).

The port budgets count from the mean clock arrival at the block's registers.
The top therefore balances its tree to the ``clk`` pin so that the
registers that face the block are clocked the block's insertion delay later
than the pin, 309 ps at the slow corner and 167 ps at the fast corner. The
timing views carry this latency in their arcs, so a top that is timed with
the views and a propagated clock sees it without further settings. Each
clock's budgets refer to one register near the mean, chosen at each corner,
which the clock reaches at these times after its edge at the input of the
port's driver:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Early, ps
     - Late, ps
   * - ``clk``
     - slow
     - ``u_insert.aged_bank[0]``
     - 277.9
     - 323.6
   * - ``clk``
     - fast
     - ``u_cpl_out.head_data[100]``
     - 150.5
     - 174.6
   * - ``pclk``
     - slow
     - ``u_apb.prdata_q[12]``
     - 109.4
     - 127.0
   * - ``pclk``
     - fast
     - ``u_apb.prdata_q[12]``
     - 57.1
     - 66.0
   * - ``tck``
     - slow
     - ``u_tap.u_status_sync.sync_meta[1]``
     - 124.6
     - 142.0
   * - ``tck``
     - fast
     - ``u_tap.u_status_sync.sync_meta[1]``
     - 67.3
     - 76.6

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival at
the block's registers to the pin for inputs and from the pin to the next
register for outputs. Minimum delays are 0 ns in every mode. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist``, ``jtag``
     - ``shift``
   * - ``req_valid``, ``req_data``, ``rty_ready`` in; ``req_ready``,
       ``rty_valid``, ``rty_data`` out
     - ``clk``
     - 560 ps
     - 5 ns
   * - ``rsp_valid``, ``rsp_data`` in; ``rsp_ready`` out
     - ``clk``
     - 810 ps
     - 5 ns
   * - ``cpl_ready`` in; ``cpl_valid``, ``cpl_data`` out
     - ``clk``
     - 625 ps
     - 5 ns
   * - ``chk_*``, both ways
     - ``clk``
     - 500 ps
     - 5 ns
   * - ``apb_*``, both ways
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``tms``, ``tdi`` in
     - ``tck``
     - 20 ns
     - 20 ns
   * - ``tdo`` out, launched on the falling edge
     - ``tck``
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_en``, ``test_mode`` in; ``scan_out`` out
     - ``clk``
     - 625 ps
     - 5 ns

Timing views
------------

The Liberty views are written from the functional mode's constraints, one
corner a session. The session sets ``timing_view``, and the mode SDC then
leaves out the ports' drivers and loads (``constraints/boundary.sdc``),
because a driving cell in the block would be counted into every arc of the
view. The top brings its own drivers and loads.

The views' setup and hold arcs contain the block's 5% OCV derates, but their
clock-to-output arcs are nominal, because the view writer derates only the
checks. Views written with and without the derates differed by up to 37 ps in
the checks and not at all in the output arcs. The top must therefore derate
the ``ort`` instance's cell delays (0.95 early, 1.05 late) as it derates its
own cells, and leave its checks alone. In a trial with the checks derated as
well, hold read up to 9.6 ps better than in the block.

Only the functional mode has timing views. The test modes are timed in the
block alone, with the mode SDCs of the hand-off.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are active low and may be asserted at
any time. ``rst_n`` and ``presetn`` are synchronized inside the block for
assertion and release alike, so ``clk`` or ``pclk`` must run for the domain
to enter reset, and their release needs no timing at the top. ``trst_n`` is
asynchronous at the TAP and is released with ``tms`` high, as IEEE 1149.1
asks.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Empties the table and the cache, the pipelines and the output queues,
       returns every core register and counter to its reset value and clears
       the MBIST status. The core is in reset from the third rising edge of
       ``clk`` after ``rst_n`` falls until the third after it rises, and
       ``req_ready``, ``rsp_ready``, ``chk_req_ready``, ``cpl_valid``,
       ``rty_valid`` and ``chk_rsp_valid`` are low meanwhile. APB accesses in
       that time complete with ``apb_pslverr``, and for 64 core cycles after
       the release.
   * - ``presetn``
     - Returns the APB slave to idle, with ``apb_pready`` low. The core and
       its registers are not affected.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with IDCODE selected. A running
       MBIST goes on, and its status stays readable.

In functional use ``test_mode`` and ``scan_en`` are tied low, ``scan_in`` may
be tied off and ``scan_out`` left open.

Power
-----

The block takes ``VDD`` and ``VSS`` from the bump array at 50 um pitch over
it, through its own M8 and M9 mesh. The bumps stand on a 50 um grid from
(25 um, 25 um) at the block's lower-left corner, ``VDD`` and ``VSS`` in a
checkerboard, and each feeds the M9 straps under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps, at (x, y) in um from the block's lower-left corner
   * - ``VDD``
     - (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
       (125, 125), (225, 125)
   * - ``VSS``
     - (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125),
       (175, 125)

Power and drop were measured by the sign-off command's ``power`` and ``ir``
checks on release 1.1.2's final layout in its record runs (r27; release
1.1.1's figures are in run r25, release 1.1's in r23, release 1.0's in r16
and r20), at the typical corner and 0.7 V, with
activity from a window of each bench run: the steady state of the request and
response flood with the scanner running (3.5 us), and the March phase of
MBIST with all thirteen macros clocked on every cycle (3.2 us). The macros'
power is the specification's estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Current per rail
     - ``VDD`` drop
     - ``VSS`` drop
     - Worst rail at 1.25 times the power
   * - Flood
     - 62.6 mW
     - 89 mA
     - 0.81%
     - 0.88%
     - 1.10% (112 mA)
   * - MBIST March phase
     - 83.1 mW
     - 119 mA
     - 1.17%
     - 1.32%
     - 1.64% (148 mA)

The worst drop lies at two home banks between bumps: ``VDD`` at home bank 4
in the north row, ``VSS`` at home bank 7 in the south row.

The requirement allows 3% of static drop per rail at 1.25 times the power,
and the levels' drops add. The block takes 1.10% of it in the flood and 1.64%
while MBIST runs, counted from ideal supplies at its bumps, so the top's grid,
the bumps and the package have 1.90% and 1.36% left.

Test
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``, 625 or 626 flops each (10,001
       scan flops), within 0.16% of each other (release 1.1.2, run r27)
   * - Shift
     - 100 MHz on ``clk`` and ``pclk`` in phase, ``test_mode`` and
       ``scan_en`` high, 626 cycles a load
   * - Lockup latches
     - 6 DLL latches (``scan_lockup_*``), on chains 8, 10 and 11 where they pass
       between ``clk`` and ``pclk`` flops
   * - Not on a chain
     - The TAP's flops and the reset synchronizers' flops
   * - Inversion
     - Every scan flop inverts, because ASAP7's scan flop has only an
       inverted output. ``ort_scan_chains.def`` lists the flops in order.
   * - ``scan_en``
     - Selects shift, and enables every clock gate, so every gated clock runs
       during shift
   * - ``test_mode``
     - High in every test mode. It gates nothing in the core.

MBIST runs March C- on all thirteen macros at once (10 operations a word,
2,560 ``clk`` cycles, 3.2 us at 800 MHz). The functional ports stop accepting
transfers while it runs, and the table and the cache are emptied, so it is
run with the block idle.

Over the TAP, with ``clk`` running and ``rst_n`` released:

1. Load ``MBIST_START`` (1000) into the 4-bit instruction register, and
   shift a 1 through its 1-bit data register. Update-DR starts MBIST.
2. Wait at least 2,600 ``clk`` cycles, then load ``MBIST_STATUS`` (1001) and
   shift out its ``NUM_BANKS`` + 6 bits (15 at 9 banks), least significant
   first: bit 0 done, bit 1 running, bits 2 + *i* the fail bit of macro *i*.
3. MBIST has passed when done is 1 and every fail bit is 0.

Over APB, the status register ``MBIST_STATUS`` (0x050) has the same bits.
A start is given over the TAP only. Macro numbers: home banks H0 to H8 are 0
to 8, overflow banks O0 and O1 are 9 and 10, cache ways D0 and D1 are 11 and
12. The done and fail bits stay until the next start or a core reset.

Checks of the hand-off
----------------------

``make handoff`` runs these checks after it has written the views, and
``make handoff-check-fault`` shows each failing on a planted fault.

For the timing views, each corner's Liberty and the LEF are read into a top of
one ``ort``, with the block's clocks, drivers, loads and port budgets, and the
outside registers on virtual clocks at the reference arrivals above. Every
port's setup and hold slack is compared with the flat block's at the same
corner (final database, its extracted parasitics, ``func.sdc``). Where the two
differ by more than a picosecond, the block takes credit for the clock path
that a port's register shares with the reference register of its budget. The
top cannot take it, because its own registers share with the block only the
clock ahead of the ``clk`` pin, so the views are more pessimistic than the
block, by up to 19.8 ps on a group's worst path (``rty_*`` setup, slow
corner, release 1.1.2; 30.0 ps in 1.1.1, 18.2 ps in 1.1, 28.3 ps in 1.0).
Without that credit, the check requires every port slack of the views to lie
within 5 ps of the block's. On release 1.1.2's views all 2,444 compared port
slacks do, the largest error being -2.0 ps (``rty_valid``, setup at the slow
corner, run r27). A view gives the wire from an input's pin to its first
cell only as a pin capacitance, where the block's timing sees the wire's
resistance shield the driver, so the flow keeps every input's first cell, a
buffer or an inverter, at its pin (within 19 um on release 1.1.2, clock
inputs aside).

The comparison of release 1.1.2's ``make handoff`` (run r27; release 1.1.1's
figures are in run r25, release 1.1's in r23, release 1.0's in r17 and r20),
in ps, on each group's worst path. The credit is
the clock reconvergence pessimism that the block removes on the group's
worst path.

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Setup, view
     - Setup, block
     - Credit
     - Hold, view
     - Hold, block
     - Credit
   * - ``req``
     - slow
     - 160.8
     - 159.7
     - 0.0
     - 131.3
     - 132.5
     - 0.0
   * - ``rty``
     - slow
     - 131.7
     - 151.5
     - 17.8
     - 101.2
     - 111.5
     - 11.0
   * - ``rsp``
     - slow
     - 159.4
     - 158.3
     - 0.0
     - 72.7
     - 74.0
     - 0.0
   * - ``cpl``
     - slow
     - 132.2
     - 131.2
     - 0.0
     - 78.6
     - 79.9
     - 0.0
   * - ``chk``
     - slow
     - 147.9
     - 146.9
     - 0.0
     - 61.5
     - 62.7
     - 0.0
   * - ``apb``
     - slow
     - 4445.5
     - 4444.6
     - 0.0
     - 69.0
     - 70.0
     - 0.0
   * - TAP
     - slow
     - 9761.4
     - 9772.2
     - 8.9
     - 69.0
     - 70.6
     - 0.0
   * - ``req``
     - fast
     - 401.7
     - 401.0
     - 0.0
     - 57.5
     - 58.3
     - 0.0
   * - ``rty``
     - fast
     - 373.4
     - 372.7
     - 0.0
     - 40.8
     - 45.7
     - 5.5
   * - ``rsp``
     - fast
     - 282.0
     - 282.3
     - 0.0
     - 23.8
     - 24.7
     - 0.0
   * - ``cpl``
     - fast
     - 336.0
     - 335.4
     - 0.0
     - 29.2
     - 30.0
     - 0.0
   * - ``chk``
     - fast
     - 409.3
     - 408.6
     - 0.0
     - 16.8
     - 17.7
     - 0.0
   * - ``apb``
     - fast
     - 4715.7
     - 4715.1
     - 0.0
     - 26.0
     - 26.7
     - 0.0
   * - TAP
     - fast
     - 9867.1
     - 9873.6
     - 4.7
     - 26.6
     - 27.8
     - 0.0

The LEF's pins must match the final DEF's pins and the GDS's pin shapes and
labels in name, layer and rectangle (810 pins, 882 rectangles on M4, M5 and
M9). The scan-shift and MBIST simulations run on the hand-off's own netlist
and scan-chain definition, and the MBIST testbench takes its TAP codes from
``ort_tap_instructions.txt``. A short script compares the list's codes,
register width and reset instruction with the TAP's RTL.

Estimates
---------

These figures rest on the SRAMs' typical-only Liberty, which sign-off and the
views derate by 10%, or on the specification's estimate of the SRAMs' power:

- every path that starts or ends at an SRAM, the chain hop among them, and
  the SRAMs' clock lead and hold;
- the SRAMs' part of the power and of the IR drop (2.5 mW per active 256x64
  macro and 4 mW per 256x128 macro at 800 MHz);
- the views' arcs of any port whose path passes through an SRAM.
