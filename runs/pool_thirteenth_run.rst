Pool, thirteenth run: the AXI divider's cells as SLVT (trial)
=============================================================

A trial of one change to the clock tree, on the twelfth run's detailed
placement (its ``detail.odb``, copied), in a build folder of its own:
``flow/scripts/cwa_pool/cts.tcl`` swaps the AXI divider's flop, the
inverter behind it and the test mux to SLVT and the inverter to
``INVx4`` before the AXI tree's tap is chosen. The reason is in
runs/pool_twelfth_run.rst (hold cells that cost setup at SS): as
synthesized, these three cells put some 230 ps of weak-cell delay at SS
and 95 ps at FF ahead of the AXI tree, so the AXI registers stood some
90 ps before the core's at FF and 65 ps after them at SS, and the
channel-enable paths into the core missed setup by up to 107.5 ps once
hold was repaired at FF. Every stage ran as the committed rules run it,
on four threads; the figures are the flow's own estimates at SS for setup
and at FF for hold, with typical-only SRAM views.

Clock tree
----------

The tree's session swapped ``_070561_`` (``INVx1`` RVT to ``INVx4``
SLVT), the divider flop (``DFFASRHQNx1`` LVT to SLVT) and the mux
(``AO22x2`` RVT to SLVT). With the faster divider the tree's first tap
choice moved from ``clk_delay_3_out`` to ``clk_delay_5_out`` with one
delay buffer, and the balance, which aims the AXI registers 50 ps ahead of
the spine's mean, took it to ``clk_delay_2_out`` (``cts_axi_tap.txt``; the
twelfth run's balance had taken it back to ``clk_spine_root_out``), so
that the two clocks now share the root line's first two stages.

