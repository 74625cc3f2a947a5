r25: release 1.1.1 as a new layout, with the response-order repair
===================================================================

Release 1.1 let a response retire a request accepted after it. With
``cpl_ready`` low, a duplicate of a finished operation's response (or a stray
response) waited in the response input behind other responses, a new
request with its key was checked only against the response next in line and
was written, and the duplicate then retired it with its own result. An aged
request did the same through the other door: it held back the response in
line even when that response had come first. The RTL now makes each request
count the responses in the response input when it is staged, and wait, while
that count is not 0, for every queued response with its home index; the aged
insert waits for those earlier responses too and holds back only later ones
(commits 339165d and 4e56bf5). The bench's hazards run ends with 54 ordering
cases (5d6a0b1). On the RTL before the repair 42 of them fail and the run
ends BENCH FAIL; on the repaired RTL all pass, and the hazards run's own
figures are unchanged (insert wait 167, scanner wait 34, stream rate
0.9286). The pipeline model (2ab5b34) marks whether the response in line
came first; all six sizes pass and its new planted fault, the 1.1 aged rule,
is caught in 8 cycles. The aged insert's modelled bound rose from 7 to 10
cycles.

The layout is new, from synthesis on. These runs decided how it is built.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Layout
     - Result
   * - ``make final`` on the repaired RTL, then ``signoff --only slack``
     - first new layout
     - setup +34.5 ps, hold +15.7 ps
   * - whole sign-off with ``--record`` (not kept)
     - first new layout
     - FAIL on ``electrical``: ``port_buffers: 1 ports meet logic with no
       buffer or pad between: rty_ready``; every other check passed
   * - ``make handoff``, pins against release 1.1's
     - first new layout
     - ``lef_pins: FAIL, 358 pins differ``; ``check-view-timing`` missed by
       0.9 ps on ``req_data[25]``
   * - ``make final`` with ``flow/port_buffers.tcl`` and the pin plan
     - second
     - flow timing setup -27.2 ps (the flow's own timer); sign-off ``--only
       slack`` +88.0 ps setup, +15.0 ps hold; pins equal to 1.1's
   * - whole sign-off with ``--record`` (stopped at ``electrical``)
     - second
     - ``port_buffers`` failed again on ``rty_ready``
   * - ``make final`` with the buffers kept from later repair
     - third
     - whole sign-off with ``--record``: SIGNOFF PASS, setup +82.4 ps, hold
       +15.2 ps; ``setup/func/TT`` started at the ``rsp_valid`` pin
   * - ``make final`` with the pin beat left out of the count
     - fourth (release 1.1.1)
     - see *Recorded* below

First, timing-driven global placement took out the buffer that
``buffer_ports`` had put behind ``rty_ready``, and sign-off's ``electrical``
check failed on the port. The placement hook now puts a buffer back at
every signal port that meets logic directly; the repair after the clock tree
took that buffer out again, so the hook's buffers are now kept from repair
and the hook runs once more after that repair. On this netlist it buffers
``rty_ready`` alone.

Second, the floorplan's ``place_pins`` placed each pin group within its
edge region by the netlist, and on the new netlist 358 pins moved within
their groups (``chk_req_data[0]`` from x = 20.352 to 22.272 um, for one). A
chip top that integrated release 1.1 would have had to route to them again.
``scripts/pin_plan.py`` now writes ``flow/pin_plan.tcl`` from release 1.1's
final DEF (a worktree of 753b27f built with ``make final``), and the
floorplan places those 808 signal pins before ``place_pins``. The new
layout's PINS section equals release 1.1's, the placed status aside, and
``lef_pins.py`` finds the hand-off LEF's 810 pins equal to release 1.1's.

Third, the first repair counted a response accepted at the pins in the
staging cycle, so the ``rsp_valid`` pin reached ``u_insert.s_ahead``
(``setup/func/TT``, +203 ps). It met timing, but the response pins are meant
to go straight into the capture register. That beat came after the staged
request anyway, since the request input takes two cycles, so it is no
longer counted.

Recorded
--------

The fourth layout (``make final THREADS=8`` on commit 4e56bf5, the flow's
own timing after its ECO stage setup +35.7 ps and hold +9.5 ps, no cell
changed by that stage) was run whole with ``--record``::

   signoff run signoff/ort.toml -D build=build/ort -j 8 --record
   signoff run signoff/ort.toml -D build=build/ort -D workload=mbist -D window=mbist_march -j 8 --record

The main run ended ``SIGNOFF PASS ort-workload: 28 passed`` (frozen,
antenna, rebuilt, levels, faults and record not applicable) in about 31
minutes. The MBIST variant ended ``SIGNOFF PASS ort-mbist: 28 passed`` in about 43 minutes, IR drop VDD 1.17% and VSS 1.32% at 83.2 mW. Both wrote their figures into ``runs/signoff.csv``.
Lines from the main run's report:

.. code-block:: text

   setup/func/SS   0.093519 ns, u_timeout.pointer_index[3] to u_timeout.pointer_index[1]
   setup/mbist/SS  0.095706 ns, u_regs.counters[1] to u_regs.counters[31]
   setup/shift/SS  0.42237 ns, u_apb.address_q[4] to u_regs.rdata_q[4]
   hold/func/FF    0.011295 ns, scan_in[5] to u_home_bank[7].u_bank_state.valid[117]/SI
   ir drop/VDD     0.80743 % (at most 2.4), 5.65 mV at u_home_bank[4].u_sram.u_macro
   ir drop/VSS     0.87943 % (at most 2.4), 6.16 mV at u_home_bank[7].u_sram.u_macro
   electrical      25 of 25 items passed
   mutants all     27 of 30 caught; control 18 of 20 caught
   coverage        lines 98.867 %, branches 96.95 %
   drc deck        ran 258 rules, 0 violations (64,027 stock markers)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r23)
     - Release 1.1.1 (r25)
   * - Setup, func at SS
     - +29.4 ps
     - +93.5 ps
   * - Hold, worst
     - +2.4 ps
     - +11.3 ps
   * - Cells synthesized, placed
     - 51,651, 60,212
     - 52,888, 60,620
   * - Cell area, utilization
     - 8,902 um2, 59.3%
     - 8,844 um2, 59.1%
   * - Wire length
     - 638,638 um
     - 627,463 um
   * - ``clk`` skew at the slow corner (``make clock-report``)
     - 48.6 ps
     - 28.1 ps
   * - Flood power, IR drop VDD / VSS
     - 63.6 mW, 0.82% / 0.88%
     - 62.6 mW, 0.81% / 0.88%
   * - MBIST power, IR drop VDD / VSS
     - 83.4 mW, 1.16% / 1.31%
     - 83.2 mW, 1.17% / 1.32%

