Pool, eleventh run
==================

The build folder was lost again, so the pool was built from synthesis on
the ninth slice run (``slice_ninth_run.rst``). Before the run, each open item
of the tenth run's sign-off that a rebuild can reach was changed at its
cause:

- Setup. The payload store registers each slice's target bank with the
  target's position, and a writing bank drops its grant after the
  arbitration (doc/specification.rst, RTL changes after the freeze). The
  spine synthesizes to 73,313 cells (74,954 before).
- Shift hold. The AXI tree's test-mode clock passes delay buffers that bring
  its edge to the divided edge's arrival at the test mux
  (``flow/scripts/cwa_pool/cts.tcl``).
- Function hold. The hold margin at FF is 25 ps (10 before), and global
  route ends with a hold repair at SS as well as at FF.
- Slew. The electrical repair keeps a 40% margin (30% before).
- Static IR drop. The M9 straps alternate between the rails every 5 um, so
  that every bump of the assumed grid stands over a strap of its own rail
  (before, pairs every 43.2 um left the spine's centre line without a VDD
  strap under any bump). ``make pool-bumps`` wrote the new feed points:
  each of the 50 VDD and 55 VSS bumps now feeds a strap under its centre.
- Clock. The spine's balance (``flow/scripts/cwa_pool/clock_balance.tcl``)
  runs on the finished tree and again at global route: it adds or removes
  stages of the spine's root line within the insertion limit, delays early
  leaves and lifts late ones by a buffer.
- Detailed route on ten threads (2 h 35 min on six in the tenth run).

Every figure here is the flow's own, at SS for setup and at FF for hold,
with placement parasitics and typical-only SRAM views: they are estimates.

Placement
---------

The outline, derived again at 56% of the spine's scan netlist, is 542.862 x
279.72 um (151,850.4 um2, against 152,227.0 in the tenth run and the goal of
149,615), with a spine 104.544 um wide. The placement repair, with ideal
clocks, took setup from -199.7 ps (1,682 endpoints) to -20.5 ps, at the
dispatch flags' drain counters; the tenth run's reached +0.07 ps.

First tree: views without wires
-------------------------------

The pool started on the slice's views from its routed database before the
ECO, which carried no wire (``slice_ninth_run.rst``): a slice clock-tree
path of 179.3 ps at SS instead of 315.3 ps. The tree was balanced to them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - figure at SS
   * - spine tree alone
     - flops 397.8 ps mean, 418.8 ps latest (tenth run: the spine's mean
       stood at 523.7 ps after the tree)
   * - trunks
     - 96.9 to 310.7 um, 2 to 6 repeaters; slice pins 244.4 to 259.5 ps
       after balancing (tenth run: 298.0 to 306.4 ps, flat)
   * - spine root line
     - no stage, since the slice flops seemed to lie at 367.6 to 427.6 ps
   * - after the trunks and the SRAM clocks
     - spine flops 466.0 ps mean, 524.2 ps latest, 82.3 ps of spread
       without the divider flop
   * - AXI tree
     - 494.1 ps mean on the spine root's output, its earliest tap
   * - AXI test mux
     - ``clk`` at A1 106.2 ps, the divided edge at B1 250.8 ps; five
       BUFx4 on A1 bring it to 246.2 ps against 250.9 ps

The setup repair after the tree left -114.8 ps (TNS -87.6 ns from -163.7),
and 1,883 of the 2,104 failing paths started at the channel enables
(``ch_enable``), AXI registers, which stood 28 ps behind the spine's mean,
into the dispatch flags and engines, which stood about 30 ps ahead of it.
A second pass of the balance on the finished tree (``cts_balance.tcl``)
lifted 15 late leaves (latest spine flop 524.2 to 517.8 ps) and moved the
AXI divider with its test-mode chain to the port's net, the earliest tap:
AXI flops 460.2 ps against the spine's 465.9 ps. The setup repair from there
left -100.6 ps (TNS -65.9 ns).

The slice's views were then written again with their wires. The hold repair
at FF read them: -87.5 ps and 12,302 endpoints, led by the slice inputs
(``u_slice4/eg_credit``), because the spine stood about 80 ps ahead of the
slice flops it feeds. The run was stopped there, and the tree stage was run
again from the placed database on the corrected views.

Second tree: views with wires
-----------------------------

