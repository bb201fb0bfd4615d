Pool, nineteenth run: counted staged words and the clock balance's trim
=========================================================================

A pool build from synthesis at the commits that count the engines' staged
words (``make pool-cts``, then ``make pool-groute``, ten threads), with the
views of the tenth slice run's final database. Over the eighteenth run it
carries two changes:

- each dispatch engine counts the staged words of its visit's and its next
  grant's channels from one shared selection of the granted channel's
  count and the payload store's writes and pops, in place of eight 5-bit
  and eight 1-bit selections out of the 64 counts (specification, Visit
  handover; assertions ``visit_count_copied``, ``next_count_copied``,
  ``next_has_word_copied``, ``grant_not_requested``);
- the clock balance takes a stage out of the spine's root line only while
  the spine's mean stays within 30 ps ahead of the slice flops'
  (``balance_mean_lead``), and a leaf whose latest flop stands over the
  insertion limit less its margin moves up one buffer
  (flow/scripts/cwa_pool/clock_balance.tcl).

The cause
---------

The seventeenth and eighteenth runs' detailed routes kept their last
markers among the engines' visit-count multiplexers: OA22x2 and AND4x1
cells fed by the same 320 bits of staged counts, first under the east bank
column (887 of 951 markers), then, with the band below the bank columns
held to 50%, beside the band's ends (the eighteenth run's last three, at
x = 237 to 242 um and y = 84 to 87 um, between two VDD straps on M5 whose
via stacks reach the M2 rails of every row).

RTL check
---------

The pool bench (``signoff run signoff/cwa_pool.toml --only design,bench``)
passes 12 of 12 runs, and every run's log, apart from Verilator's time
lines and the source path, is the same line for line as the bench's at
a253804 (101.80 bits a cycle, 18.39 cycles and 5.33 words a visit). Two
copies of the RTL with a fault were built and run the same way: with the
next grant's copy never taking ``grant_count`` every run that grants a
channel fails on ``next_count_copied``; with one bank's pops left out of
the visit's copy they fail on ``visit_count_copied``.

Synthesis and placement
-----------------------

74,002 cells and 15,474.3 um2 (eighteenth run: 74,969 and 15,617.3). The
outline at 56% gives a spine 104.760 um wide and a die of 543.078 x
279.720 um (151,909.8 um2). The global placer reads 88.7% of the free area
in use (eighteenth run 89%). The placement repair ended at +0.0 ps at SS
(-164.3 ps before it; eighteenth run +0.1 ps). The report's estimate:
setup -6.2 ps at SS (41 endpoints), 18.86% of the routing resources and
368 overflowing edges.

Two outlines for the die-area goal (149,615 um2) were placed beside it
from the same synthesis:

- 61% of the spine region (die 534.438 x 279.720 um): the global placer
  stops (GPL-0301), since the cells need 100.24% of the free area that the
  strips', channel's, band's and edge strips' density limits leave.
- 58.2%, edge strips of 1.08 um in place of 3.24 um and no band below the
  bank columns (die 534.762 x 279.720 um, 149,583.6 um2): it places, and
  the repair ends at +0.1 ps, but the report's estimate reads setup -150.4
  ps at SS (346 endpoints), all of them egress outputs (``eg*_valid``,
  ``eg*_data``), whose port buffers no longer find room beside the slices,
  and 23.74% of the routing resources with 1,318 overflowing edges.
  Neither was carried further.

Tree and global route
---------------------

``make pool-cts`` ran beside the eighteenth run's detailed route. The
tree's balance kept all four stages of the spine's root line: its latest
flop stood at 584.2 ps, over the 565 ps that the limit less its margin
allows, but a stage out would have put the spine's mean (538.7 ps) more
than 30 ps ahead of the slice flops' (553.2 ps); 117 late leaves moved up
one buffer instead (eighteenth run: one stage out, the mean at 500.3 ps).

.. list-table::
   :header-rows: 1

   * - SS and FF estimates
     - eighteenth run
     - nineteenth run
   * - setup after the tree's first repair
     - -31.9 ps
     - -54.7 ps (TNS -2.09 ns)
   * - hold at FF before and after its repair
     - not recorded, +4.5 ps
     - -76.1 ps, +2.8 ps
   * - setup after the tree's last repair
     - -74.5 ps (``scan_out[4]``)
     - -53.1 ps (TNS -0.14 ns, 5 endpoints; ``u_slice5/rst_n``)
   * - spine flops after the global route's balance
     - 80.2 to 510.2 ps, mean 416.8 ps (two stages out)
     - 176.8 to 595.0 ps, mean 535.5 ps (no stage out; 20 late leaves up)
   * - setup at global route before its repair
     - -123.4 ps
     - -60.2 ps (TNS -1.24 ns)

After the global route's balance the spine's flops stand at a mean of
541.0 ps and at most 589.7 ps, and the slices' flops at 573.8 to 590.2 ps
(their clock pins at 262.0 to 278.3 ps plus the view's latency).

The global route's stage (``make pool-groute``) first started at 22:38
UTC, beside the eighteenth run's ECO and final stage and then its
sign-off. At 22:56 UTC, in the repair after the first global route, the
machine's free memory fell under 3 GB and the stage was stopped so that the
sign-off could go on; the kernel's out-of-memory killer stopped the
sign-off's own process as well, which then ran again alone. The stage
started again at 23:52 UTC, beside the rest of that sign-off:

.. list-table::
   :header-rows: 1

   * - global route
     - eighteenth run
     - nineteenth run
   * - overflow, share of the resources
     - 0, 19.80%
     - 0, 17.47%
   * - setup at SS before and after its repair
     - -123.4, -45.3 ps
     - -60.2, -39.4 ps (TNS -0.26 ns)
   * - hold at FF before and after its repair
     - -70.7, -22.7 ps
     - -21.1, +1.0 ps
   * - setup at SS after the hold repairs
     - -124.8 ps
     - -88.0 ps
   * - setup at SS after the removal of the hold cells that cost it, and
       the repair that follows
     - -145.2 ps (26 cells), -18.8 ps
     - -33.1 ps (1 cell), -27.2 ps (TNS -0.04 ns)

Before the hold ECO the estimates read hold -15.1 ps at FF (112 endpoints
under 10 ps) and -19.3 ps at SS (3), and 2 shift endpoints under 10 ps
(eighteenth run: -97.9 and -108.4 ps); it placed 115 delay cells (113 in
function, 2 in shift; eighteenth run 341) and routed them globally. The
stage ended at 00:41 UTC with ``groute.odb``. No probe of that database,
no detailed route and no sign-off of this run have run.

The RTL's staged-word flags were later moved below the count copies in the
source (commit e16b738), as Icarus needs a signal declared before it is
read. The logic is the same and the pool bench prints the same figures,
but synthesis of the moved source gives 74,049 cells and 15,476.6 um2, a
different netlist from this run's 74,002: this run's databases belong to
commit ca933da, and a run of the committed RTL starts again from
synthesis.