The project's own checks of that final netlist (``make check-own
CHECK_STAGE=final``) passed: SLVT 3.1% of 60,620 cells, hold buffers 1.61%
of the cell area, chains of 625 or 626 flops (0.16%), scan shift through all
16 chains, MBIST on all 13 macros, no control output unknown after reset.
``make handoff`` wrote every view; ``check-view-pins``, ``check-tap-list``,
``check-handoff-scan`` and ``check-handoff-mbist`` passed, and
``check-view-timing`` failed::

   2444 port slacks compared, largest error -6.8 ps (req_data[31], setup at slow)
   MISS req_data[31] slow: setup slack 277.7 ps in the view, 284.5 in the block, 284.5 without its credit

with 14 such lines on eight ``req_data`` inputs, four of them hold slacks at
which the view is the more optimistic (by up to 6.4 ps, at 98 ps of slack
and more). On the second and third layouts the same check had passed (largest
errors 3.3 and 2.8 ps), and on the first it had missed by 0.9 ps, so the
error of these inputs' views moves with the layout. ``lef_pins.py`` found the LEF's
810 pins equal to release 1.1's.

Not done
--------

- DRC ran on the default 72 windows only; no other seeds were drawn on this
  layout.
- The hand-off's ``check-view-timing`` fails on the release layout (see
  *Integration notes*, *Checks of the hand-off*). No fix was tried.
