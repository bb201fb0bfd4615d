Pool, eighteenth run: the band below the banks, and the enable looked up ahead
==============================================================================

A full pool build from synthesis at commit fc17d4b (``make pool-groute``,
then ``make pool-route``, ten threads), with the views of the tenth slice
run's final database, each corner written in a session of its own. Over the
seventeenth run it carries two changes:

- the arbiter reads the held best channel's enable from a flop that looks it
  up a cycle ahead in the AXI register (commit a253804; assertion
  ``enable_lookup_ahead``), for the enable copy's paths through the check
  before the grant, which missed setup by 6.6 to 7.1 ps at the seventeenth
  run's global route;
- a density limit of 50% on the 16.2 um band below the two bank columns
  (``neck_density``, commit fc17d4b).

The cause
---------

The seventeenth run's detailed route stood at 951 markers after twenty
iterations, 887 of them in 15 x 14 um at x = 284 to 299 um and y = 72 to
86 um, under the east column's lower bank and 2 to 17 um below its edge
(the router's twentieth report, binned by 10 um): 503 end-of-line keep-out,
154 short, 114 end-of-line spacing and 104 metal spacing markers, 352 on
M2, 265 on M4. The cells there, read from the global route's database,
were the engines' visit-count multiplexers: 318 OA22x2, 138 BUFx2 select
buffers, 108 engine flops and AND4 and OR4 gates, at 57% to 75% of the area
with some 3,000 pins per 100 um2. The limit over the channel's mouth (x =
262 to 282 um) had not reached them.

Synthesis and placement
-----------------------

74,969 cells and 15,617.3 um2 (seventeenth: 75,370 and 15,659.6). The
outline at 56% gives a spine 105.462 um wide and a die of 543.780 x 279.720
um (152,106.1 um2, against the goal of 149,615). The flop pull moved 131
flops (8,391 um). The whole build to the detailed placement took eight
minutes.

Cell area in 10 um bins at detailed placement, below the bank columns (x =
240 to 300 um): 20% to 27% at y = 80 um and 39% to 53% at y = 70 um
(seventeenth run, global route: 36% to 63% and 73% to 80%); the bins east
and west of the band rose to 70% to 78%. The placement repair ended at
+0.1 ps at SS (-177.8 ps before it; seventeenth run -11.9 ps).

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - SS and FF estimates
     - seventeenth run
     - eighteenth run
   * - setup after the tree's first repair
     - -35.8 ps
     - -31.9 ps
   * - hold at FF after its repair
     - +4.1 ps
     - +4.5 ps
   * - setup after the tree's last repair
     - -29.6 ps
     - -74.5 ps (TNS -0.28 ns; ``scan_out[4]`` from slice 4)
   * - setup at global route, before and after its repair
     - -99.6, -26.4 ps
     - -123.4, -45.3 ps (TNS -5.05 ns)
   * - hold at FF before and after its repair
     - -35.1, -12.3 ps
     - -70.7, -22.7 ps
   * - setup at SS after the hold repairs
     - -158.0 ps
     - -124.8 ps (366 endpoints)
   * - setup at SS after the removal of the hold cells that cost it
     - -18.9 ps (13 cells)
     - -145.2 ps after removing 26 cells, -18.8 ps (TNS -0.16 ns) after
       the setup repair that follows
   * - hold before the hold ECO (FF, SS)
     - -5.0 ps, +7.9 ps
     - -97.9 ps, -108.4 ps
   * - delay cells of the hold ECO (function, shift)
     - 144, 4
     - 335, 5
   * - overflow
     - 0
     - 0 (19.80% of the resources)

The global route's balance took two stages out of the spine's root line
(29.5 ps each), since its latest flop stood at 608.7 ps against the 565 ps
that the insertion limit less its margin allows; the spine's mean moved
from 508.3 to 416.8 ps at SS before the leaves were evened, and ended at
470.3 ps with flops from 86.3 to 589.6 ps, while the slice clock pins stand
at 255.9 to 271.1 ps (slice flops expected at 567.8 to 582.9 ps). In the
seventeenth run the balance changed no stage and the spine's mean stood at
533.8 ps, so the spine's flops now stand about 100 ps ahead of the slices'.
The hold misses before the ECO were larger than in the seventeenth run at
both corners; of its 341 cells, 80 went to the slice port registers'
payload inputs (``pl_data``), 44 to the ingress entries (-97.9 ps at FF the
worst), and the rest to single endpoints across the spine. Which part of
the larger misses the trimmed root line causes was not measured.

A timing probe of the global route's final database (with the hold ECO's
cells, one corner a session, the function SDC, global-route estimates):

- SS setup: -16.4 ps, 78 endpoints, from the arbiter's result and the
  event register into the engines (``visit_left``, ``next_onehot``,
  ``idle_count``), from the enable copy into the engines and the channel
  table, and ``scan_out[4]`` (-16.3 ps) through slice 4; SS hold: none.
