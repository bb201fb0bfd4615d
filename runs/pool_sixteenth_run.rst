Pool, sixteenth run: the spine fixes, and the AXI tap at global route
=====================================================================

A full pool build from synthesis at commit 6bc1450 (``make pool-groute
SLICE_ABSTRACT_SOURCE=route`` on ten threads, an otherwise idle machine
but for the tenth slice run's ECO and sign-off), with the views of the
tenth slice run's routed database. Over the fifteenth run it carries the
ingress's enable flag per buffer entry and the START balance that counts a
context on its way to park (specification, RTL changes after the freeze).
The flow is the fifteenth run's, with every pool stage on ten threads and
the ECO's guard on its own delay cells.

Synthesis, placement and tree
-----------------------------

74,381 cells and 15,500 um2 (fifteenth: 75,510). The same RTL before the
fix synthesizes to 75,510 cells at ten threads as well, so the difference
comes from the change, through ABC's mapping, which moved cell counts of
nearly every type. The outline, derived again at 56%, is a spine 104.652 um
wide and a die of 542.970 x 279.720 um (151,879.6 um2, against the goal of
149,615). The flop pull moved 142 flops (9,184 um), and the placement
repair ends at +0.55 ps at SS.

.. list-table::
   :header-rows: 1

   * - after the tree stage (SS, estimates)
     - fifteenth run
     - sixteenth run
   * - slice clock pins
     - 254.5 to 264.4 ps
     - 256.1 to 268.7 ps
   * - AXI flops, skew
     - 31.9 ps
     - 47.6 ps
   * - setup after the tree's first repair
     - -16.5 ps
     - -28.4 ps
   * - hold at FF after its repair
     - +4.5 ps
     - -6.0 ps
   * - setup after the last repair
     - -7.3 ps
     - -13.1 ps

Global route
------------

The balance session routed the tree with no overflow (``Total 9370873
1761796 18.80% 0 / 0 / 0``). On the routed estimate the spine's latest flop
read 592.8 ps, over the 565 ps that the balance allows, so it trimmed two
root-line stages (latest expected at 537.9 ps). The AXI registers' tap
stayed on ``clk_delay_2``, upstream of the trimmed stages, so the spine's
mean fell and the AXI registers' did not: after the balance the AXI
registers stood 8 ps after the spine's mean (502.3 against 493.1 ps at SS)
where the tree stage had put them 51 ps ahead. The fifteenth run's balance
added a stage instead, which moved the spine away from the AXI registers.

Setup at SS read -139.7 ps before the global route's repair and -96.3 ps
(TNS -29.6 ns, 2,009 endpoints) after it and the route again, against
-43.7 ps in the fifteenth run. Every worst path starts at an AXI channel
enable and ends in a channel flag's drain counter:

.. code-block:: text

   Startpoint: ch_enable[39]$_DFFE_PP_ (clocked by axi_clk)
   Endpoint: u_dispatch.u_flags.g_channel[21].count[1]$_SDFF_PN0_ (clocked by clk)
     543.2 ^ ch_enable[39]$_DFFE_PP_/CLK
    1174.6 v wire22972/Y (BUFx16f_ASAP7_75t_SL)   fanout 30
    1222.0 v wire22971/Y (BUFx16f_ASAP7_75t_SL)   fanout 41
    1307.5 ^ _113247_/Y (NAND2x2_ASAP7_75t_SL)
    1496.1 ^ u_dispatch.u_flags.g_channel[21].count[1]$_SDFF_PN0_/D
    1427.3 ^ u_dispatch.u_flags.g_channel[21].count[1]$_SDFF_PN0_/CLK (one period later)
     -96.3   slack (VIOLATED)

The misses at the end of the global route's repair: 74 at ``home``, 67 at
the drain counters, 23 at the engines' ``next_onehot``, and the rest in the
engines. The hold repairs (650 buffers at FF, hold -36.5 to -6.0 ps; 2 at
SS), the removal of one hold cell that cost setup and its repair ended at
-86.2 ps at SS, and the hold ECO placed 178 delay cells (177 function
endpoints, one shift) with no overflow (``Total 9370925 1781348 19.01% 0 /
0 / 0``). This database (23:53 UTC) was not routed in detail: its setup miss
has the cause above, and the global route was run again with the fix
below.

The AXI tap in the balance
--------------------------

The balance now moves the AXI tap whenever it changes the root line
(``clock_balance.tcl``): the tap buffer's input goes to the node of the
line that brings the AXI registers' mean nearest ``axi_lead`` (50 ps) ahead
of the spine's, both judged from latencies read before the line changed.
An estimate after the change reads the moved loads on their old routes,
without their new wire: it put the spine's mean at 437 ps where the next
session read 493 ps, and a first form of the change that judged the tap on
that estimate moved the AXI tap to the clock port.

The global route's rule ran again with the change from this run's tree
database (``cts.odb``), at commit 42b38d4 and first in a folder of its own.
The balance trimmed the same two stages and moved the tap to
``clk_spine_root`` (AXI registers expected at 437.0 ps against a target of
430.4 ps; 440.4 ps against a spine mean of 493.3 ps in the next session).

.. list-table::
   :header-rows: 1

   * - global route, SS and FF estimates
     - tap left upstream
     - tap moved
   * - setup at SS before the repair
     - -139.7 ps, TNS -61.3 ns
     - -104.9 ps, TNS -12.4 ns
   * - setup at SS after the repair and the route again
     - -96.3 ps, TNS -29.6 ns
     - -71.7 ps, TNS -2.88 ns
   * - hold at FF before and after its repair
     - -36.5, -6.0 ps (650 buffers)
     - -43.8, -13.4 ps (780 buffers)
   * - setup at SS after the hold repairs
     - -90.2 ps
     - -146.1 ps, TNS -53.5 ns
   * - setup at SS after the removal of the hold cells that cost it
     - -86.2 ps (1 cell)
     - -25.1 ps, TNS -0.47 ns (3 cells)
   * - delay cells of the hold ECO (function, shift)
     - 177, 1
     - 151, 8
   * - overflow
     - 0
     - 0

With the tap moved the AXI registers stand 43 ps ahead of the spine's mean
at SS after the removal (440.6 against 483.7 ps), which costs hold at FF
on the channel enables' paths: the hold repair at FF put 130 more buffers
in, and they took setup at SS to -146.1 ps until the removal took the
three that cost it. The worst path after the global route's repair is the
same path class, from ``ch_enable[35]`` into ``g_channel[23].count[1]``:
978 ps from the AXI register's clock pin to the counter's input, with the
capture flop at 438 ps (early clock with the 5% derate) against a spine
mean of 485 ps. The channel flags' counters stand at 460 to 478 ps (late
clock), close to the mean, so what is left is the depth of the logic from
the enables through the grant into every channel's counter, not skew.
Slice clock pins after the removal: 256.3 to 277.4 ps.

