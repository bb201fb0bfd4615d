Pool, seventeenth run: the core copy of ENABLE, and the channel's mouth
=======================================================================

A full pool build from synthesis at commit 16e90fd (``make pool-groute
SLICE_ABSTRACT_SOURCE=final`` on ten threads), with the views of the tenth
slice run's final database, each corner written in a session of its own.
Over the sixteenth run it carries the core's copy of ``ENABLE`` and
``SIDE`` (specification, RTL changes after the freeze) and a density limit
over the mouth of the channel between the bank columns.

The cause
---------

In the sixteenth run every worst path at global route ran from an AXI
channel-enable register, whose clock passes the divider, through the
arbiter's check before the grant into every channel's drain counter and
the engines' grant registers: 978 ps from the AXI register's clock pin at
-25.1 ps. The core now takes ``ENABLE`` and ``SIDE`` into a copy on
``clk`` one core cycle after the AXI registers, inside the window that the
interface gives a write. The same paths start at a core flop, and the
enables' crossing from ``axi_clk`` ends at the copy's inputs, where delay
cells for hold cost no setup.

The sixteenth run's detailed route crowded at y = 70 to 90 um, where the
logic below the bank columns meets them. The channel's density limit of
45% now reaches 10.8 um below the banks, over the channel's mouth, where
the wires from that logic turn up into the channel.

Synthesis and placement
-----------------------

75,370 cells and 15,659.6 um2 (sixteenth: 74,381 and 15,500). The outline,
derived again at 56%, gives a spine 105.570 um wide and a die of 543.888 x
279.720 um (152,136.4 um2, against the goal of 149,615). The flop pull
moved 128 flops (7,857 um).

A first placement also held the top 16.2 um of the band below the banks to
50% and raised the strips beside the banks from 55% to 60%. The placer did
so (40% in that band at detailed placement), but the spine's logic spread
away from the arbiter, and the placement repair ended at -39.9 ps at SS
(607 endpoints, TNS -6.5 ns), at the engines' registers. The same
netlist with the sixteenth run's limits, in a trial on four threads, ended
at +0.7 ps. The band limit stays in ``flow/cwa_pool.tcl`` at 100% (off).

Cell area in 10 um bins of the spine at detailed placement, with the
mouth's limit alone: 56% to 84% below y = 70 um, 32% to 34% in the
channel's mouth (y = 80 um) and 30% to 45% beside and between the banks.
The placement repair ended at -11.9 ps at SS (TNS -0.03 ns).

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - SS and FF estimates
     - sixteenth run (tap moved)
     - seventeenth run
   * - setup after the tree's first repair
     - -28.4 ps
     - -35.8 ps
   * - hold at FF after its repair
     - -6.0 ps
     - +4.1 ps
   * - setup after the tree's last repair
     - -13.1 ps
     - -29.6 ps
   * - setup at global route, before and after its repair
     - -104.9, -71.7 ps
     - -99.6, -26.4 ps (TNS -1.41 ns)
   * - hold at FF before and after its repair
     - -43.8, -13.4 ps
     - -35.1, -12.3 ps
   * - setup at SS after the hold repairs
     - -146.1 ps
     - -158.0 ps (TNS -4.87 ns)
   * - setup at SS after the removal of the hold cells that cost it
     - -25.1 ps (3 cells), TNS -0.47 ns
     - -18.9 ps (13 cells), TNS -0.06 ns
   * - delay cells of the hold ECO (function, shift)
     - 151, 8
     - 144, 4
   * - overflow
     - 0
     - 0 (18.97% of the resources)

The tree stage's balance removed one root-line stage and left the AXI tap
on ``clk_delay_2`` (AXI registers expected at 465.6 ps against a target of
458.3 ps); the global route's balance changed no stage. At global route
the spine's flops stand at 157.0 to 566.6 ps (mean 533.8 ps, 58.6 ps of
skew without the divider flop), the AXI registers at 458.2 to 489.9 ps,
and the slice clock pins at 257.8 to 278.1 ps, so the slices' flops are
expected at 569.7 to 589.9 ps (the flat clock target is 595 ps).

The hold ECO's sessions read hold at FF -5.0 ps before the delay cells
(143 endpoints under its 10 ps margin), shift hold +6.4 ps, and hold at SS
+7.9 ps with setup -18.9 ps. Two endpoints were left without a cell, where
setup at SS had no room for one (a payload-store cache register at -17.0
ps, a channel-table register at 37.6 ps against 40 ps of cells).

A timing probe of the global route's final database (with the hold ECO's
cells, SS alone, routed estimates) reads 27 endpoints under 0, in three
groups: the payload store's bank address and pop channel from its target
bank register (-26.1 ps), a slice's drain pulse into a channel's drain
counter (-22.8 ps), and the enable copy through the check before the grant
into the dispatch's command offset (-7.1 ps) and the engines (-6.6 ps).

Detailed route
--------------

The detailed route started at 06:46 UTC from this database (``make
pool-route``, ten threads). At 07:24 the rule's ``timeout`` process was
stopped, so that the router goes on past the rule's four hours; make
reported the stage as failed, and the router runs on alone. Violations
after each iteration, to 09:30 UTC, against the sixteenth run's:

.. code-block:: text

   seventeenth  67050 23870 22580 5863 3253 2344 1896 1741 1316 1195
                  760   655   623  598  389  373
   sixteenth    67752 25265 24192 7822 5051 3554 3238 2934 2643 2267
                 1520  1277  1105 1041  734  711

Later counts: 244, 1,897, 1,266, 1,043 and 951 (the twenty-first, at
11:54 UTC). Iterations then took 20 to 40 minutes, and the session's end
stops the router before it finishes, so the run has no routed database.

The router's report of its iteration 10 (760 markers, the eleventh count above) places 715 of them at
y = 80 to 100 um and x = 240 to 320 um, at the lower ends of the bank
columns and the channel's mouth, as in the sixteenth run: 348 end-of-line
keep-out, 170 short, 92 metal spacing, 89 end-of-line spacing and 56 cut
spacing markers, 317 of them on M2, 192 on M3 and 160 on M4. The mouth's
limit kept cells out of the channel's mouth (32% to 34% at placement) but
did not move the markers. The banks' 267 signal pins each spread along the
whole 84 um of their channel edge, so the wires from the logic below run
down the 20 um channel and turn out of it there; a wider channel
(``bank_channel``) is the next step that this points to.

Not in this run
---------------

A second change of the arbiter reads the best channel's enable from a flop
that looks it up a cycle ahead in the AXI register, so that the check
before the grant starts beside the arbiter. It passes the pool bench at
the same figures, and an assertion in the RTL holds the flop equal to the
copy's bit (it fired in the bench on a copy that skips the lookup of a new
best channel). It is kept on the branch ``spine-enable-ahead`` and is not
in this run's netlist. By the probe above it would reach only the third of
the three groups of paths that miss setup at global route.
