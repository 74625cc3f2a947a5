r04: flow on the table RTL
==========================

The whole flow, synthesis to GDS, after the table RTL and the top had joined
the periphery, at ``NUM_BANKS`` = 8.

Log lines of the run::

   cells 46806
   Scan chains: 9408 flops in 16 chains of 588 to 588, 2 lockup latches
   func   worst slack max 87.15 tns max 0.00 worst slack min 1.97      (placed)
   mbist  worst slack max 61.26 tns max 0.00 worst slack min 7.71      (placed)
   [INFO RSZ-0032] Inserted 1273 hold buffers.
   Total          3731762        889849           23.85%             4 /  0 / 60
   [INFO RSZ-0032] Inserted 317 hold buffers.
   func   worst slack max 106.97 tns max 0.00 worst slack min -11.81   (routed)
   shift  worst slack max 486.22 tns max 0.00 worst slack min -20.55   (routed)

Placed timing was positive in every mode. The routed report read hold -8 to
-21 ps, mostly at SRAM data inputs. Its log shows why that figure cannot be
trusted::

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
   [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

The timing script extracted the routed wires but never read them back, so the
routed figures are those of the netlist without wires. r05 mended the script
and compared it with the sign-off command.

In this run the clock tree builder still balanced the SRAM clocks with the
registers, so the SRAM inputs needed hold buffers (146 of them in r05, which
kept this tree).