Detailed route
--------------

The detailed route started at 00:59 UTC from this database on the rule's
ten threads, with the first database's global-route files kept apart, and
beside it only a CI run at low priority and the slice's release run. Its
first ten iterations, to 02:31 UTC at 34 GB of memory:

.. code-block:: text

   violations  67752 25265 24192 7822 5051 3554 3238 2934 2643 2267

The report after the fifth iteration holds 1,551 end-of-line keep-out, 917
short, 382 metal spacing, 380 end-of-line spacing and 239 cut spacing
markers, and most of them lie in a band of the spine at y = 70 to 90 um,
x = 240 to 310 um, below the lower ends of the payload bank columns, where
the spine's logic stands densest. A probe of the global route's database
(cell area in 10 um bins of the spine) reads 65% to 97% in the band below
the bank columns (y = 0 to 80 um) and 30% to 45% between them, against the
56% of the spine's outline, so the placer packs the logic under the banks
and the wires crowd where it meets the banks' pins. Later iterations, to 03:56 UTC, went on at about 15 minutes each:

.. code-block:: text

   violations  1520 1277 1105 1041 734 711

The route had not ended when this record was written, at 711 violations
after sixteen iterations, and the session's end stops it before the rule's
four-hour time-out at 04:59 UTC. It has no routed database, and the ECO,
final stage, GDS and sign-off of the present RTL have not run.