From the placed database, with the slice's views carrying their wires
(clock-tree path 199.5 to 315.3 ps at SS):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - figure at SS
   * - spine tree alone
     - 397.8 ps mean, 418.8 ps latest
   * - slice pins after the trunks
     - 254.8 to 265.1 ps; the slice flops then lie at about 514.9 to
       574.9 ps
   * - spine root line
     - five stages for a target mean of 544.9 ps
   * - after the trunks and the SRAM clocks
     - spine 565.5 ps mean, 617.6 ps latest, 78.6 ps of spread without the
       divider flop; AXI flops 554.3 ps from ``clk_delay_3``
   * - AXI test mux
     - ``clk`` at A1 155.4 ps, divided edge at B1 314.2 ps; seven BUFx4
       on A1 bring it to 329.5 ps
   * - balance on the finished tree
     - two root-line stages out (28.4 ps a stage by the timer, about
       23 ps at the latest flop), 18 late leaves lifted one buffer
   * - AXI tap chosen again
     - ``clk_delay_1``: AXI flops 509.3 ps against the target of 506.1 ps
       (the port's net gave 462.3 ps, the spine root 486.7 ps)
   * - tree as repaired
     - spine 522.0 ps mean, 567.7 ps latest, 72.2 ps of spread; AXI
       509.3 ps mean, 30.7 ps of spread

The setup repair after this tree took -123.2 ps (TNS -88.3 ns) to -67.9 ps
(TNS -26.4 ns), against -100.6 ps (TNS -65.9 ns) on the first tree. Of the
1,830 failing paths on the balanced tree before the repair, 1,402 still
started at the channel enables, now 13 ps ahead of the spine's mean (the
next tap, the spine root's output, would give 35 ps), and 263 at the
staged-word counts; their endpoints are the dispatch engines' one-hot
channel registers (774), the channel homes (176) and the dispatch flags'
drain counters (128). The hold repair at FF started from -81.0 ps (TNS
-26.1 ns; -61.0 ns on the first tree) with 12,129 endpoints under its 25 ps
margin, led by the ingress entry registers (``u_ingress.entry_data``), and
had printed no second iteration after 45 minutes when this record was
written; it was stopped there, and the twelfth run took this tree on with a
10 ps margin (``pool_twelfth_run.rst``). The second setup repair, global
route with its balance and hold
repairs at FF and SS, detailed route, ECO and sign-off had not run, so no
figure of this run is a sign-off figure, and whether the grid now meets the
2% drop limit is open.

The first pass of the balance, before it judged the leaves on the timing
after its root-line change, counted the removed stages twice and delayed
1,714 leaves; that result was dropped and the pass run again.

Mutants
-------

Two parts joined the pool bench: in the ``disable`` run, a discard in slice
1 while it is idle after a visit aborted in its tail and its pick was given
back, and in the ``credits`` run, a codeword begun in slice 5, parked and
finished in slice 4 after a migration, whose parity is compared with the
bench's reference encoder. ``signoff run signoff/cwa_pool.toml --only
mutants -j 4`` at 89fa43e catches 28 of 30 over all modules (26 before) and
17 of 20 in control. The nine bench runs take 35.1 s together.

- Mutant 2 (slice 1's dispatch engine, ``abort`` stuck at 1 in one arm of
  the late choice) blocks every DISCARD and migration in that state; the
  abort word of the discard never leaves port 1.
- Mutant 27 (slice 5's LDPC encoder, bit 16 of ``window[3]`` inverted)
  flips the same 15 parity bits in four rows of the table, which cancel
  over a whole codeword encoded in one slice; a codeword moved between
  slices shows it. No earlier run finished a moved codeword.
- Mutant 3 (slice 3, ``aborting && visit`` stuck at 1 in ``tail_next``)
  acts only between a codeword's 600th chunk and its last egress word, and
  only on a payload word arriving then. By reasoning on the dispatch rules
  (no request past the last word, the next visit's word held in the port
  register until START or RESTORE after ``EV_DONE``, no PARK once the last
  word is requested, MIGRATE_IN only into a slice without a visit), the
  spine never sends one then. The slice bench can; the pool's ports cannot.
- Mutant 9 (slice 7's port register ``clock_request`` without reset) is
  read only by the dispatch engine's ``clock_enable_q``, which the same
  reset holds; the core reset lasts at least two edges after the
  synchronizer, by which the flop has taken the slice's reset value.

Neither survivor was proved equivalent; the reasoning above is the
bench's, and the two stay listed.