.. list-table::
   :header-rows: 1

   * - after the tree's repairs (SS)
     - twelfth run
     - thirteenth run
   * - core flops, mean and latest
     - 519.5, 564.6 ps
     - 522.5, 563.0 ps
   * - core skew without the divider flop
     - 71.5 ps
     - 65.6 ps
   * - AXI flops, mean (lead on the core's mean)
     - 491.6 ps (27.9 ps)
     - 443.7 ps (78.8 ps)

.. list-table::
   :header-rows: 1

   * - repair step
     - twelfth run
     - thirteenth run
   * - tree, before repair, setup at SS
     - -123.2 ps (TNS -62.4 ns)
     - -123.2 ps (TNS -26.9 ns)
   * - after the setup repair
     - -45.6 ps (TNS -5.9 ns)
     - -27.3 ps (TNS -0.72 ns)
   * - hold at FF before its repair
     - -88.4 ps
     - -90.4 ps
   * - setup at SS after the hold repair
     - -261.1 ps (TNS -360.0 ns)
     - -202.3 ps (TNS -227.5 ns)
   * - after the bounded setup repair (the stage's database)
     - -50.7 ps (TNS -5.3 ns)
     - -19.7 ps (TNS -0.13 ns)
   * - hold buffers inserted at the tree
     - 2,319
     - 2,217 (226.3 um2)

The change takes 31 ps off the worst setup slack and 97% off the total at
the end of the tree's stage, for about the same hold repair. The worst
slack before the repairs is the same in both (-123.2 ps), which points at
a path that the AXI clock does not reach; that path was not read.

Global route
------------

On this tree, as the committed rule runs it (balance, setup repair, hold
at FF and at SS, and the removal of hold cells that cost setup at SS), on
four threads, 18:23 to 19:43 UTC. Global-route estimates:

.. list-table::
   :header-rows: 1

   * - step
     - twelfth run
     - thirteenth run
   * - balance
     - 62 early leaves delayed, 7 port leaves lifted
     - 43 early leaves delayed, 2 port leaves lifted
   * - setup at SS before repair
     - -80.0 ps (TNS -9.5 ns)
     - -55.7 ps (TNS -5.3 ns)
   * - after the setup repair
     - -43.7 ps (TNS -2.8 ns)
     - -25.5 ps (TNS -0.20 ns)
   * - hold at FF before and after its repair
     - -58.8 to -6.7 ps (326 cells)
     - -67.3 to -2.0 ps (363 cells)
   * - setup at SS after the hold repairs
     - -107.5 ps (TNS -81.1 ns)
     - -76.1 ps (TNS -40.0 ns), 1,317 endpoints
   * - hold cells on those endpoints' worst paths, removed
     - 8: -97.5 ps (TNS -60.9 ns)
     - 3 (``hold24850``, ``hold26636``, ``hold26779``): -22.4 ps (TNS
       -0.18 ns)
   * - setup repair and global route again (the stage's database)
     - -46.8 ps (TNS -1.65 ns)
     - -33.5 ps (TNS -0.04 ns)
   * - hold cells in all
     - 2,653 (270.7 um2)
     - 2,574 (262.6 um2), 2,571 after the removal

No overflow at any step (1,155,160 um of global route at the end). Clock
at the end (SS, estimate): core flops mean 522.7 ps, latest 575.5 ps,
76.6 ps without the divider flop; AXI flops 442.3 to 471.9 ps, mean
454.9 ps, 67.8 ps ahead of the core's mean; slice 0's pin 263.1 ps.

Here three hold cells on the channel enables' nets carried nearly all the
misses: once they were out, setup stood at -22.4 ps. The hold misses they
fixed (short paths from the channel enables into the core at FF) are open
again and are left to the hold ECO at the missing pins. Not run: the
detailed route of this run, and every stage after it. The change is in
``cts.tcl`` from this record on; the twelfth run's databases were built
before it, so ``make`` builds the pool again from its clock tree.

Hold delay cells before the detailed route (fourteenth session)
---------------------------------------------------------------

The removal of the hold cells that cost setup gives hold misses back, and
a routed round of delay cells at the missing pins routes the whole pool
again. The global route's rule now ends with the hold ECO's three
sessions on the global route's estimates (``eco_hold.tcl`` with
``FLOW_ECO_HOLD_PARASITICS=global_route``, one corner and one mode a
session, aiming at the 10 ps hold margin of the global route's repairs)
and places their cells and routes globally again (``eco_apply.tcl`` with
``FLOW_ECO_GLOBAL_ONLY=1``), before any wire is drawn. The new steps start from the stage's database
above (``groute.odb``, which the rule now names ``groute_hold_setup.odb``)
and ran on it as the rule runs them, in a folder of their own, on two
threads (the apply on four).

Writing these steps found that ``eco_hold.tcl`` and ``eco.tcl`` gave the
hold target to ``find_timing_paths -slack_max`` in seconds, where it takes
the libraries' unit (ps), so that both aimed at 0 ps; both now give ps.

.. list-table::
   :header-rows: 1

   * - session (global-route estimates)
     - before the cells
     - after the cells
   * - FF, func: worst hold slack, endpoints under 10 ps
     - -56.9 ps (``fresh[14]``'s scan input, from ``ch_enable[51]``), 72
     - +4.0 ps, 75
   * - FF, shift
     - +2.3 ps, 5 (2 of them scan inputs)
     - +10.1 ps, 0
   * - SS, func: worst hold slack
     - -56.5 ps
     - +25.4 ps
   * - SS, func: worst setup slack
     - -33.5 ps
     - +0.6 ps

The slow session kept every endpoint that the fast and shift sessions
listed, since each had room at SS for its cells and 10 ps more: 75 delay
cells (``HB1`` to ``HB4``, two ``HB4`` in series at ``fresh[14]``'s scan
input) at 74 pins, the payload banks' write data and eight slices'
payload pins among them. The global route after them has no overflow
(1,154,622 um). The setup figure after the cells is better than before
them, which the cells cannot cause: the global route was run again from
scratch, and the paths that made the difference were not read.

The detailed route started from this database at 23:51 UTC, on ten
threads as the route rule runs it, and stopped at the rule's four-hour
time-out in its twelfth iteration, with 96 violations after its eleventh
(the twelfth run had 68 there and reached 0 in its eighteenth, in 3 h 32
min). No routed database was written. The machine ran the next build's
placement and clock tree, the gate-level checks and CI beside it, about
16 threads on 15 cores for most of the four hours; the route rule asks
for a machine with no other large job. The run stays at its global route;
the fourteenth run carries the same changes and more.
