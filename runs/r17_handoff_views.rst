r17: hand-off views without the ports' drivers, and their checks
================================================================

The timing views used to be written by a session that redefined
``set_driving_cell`` as an empty procedure. The ports' drivers and loads now
stand alone in ``constraints/boundary.sdc``, and the derates and the mean
clock arrival in ``constraints/analysis.sdc``. The flow SDC reads both, and
each mode SDC reads ``boundary.sdc`` only where ``timing_view`` is unset,
which the view session sets.

The layout must not move with that. ``make final`` on the new constraints
(4 threads, 8 min 26 s) gave a final DEF byte for byte equal to r12's, and
the synthesized netlist, the placed DEF, the final netlist, the scan chains,
both Liberty views, the LEF and the four mode SDCs of the hand-off were equal
too. A partial sign-off of the constraints (``--only
sdc,constrained,exceptions``) passed 40, 33 and 3 items, with r13's figures
(79,843 timed endpoints, 22 exceptions, 4,172 excepted endpoints).

``make handoff`` now checks the views after writing them, and ``make
handoff-check-fault`` shows each check failing on a planted fault. A
``make handoff`` on a clean build folder took 9 min 57 s and passed all
five checks:

- Timing views: each corner's Liberty and the LEF in a top of one ``ort``,
  against the flat block at that corner. All 2,444 port slacks of the views
  lie within 4.1 ps of the block's once the block's clock reconvergence
  credit is taken off (``req_data[4]`` setup, slow corner). The check allows
  5 ps. The credit itself makes the views up to 28.3 ps more pessimistic
  (``rty_*`` hold, slow corner). A slow view with ``cpl_valid``'s arcs 50 ps
  late failed, on that port alone (249.0 ps against 302.7 ps in the block).
  The check compares every port, because by group the same fault passed,
  ``cpl_valid`` not being its group's worst port.
- Pins: 810 pins, 882 rectangles on M4, M5 and M9, agree in name, layer and
  place between the LEF, the DEF and the GDS's shapes and labels. A LEF with
  ``rsp_valid`` moved by 0.5 um failed with 4 mismatches.
- TAP list: the codes, the register width and the reset instruction agree
  with the TAP's RTL. A list with ``MBIST_START`` as 1010 failed.
- Scan: chain lengths and the scan shift simulation on the hand-off's own
  netlist and chain definition, 16 chains of 621 or 622 flops (0.16%).
- MBIST: the netlist simulation with its TAP codes read from the hand-off's
  list passed on 13 macros, and failed with the wrong ``MBIST_START`` code
  ("MISS MBIST never ran").

The views' checks carry the 5% OCV but their clock-to-output arcs do not,
since the view writer derates only the checks. A top must derate the
instance's cell delays and leave its checks alone, which the integration
notes say. The reference arrivals that the port budgets count from are given
only in the integration notes and the check's own files, and no hand-off file
carries them in a form a tool reads. Only the functional mode has views. The
margin of the view check is thin: the largest error leaves 0.9 ps under the
tolerance.
