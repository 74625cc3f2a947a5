r14: worst paths, risk paths and clock trees of the final layout
================================================================

We measured the final database of r12, the layout that r13 signed off, with
two new targets: ``make paths`` and ``make clock-report``
(``scripts/timing_report.mk``, ``flow/paths.tcl``, ``flow/clock_tree.tcl``,
``flow/final_spef.tcl``). They run on a copy of the build with
``THREADS=4``. The flow's own extraction of ``6_final.odb`` gives one SPEF for
both corners, and each mode and corner is then timed in a session of its own,
with the mode's SDC read from the project root. ``make paths`` took 49 s,
extraction included, and ``make clock-report`` 18 s, on a machine busy with
other jobs.

Every path meets its check. The worst setup slack at the slow corner is
114.2 ps in func and 105.2 ps in mbist, and the worst hold slack at the fast
corner is 17.1 ps in all four modes, on a scan input::

   114.2  u_timeout.pointer_index[2]$_SDFFE_PP0P_/QN -> u_timeout.pace_count[3]$_SDFFE_PP0P_/D
   105.2  u_timeout.pointer_index[2]$_SDFFE_PP0P_/QN -> u_timeout.request_index[3]$_DFFE_PP_/D
    17.1  scan_in[15] -> u_match.r_payload[1][27]$_DFFE_PP_/SI

These read lower than sign-off's, for two reasons. Our extraction gives 8.7%
more capacitance than sign-off's over the 59,994 nets that both hold, and with
sign-off's SPEF read in its place, func setup rises to 128.8 ps and mbist to
120.8 ps. The rest comes from the timer itself. On the same SPEF some AND-OR
cells read slower in the router's timer than in sign-off's, for example
``_063441_`` (OA332x1) on the mbist path at 94.4 ps against 83.9 ps. We have
not found why. Sign-off stays the reference, and these scripts err on the
safe side.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Check
     - Own extraction
     - Sign-off's SPEF
     - Sign-off (r13)
   * - Setup, func, slow
     - 114.2
     - 128.8
     - 135.5
   * - Setup, mbist, slow
     - 105.2
     - 120.8
     - 138.0
   * - Hold, every mode, fast
     - 17.1
     - 18.0
     - 17.3

Risk paths
----------

The known risks all have slack at the slow corner in func. Logic depth limits
the register and SRAM paths, and the input delay the port paths. On the chain hop, the SRAM's clock to output of 239.8 ps
(the typical 218 ps with the 10% derate) is the second part, and wires add
only 20 ps over 204 um. Two of its 11 cells are a buffer and an inverter. The two macros
are also clocked apart. Overflow bank 1 has a lead of 47.0 ps and home bank 2
only 23.8 ps, so the hop loses 62.6 ps to skew before 10.4 ps of reconvergence
credit. Its slack rests on a typical-only SRAM model and is an estimate. The
response inputs arrive at 1125 ps (the clock's mean latency, 810 ps of input
delay and the port driver), and three of their four buffers are hold buffers
(112 ps), which the hold check at the fast corner needs because the minimum
input delay is zero. The tightest stage between response in and completion out is the match engine's
issue stage, from ``u_match.i_index[1]`` to ``u_match.r_chain[1]`` through 20
cells.

