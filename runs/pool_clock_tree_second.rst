Pool clock tree, second build
=============================

The pool was built again from synthesis on the frozen RTL (``make
pool-place``, then the clock-tree stage of ``make pool-groute``, 6 threads),
with the slices entering as the abstract of the placed slice of the fourth
slice run. Timing is at SS for setup and FF for hold, with estimated
parasitics, so every figure is an estimate. The stage did not finish: its
setup repair was stopped, and there is no pool global route, detailed route,
GDS or sign-off run in this build.

Placement
---------

The spine's start utilization (``make checks-utilization
TARGET_LEVEL=cwa_pool`` on ``scan.odb``) is 53.27% of the 102.4 x 275.4 um
spine (9,016.3 um2 of cells, 160.7 um2 of taps, 5,852.0 um2 of SRAMs), within
3 points of 56%. ``make floorplan-check`` still reads 50.42% for the pool's
placed database against 56.0% and fails. The placement stage's repair read
+122.9 ps of setup with ideal clocks at the placement corner.

First try: views of the placed slice read as written
----------------------------------------------------

The abstract of the placed slice carries ``max_clock_tree_path`` (2,122.5 ps
at SS, the unbuffered clock net), so the flow took it for a routed view and
read it as written: the trunks drove the clock pin's 1,232.9 fF, the slice
pins stood at 1,701.8 to 2,746.8 ps before balancing, and the stage was
stopped. The flow now tells the two kinds apart by the pin's load (above
100 fF is the placed kind), and the copy it reads gives the clock-tree arcs
the slice's measured latency (252 ps at SS, 159 ps at FF).

Second try: the tree
--------------------

The clock-tree stage's own report, before repair (``cts.log``):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - spine tree alone, flop mean and max
     - 383.1 and 431.2 ps
     -
   * - root delay line
     - 5 stages, spine flop mean 526.8 ps (target 521.9)
     -
   * - slice clock pins before balancing
     - 184.3 (slices 3 and 7) to 290.2 ps (slices 0 and 4)
     -
   * - slice clock pins after two balancing passes
     - 306.8 to 326.7 ps (target 311.1, tolerance 5)
     - 185.5 to 212.9 ps
   * - slice flops, pin plus 252 ps
     - 558.8 to 578.7 ps
     -
   * - spine ``clk`` flops (9,790)
     - 174.7 to 589.2 ps, mean 537.8 ps
     - 97.7 to 365.8 ps, mean 332.6 ps
   * - spine ``axi_clk`` flops (1,552)
     - 475.9 to 518.9 ps, skew 43.0 ps
     - 403.5 to 428.7 ps, skew 25.3 ps
   * - spine SRAM clock pins (target 425.0 ps)
     - 433.0 to 474.2 ps
     - 272.4 to 313.9 ps

The earliest spine flops, at 174.7 ps, are the eight slice gate enable
flops, which the stage now clocks at the root beside their gates; the
report's skew figure (414.5 ps) includes them, so the skew of the rest of the
spine was not read from this run. The latest flop stands 5.8 ps inside the
595 ps insertion limit. The scan reorder after the tree ran: 11,325 links,
1,508 of them between leaf nets, 17 buffers removed.

Repair, stopped
---------------

After the electrical repair (2,070 buffers in 923 nets), the setup repair
started from -512.5 ps WNS and -184,771 ps TNS over 2,315 endpoints, and had
printed no second iteration line 73 minutes later; it was stopped as not
converging. The worst path, read on the stage's tree database before repair
(``report_checks`` at SS with propagated clocks and placement parasitics),
runs from ``u_dispatch.g_slice[2].u_engine.early`` to
``u_payload_store.g_lookup_unit[0].channel[3]``: 20 cells, 1,453 ps of data
path against the 976.6 ps period, with a NOR2x1 driving 32 loads at 279 ps of
slew, and 90 ps of skew against it (-558.4 ps). The placement stage's +122.9
ps was read at its own corner, not SS, so the logic depth of this path was
never seen at SS before the tree. The ingress lookup is the path that the
README lists as needing a register.

A second class of paths crosses from the spine's late flops into the gate
enable flops at the root: from ``u_dispatch.g_slice[2].u_engine.clock_enable``
(583.7 ps) to ``u_clock_root.slice_enable_q[2]`` (158.3 ps) the setup skew is
422.8 ps against the path.

Next: the spine's deep paths (the lookup into the payload store, and the
dispatch engines' early flags) need registers in the RTL, for which this
report is the reason; the repair at the tree needs a bound on its effort.

Bounded repair, tried on the tree database
------------------------------------------

On ``cts_tree.odb`` of this build (6 threads), the electrical repair took
44 s (WNS -490.9 ps after it), and ``repair_timing -setup -repair_tns 0
-skip_gate_cloning -max_iterations 40`` took 461 s: about 12 s an iteration
on the worst endpoints, WNS -369.4 ps after 40 iterations and -352.1 ps
after the final threshold pass (1,285 cells swapped), TNS -119,154 ps over
2,483 endpoints. The pool's clock-tree and global-route stages now bound
their setup repair the same way (60 iterations); the stage has not yet run
through with that bound.

Clock-tree stage with the bounded repair
----------------------------------------

``make pool-groute`` ran the clock-tree stage again with the bound. It
finished: the stage's report (``cts_slack.txt``) reads setup -344.3 ps and
-496,484 ps TNS at SS, hold -244.4 ps and -11,630 ps TNS at FF, after 2,515
hold buffers (255.8 um2); the spine's ``clk`` flops stand 174.7 to 587.0 ps
at SS, mean 535.8 ps. The hold misses of 244 ps are more than the delay
cells reached, and were not read further here. Global route was running at
this record's writing; its result is not recorded.
