r19: first release run, SIGNOFF FAIL on the record alone
=========================================================

The first run toward release 1.0 took a clean clone of commit 07e5520 on a
newly booted machine with empty build folders, and ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` with an empty HOME. It started at
2026-12-21 09:09 and ended 76 min 10 s later: the flow from the RTL to the
final GDS in 4 min 28 s, the main sign-off run with the release bars in
56 min 8 s, the MBIST variant's power and IR in 13 min 10 s, and the
project's own checks of the final netlist after it. A ``make handoff`` and
``make handoff-check-fault`` ran in the same clone beside the main run.

Every check of the main run passed but one::

   FAIL  record       18 of 19 items passed, 0 s
         fail listed: 7 figures are not in runs/signoff.csv (--record writes them):
         bench_flood_end_ns, bench_flood_start_ns, bench_mbist_march_end_ns,
         bench_mbist_march_start_ns, bench_slot_race_inserts and 2 more
   SIGNOFF FAIL ort-workload (not signed off): 28 passed; failed: record;
         not applicable: frozen, antenna, rebuilt, levels, faults

The bench figures added for the power windows and the slot-race case (r16,
review row C1) had never been written to the sign-off record. No whole run
had been made since the bench gained them, and the partial runs of r16 to r18
and CI do not run the record check. The record also still held the bench's insert and match rates of
r11 (0.9971), within the 2% that the check allows of the present 0.9979.

``signoff run signoff/ort.toml --only bench --record`` (4 threads, bench
91 s) wrote the bench's eleven figures, and commit d8e40be holds the new
record and nothing else. The release was run again on that commit (r20).

The other results of this run equal r20's: every figure that both runs
report is the same, and the MBIST variant, the project's own checks and the
hand-off checks passed here as there.