.. list-table:: Risk paths, setup, func, slow corner, own extraction (ps, um)
   :header-rows: 1

   * - Path
     - Slack
     - Total
     - Launch
     - Cells
     - Cell delay
     - Wire delay
     - Distance
   * - Chain hop to overflow address
     - 282.7
     - 825.1
     - SRAM 239.8
     - 11
     - 565.9
     - 19.5
     - 204
   * - Chain hop to overflow enable
     - 329.4
     - 786.2
     - SRAM 239.8
     - 10
     - 487.3
     - 59.1
     - 120
   * - Key compare (home bits 23 to 0)
     - 254.0
     - 928.1
     - SRAM 239.8
     - 16
     - 623.1
     - 65.2
     - 189
   * - rsp inputs to first flop
     - 162.6
     - 1291.3
     - port 1125.1
     - 4
     - 164.0
     - 2.2
     - 36
   * - Registers to rsp_ready
     - 160.8
     - 220.2
     - flop 103.9
     - 2
     - 106.9
     - 9.4
     - 78
   * - u_rsp_in to registers
     - 240.4
     - 918.2
     - flop 102.6
     - 17
     - 775.6
     - 40.1
     - 67
   * - u_match to home address
     - 213.3
     - 886.6
     - flop 92.9
     - 14
     - 719.5
     - 74.2
     - 126
   * - u_match to u_match
     - 125.8
     - 1032.1
     - flop 102.4
     - 20
     - 886.8
     - 42.9
     - 44
   * - Registers to u_cpl_out
     - 426.1
     - 744.9
     - flop 94.3
     - 11
     - 621.1
     - 29.6
     - 73
   * - cpl_ready to registers
     - 200.4
     - 1231.0
     - port 937.4
     - 9
     - 280.1
     - 13.5
     - 96
   * - Registers to cpl outputs
     - 313.1
     - 238.2
     - flop 108.3
     - 2
     - 124.2
     - 5.7
     - 18

Clock trees
-----------

The mean arrival of clk at its 9,879 rising-edge registers is 278.3 ps at the
slow corner and 150.0 ps at the fast one, against sign-off's 277.65 ps and
150.23 ps. With sign-off's SPEF we read 277.6 ps and 150.2 ps, so the small
difference comes from the extraction alone. pclk and tck agree within 1.2 ps.
The SRAM clock pins lead the registers' mean by 23.8 to 51.7 ps at the slow
corner. The home banks sit at 23.8 to 33.4 ps, below the 50 ps that the tree
hook aims at, and the tree step's own log shows the same spread (23.7 to
53.6 ps), so routing did not move it. A level of the tree is about 45 ps.

.. list-table:: Clock arrival at register clock pins, midpoint of early and late (ps)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - clk, slow
     - 9879
     - 265.0
     - 278.3
     - 298.5
     - 33.5
   * - clk, fast
     - 9879
     - 141.8
     - 150.0
     - 156.4
     - 14.7
   * - pclk, slow
     - 73
     - 81.0
     - 81.5
     - 82.8
     - 1.8
   * - pclk, fast
     - 73
     - 41.8
     - 42.4
     - 43.3
     - 1.5
   * - tck, slow
     - 65
     - 114.3
     - 114.9
     - 116.1
     - 1.8
   * - tck, fast
     - 65
     - 58.7
     - 59.7
     - 61.8
     - 3.1

The port registers stay within 15.7 ps of their clock's mean (req\_, slow
corner), where sign-off's port skew is 14.2 ps and ours with its SPEF
14.3 ps::

   group  clock  registers      min      max   spread   offset
   rsp_   clk          110    265.5    280.1     14.7     12.9
   req_   clk           86    268.4    294.0     25.6     15.7
   cpl_   clk          290    266.8    280.8     14.0     11.5
   rty_   clk          162    266.9    279.4     12.4     11.4
   chk_   clk          504    268.7    281.0     12.3      9.7
   apb_   pclk          63     81.0     82.0      1.0      0.6

Checks of the scripts and what was left out
-------------------------------------------

``make paths-fault`` runs the func session with a home bank pattern that
matches nothing, and ``make clock-report-fault`` gives the clock report the
home banks alone (9 of 13 macros). Both sessions stop with an error and a
non-zero exit::

   Error: paths.tcl, 228 paths: nothing matches home bank macros u_home_bnk*.u_sram.u_macro
   Error: clock_tree.tcl, 58 clock_tree: u_home_bank*.u_sram.u_macro finds 9 macros, the database holds 13, 13 are expected

The risk paths are timed for setup in func only. In mbist the MBIST mux passes
the sequencer's address, so the hop is not timed there, and we did not time it
with the mux select left free. The netlist is flat, so the scripts name the
hop by its macro pins and do not check that a given mux cell lies on it. Cell
delays hold the load of their wires, so the wire column understates what
distance costs. The falling-edge register of tck (``u_tap.tdo_q``) is left
out of the clock figures, and the typical corner was not timed. The targets
read ``6_final.odb`` as it stands and do not rebuild it, so they measure a
stale database if the sources have changed since.
