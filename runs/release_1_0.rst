Release 1.0 runs
================

``signoff run --release`` applies the release bars: nothing may be open, so
every item that stands in signoff/pending fails. It was run at both levels
on the final files that the README's figures come from. Release 1.0 is not
declared: neither level passes its bars, and no ``make signoff`` from a
clean checkout has run on these files (a full rebuild of both levels takes
longer than a session).

Slice
-----

``signoff run signoff/cwa_slice.toml --release -j 4 --out
build/signoff/release_slice`` on the eighth slice run's final database and
GDS, with the slice files of commit d269096:

    SIGNOFF FAIL cwa_slice (not signed off): 28 passed; failed: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  goals        die_area_um2: 14004 (at most 14001)
    figures: setup_slack_ns=0.019439 hold_slack_ns=0.007193 cell_area_um2=4844.9 power_mw=30.041

Every check but the goals passes, record included. The die-area goal misses
by 2.8 um2: the outline was derived again at 54% after the RTL grew.

Pool
----

``signoff run signoff/cwa_pool.toml --release -j 4 --out`` to a folder
outside ``build/signoff``, at commit 5e1204f on the tenth pool run after its
ECO, with the eighth slice run:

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

``make handoff`` built every view of both levels from the same final files
(the tenth pool run after its ECO and the eighth slice run): eleven files a
level in ``build/handoff/cwa_slice`` and ``build/handoff/cwa_pool``, each
with its manifest. The hand-off goes on from these best routed databases
while the pool's items stay open.
