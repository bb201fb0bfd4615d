Release 1.0 runs
================

``signoff run --release`` applies the release bars: nothing may be open, so
every item that stands in signoff/pending fails. It was run at both levels
on the final files that the README's figures come from. Release 1.0 is not
declared: the slice passes its bars (tenth slice run), the pool does not,
and no ``make signoff`` from a clean checkout has run on these files (a
full rebuild of both levels takes longer than a session).

Slice
-----

``signoff run signoff/cwa_slice.toml --release -j 4`` on the tenth slice
run's final database and GDS, at commit 70004d7 (the run was built at
commit e7c1809 with the same slice sources):

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Every check passes under the release bars, record among them. The ninth
slice run's release run follows.

``signoff run signoff/cwa_slice.toml --release -j 3 --out
build/release/cwa_slice`` on the ninth slice run's final database and GDS,
started at commit eefcaa1 (the ninth run was built at commit 7f4f4bd):

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: bench_tail_latency_cycles=82 bench_codeword_period_cycles=668
      bench_park_restore_cycles=13 die_area_um2=13990 cell_area_um2=4863.7
      power_mw=30.205 setup_slack_ns=0.031015 hold_slack_ns=0.001735

Every check passes under the release bars, record among them: the slice
meets its release. The eighth slice run's release run, at commit d269096,
failed its goals on a die area of 14,004 um2 against 14,001.

Pool
----

``signoff run signoff/cwa_pool.toml --release -j 4 --out`` to a folder
outside ``build/signoff``, at commit 5e1204f on the tenth pool run after its
ECO, with the eighth slice run (not run again on the twelfth pool run, whose
ordinary sign-off is open on slack, IR and the goals, each of which the
release bars fail):

    SIGNOFF FAIL cwa_pool (not signed off): 24 passed; failed: ir, slack, clocks,
      electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Lock, placement, size, structure, design, crossings, equiv, grid, lvs,
parasitics, corners, coverage, power, routing, bench, macros, rtl,
exceptions, constrained, sdc, gatesim, mutants, drc and record pass. electrical,
slack, ir and clocks fail, since the release bars allow no pending row, on
the figures of the second full sign-off (setup -83.6 ps, hold -84.5 ps, 45
slew pins, IR drop 9.60%, port skew 53.3 ps); the goals fail on the ingress
rate and the die area, and levels on the slice, which is not signed off.

Hand-off
--------

``make handoff`` built every view of both levels from the final files of
the twelfth pool run after its ECO and the ninth slice run (fourteenth
session; the tenth and eighth runs before): eleven files a level in
``build/handoff/cwa_slice`` and ``build/handoff/cwa_pool``, each with its
manifest. The pool's timing views have no arcs at the 112 AXI4-Lite ports,
``scan_en``, ``test_mode``, ``scan_in[8]`` and ``scan_out[9]``, as the
manifest lists. The hand-off goes on from these best routed databases
while the pool's items stay open.