- FF setup: none; FF hold: -12.2 ps, 13 endpoints, ten of them scan inputs
  (``SI``), which sign-off times in shift, and two data pins at -3.3 ps
  (``forward_data`` into a slice port's ``pl_data``).

Detailed route
--------------

The first detailed route started at 13:50 UTC from this database (``make
pool-route``, ten threads, the rule's four-hour time-out). Its first
iteration left 69,869 markers (seventeenth run: 67,050). At 14:18 UTC, 30%
into the second iteration, the kernel's out-of-memory killer stopped the
router at 34.6 GB resident, while the pool's bench, coverage and mutant
builds ran beside it. The route started again at 14:45 UTC with nothing
else large on the machine; the mutant run was stopped and has not run on
this RTL.

Violations after each iteration of the second start, against the
seventeenth run's:

.. code-block:: text

   eighteenth   69869 24872 23021 5321 2568 1839 1309 1018 929 764
                  438   313   200  133   71   50   35   45  30  30
                   30    10 (six times) 6 (five times) 4 4 4
                    3 (fourteen times, to the fiftieth iteration at 17:30 UTC)
   seventeenth  67050 23870 22580 5863 3253 2344 1896 1741 1316 1195
                  760   655   623  598  389  373

The router's report after its fifth iteration (1,839 markers) places 565
of them at x = 300 to 310 um and 748 at x = 230 to 250 um, both at y = 80
to 90 um: east and west of the band, beside its ends, no longer under the
east bank. The cells there are the same kind as before, read from the
global route's database: 258 OA22x2, 78 AND4x1, 57 BUFx2 and 36 flops in
12 x 12 um east of the band, 285 OA22x2 and 124 BUFx2 west of it. The
limit moved the visit-count multiplexers sideways and split them into
smaller clusters; after the tenth iteration the three clusters held 396 of
438 markers. Each engine's ``visit_count`` is an AND-OR selection of one
channel's 5-bit staged-word count out of 64 (``cwa_dispatch_slice``), eight
such selections fed by the same 320 bits, and at global placement the
spine's free area is 89% full (GPL-0019) once the soft limits of the strips,
the channel, the band and the edge strips have taken their share.

At 18:05 UTC the router was in its fifty-first iteration, still at 3
violations (two M3 spacings to the supply, one M2 short, at x = 236 to
241 um, y = 84 to 86 um, beside the band's west end). The rule's
``timeout`` process was stopped, so that the router goes on past the four
hours; make reports the stage as failed, and ``route.odb`` is written when
the router ends. Its fifty-first iteration took 40 minutes and the
fifty-second 8 seconds, both at 3; the fifty-third (stubborn tiles) had run
for more than half an hour at 19:05 UTC, still at 3. The session's end
stops the router before it ends, so this run has no routed database, and
its ECO, final stage, GDS and sign-off have not run.

Detailed route, second start (nineteenth session)
-------------------------------------------------

The rule now ends the pool's router after its 40th iteration
(``FLOW_ROUTE_END_ITER``, commit 9e0c916), since the first start held the
same three markers from its 36th iteration to its 53rd. ``make
pool-route`` ran again from the same global-route database at 19:17 UTC
(ten threads), with the nineteenth run's placement and tree beside it for
part of the time. Its first iteration left 69,869 markers, as in the first
start, and the counts followed the first start's to 3 after the 39th
iteration; the router ended after its 40th at 22:37 UTC with the same
three markers as before (two M3 spacings between signal wires and the via
stacks of the VDD and VSS straps on M5 at x = 239.1 and 241.5 um, one M2
short at x = 240.6 um, y = 84.9 to 86.7 um), after 3 h 16 min of router
time, 1,091,740 um of wire and 1,284,887 vias, peak memory 39.3 GB. The
cells around them are the engines' visit-count selection: OA22x2 and
AND4x1 cells packed between the two straps.

ECO, final stage and GDS
------------------------

``make pool-gds SLICE_ABSTRACT_SOURCE=final`` from the routed database
(22:38 to 22:48 UTC). The ECO's first round, threshold swaps alone against
the routed layout's own extraction at SS (``FLOW_ECO_CORNERS=slow``,
``FLOW_ECO_NO_ROUTE=1``), read setup -113.1 ps (TNS -51.85 ns) and made 379
swaps for setup and 22 for slew, which left -110.6 ps (TNS -35.33 ns); its
second round made 2 more. It left out 18 nets over the slew limit whose
drivers are SLVT already (each needs a buffer and new wires) and the six
nets of the router's markers, as the rule's ECO keeps every wire. The
global route's probe had read -16.4 ps on the same paths' estimates.

Sign-off and own checks
-----------------------

``signoff run signoff/cwa_pool.toml`` on the final files (mutants left
out; they read the RTL alone). A first start with twelve jobs, beside the
nineteenth run's global route and ``make checks-flat-timing``, was stopped
by the kernel's out-of-memory killer after eight minutes (the sign-off's own
process held 15 GB); the second ran alone with ten jobs, at commit 9e0c916.

Result, at 00:07 UTC::

    SIGNOFF FAIL cwa_pool (not signed off): 21 passed; failed: routing,
      lvs, clocks, electrical, record; open: ir, slack, goals; not
      applicable: frozen, antenna, rebuilt, faults; not run: mutants
    figures: setup_slack_ns=-0.11056 hold_slack_ns=-0.03134
      cell_area_um2=12756 power_mw=300.24 ir_drop_pct=2.13
      wire_length_um=1091740 drc_violations=0 router_violations=3

- Passed: design, bench (101.80 bits a cycle), coverage (99.06% of lines,
  98.88% of branches), gatesim, equiv, rtl, size, structure, crossings,
  placement, macros, grid, power, parasitics, corners, sdc, constrained,
  exceptions, levels, lock, and drc, whose deck ran on 319 of the die's
  1,595 windows, none of them holding the router's markers.
- routing: the router's three markers (two M3 spacings to the supply, one
  M2 short); lvs: that short, between ``net20366`` and ``net21377``.
