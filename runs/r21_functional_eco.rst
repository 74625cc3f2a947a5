r21: release 1.1 as a functional ECO on the routed 1.0 layout
==============================================================

Release 1.1 adds the age rule of *Bounded waits* to the RTL (commit
6dbdb16) and is to be built as an ECO on the routed release 1.0 database,
not as a new layout. These runs rebuilt the base, synthesized the 1.1 RTL,
and tried the patch and the layout stage. The release 1.1 layout was not
finished in this round.

The base
--------

``make base THREADS=8`` applied ``eco/rtl_1_0.patch`` to a copy of ``rtl/``
and ran the whole flow into ``build/ort/base`` in about 5 minutes. Its final
DEF, netlist and scan chains are byte for byte those of the release 1.0 tree
(1acccd5) built on the same machine a few minutes earlier with ``make final
THREADS=8``::

   a633939bf45ae8436d378623bbd378c4ffbe8f0768bec8220627958eba4546cc  ort.def
   ab736dc99c9b60d134e4518538a3114e16383a6198fd5e39755714c281bdbf12  ort.v
   f4181ec098b94b19e148ca2b01bc7380f9df946ff8388fdca852e8864f0db448  scan_chains.def

r20's own files were not kept after the machine was replaced, so the
comparison with r20 rests on r19 and r20 being byte-equal to each other and
on the flow being deterministic at a pinned thread count.

Synthesis of 1.1
----------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - 1.0 (base)
     - 50,690
     - 10,018
   * - 1.1
     - 51,550
     - 10,060

The 42 new registers are the four window counts (5 bits each), the aged
insert's valid bit, entry, bank and index, the turn bit, and the scanner's
count and aged bit. The other 818 cells are the new logic and the
synthesizer's different choices in the modules that changed.

The patch
---------

``scripts/eco_patch.py`` pairs registers by name, simulates the routed
layout's netlist and the 1.1 netlist on the same random patterns, and
rebuilds every endpoint whose function differs, reusing layout nets whose
patterns match. 6,242 of the 11,629 endpoints change function, because three
control signals that fan out widely change: the insert engine's bank grant
(now refused to an aged scanner read), which sets the valid and chain bits
(4,608 endpoints) and the staging register's copies of them; the match
engine's take of the response in line (held by the aged insert's home),
which moves the response queue and the lookup records (about 900); and the
insert engine's choice, which loads its command register.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added
     - Cells removed
     - Its own check on fresh patterns
   * - Cones of every changed endpoint
     - 11,147 and 42 flops
     - 10,901
     - passed, 11,629 endpoints on 16,384 patterns
   * - Rewiring at the changed control nets, cones for the rest
     - 1,854 to 2,507 and 42 flops
     - 843 to 1,761
     - failed, 43 to 158 endpoints differ

The rewired patch failed because some nets that are almost always 0 or 1 on
random patterns (a 12-bit compare, say) matched unrelated nets, so the patch
reused the wrong net. Random patterns are not enough even for the cone
patch: a combinational equivalence proof (the open synthesis suite's
``cec`` on the patched layout netlist against the 1.1 netlist, registers cut
by name) found it NOT EQUIVALENT, one valid or chain bit of a home bank at a
time (``u_home_bank[8].u_bank_state.valid[254]``,
``u_home_bank[0].u_bank_state.chain[214]`` and others over eight rounds of
proof and repair), because a pattern that sets one particular bank and index
is rare. The script's own check had passed each of those patches on 16,384
fresh patterns, so it must not be taken as a proof.

The layout stage
----------------

``flow/functional_eco.tcl`` read the base's routed database, applied a
patch, placed the new cells in free sites beside the cells they join (fill
cells removed for room, 1.0 cells locked), stitched the new flops into the
shortest scan chains, rerouted the touched nets and repaired timing. On a
small test change (the ``ID`` version, an 8-bit register and a 4-bit
counter) the patch added 148 cells and 12 scan flops and removed 94, and it
was proved equal to the target after one round of counterexamples. The
layout stage displaced no cell, left no route violation, stitched the flops
so that the chains went from 621 to 622 flops to 621 to 626 (0.8% spread),
and ended with its own timing at setup +51.0 ps and hold +18.1 ps after 55
hold buffers (the flow's all-modes SDC, which reads lower than sign-off).
The final stage then wrote DEF, netlist and GDS, about 11.5 minutes in all.
Its fault target, which drops one endpoint's rewiring from the patch, failed
both the pattern check and the proof.

With the 11,147-cell patch it rerouted 23,493 nets in 56 minutes, and setup
read -4,333.7 ps after routing and -624.9 ps after repair, with 3,249
endpoints failing. The new cells could not all stand beside the logic they
join, so that patch was set aside.

For scale, the 1.1 RTL through the whole flow as a new layout (not the
release path, which must keep the 1.0 placement) gave sign-off ``slack`` at
setup +95.0 ps (func, mbist, jtag), +383.0 ps (shift) and hold +18.4 ps in
every mode (``signoff run --only slack``, 84 of 84 items passed), against
+135.5 ps and +17.3 ps for release 1.0 in r20.

Left open
---------

- A patch that is proved equal to the 1.1 netlist and is ECO-sized. The
  rewiring has to take the decoders of set and clear index into account,
  with patterns aimed at them or a proof for each reused net. Most of the
  cone patch's cells go to three places: the staging register's copies of
  the valid and chain bits (a 2,304-to-1 read, about 3,100 cells), the set
  and clear of every valid and chain bit (about 5,400), and the response
  queue and lookup records (about 900). Writing the 1.1 RTL so that each
  change enters through one net that synthesis keeps (the per-bank insert
  grant, the match engine's take of the response in line) would let the
  patch rewire those nets instead of rebuilding what they feed.
- The patch's proof on the small test change took 379 s a round with
  yosys-abc; the equivalence tool ended INCONCLUSIVE on patched netlists at
  its 900 s budget, which sign-off's own checks may meet as well.
- The ECO's layout, its frozen figures, ``make paths`` on it and the DRC
  draws over its new cells.
- The whole runs with ``--record`` for each configuration, the release run
  and the hand-off from 1.1.