- slack (open): setup -110.6 ps at SS in func (1,311 of 28,433 endpoints,
  TNS -35.26 ns), ``scan_out[0]`` -22.6 ps; hold -31.3 ps at FF in func
  (70) and shift (68), -11.5 ps at TT (4), output hold -0.8 ps.
- electrical: slew over the 320 ps limit at 74 pins at SS (worst 513.6
  ps), 45 at TT, 39 at FF; the ECO left 18 of those nets, whose drivers are
  SLVT already, without the buffer they need.
- clocks: port registers up to 50.8 ps from their clock's mean at SS
  against 48.8 ps (``u_ingress.entry_data[101]``, 3 of 432; 5 at TT and
  FF); clock slew 105.2 ps at TT against 60 at five payload-store
  ``bank_output`` registers.
- ir (open): VDD 2.02% (14.1 mV at the channel table's register file),
  VSS 2.13% (14.9 mV in slice 4), against 2%, with the denser grid.
- goals (open): the ingress rate (101.80 against 128 in the bench's own
  run) and the die area (152,106 um2 against 149,615).
- record: runs/signoff.csv held the twelfth run's figures; its pool rows
  were then written from this run's report.json.

signoff/pending now lists routing, lvs, clocks and electrical with these
figures.

The worst setup path at SS (-110.6 ps) runs from the arbiter's
``result_channel[0]`` through an INVx4 that drives 37 pins (50.4 fF, 127 ps
of slew) and 15 more cells into a dispatch engine's ``next_slot``. Its launching
flop sits behind a clock gate at 534.9 ps and the capturing flop at 413.1
ps: the global route's balance had taken two stages out of the spine's
root line for one late flop (see above), so the engines' flops stand about
120 ps ahead of the arbiter's result register. With the routed wire the
broadcast net's gates are slower than the global route's estimate gave.

Our own checks on the final files, with the tenth slice run's (the scan
shift, four-state and idle-power runs were not run on them):

- ``make checks-flat-timing FLAT_REQUIRE_FINAL=1`` (run beside the first
  sign-off start): FAIL. Func setup at SS -110.6 ps (1,336 endpoints, TNS
  -35.99 ns; -42.8 ps across the block boundary on 7 of 16 sides); func
  hold at FF -31.3 ps (78 endpoints), at SS +0.9 ps; shift hold at FF -62.2
  ps (115), at SS -1.3 ps (2).
- ``make checks-flat-clock FLAT_REQUIRE_FINAL=1``: FAIL. ``clk`` insertion
  up to 641.1 ps against 595 (a slice port's ``pl_data`` register in the
  spine); spine flops 94.5 to 641.1 ps, mean 507.2 ps; slice flops 552.1
  to 629.2 ps, each slice within 56.7 ps; ``axi_clk`` up to 485.1 ps with
  31.9 ps of skew, which passes.
- ``make checks-hold``, ``checks-slvt``, ``checks-utilization`` with
  ``TARGET_LEVEL=cwa_pool``: PASS. Hold buffers 4,152 cells, 410.8 um2 of
  12,755.5 um2 (3.22%); SLVT 9,688 of 87,089 cells (11.12%); utilization
  56.15%.

Next steps
----------

The nineteenth run (runs/pool_nineteenth_run.rst) carries the first two:

- the visit-count selection, counted in each engine from one shared
  selection and the payload store's writes and pops, which removes the
  cells around this run's markers;
- the global route's balance judged by the spine's mean against the
  slices' flops as well as by its latest flop, with late leaves lifted.

Open: a margin at global route, or a routed repair, for the about 95 ps
that the routed extraction reads over the global route's estimate on the
engines' paths; buffers for the nets over the slew limit, which the rule's
ECO leaves out.
