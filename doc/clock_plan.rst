Clock plan of the Izmir-CWA pool
================================

``clk`` enters at the south end of the spine, where the root sits. The root
drives three kinds of branch:

- Eight clock gates (``cwa_clock_gate``), one per slice. A gate stops the
  whole tree of its slice when the spine has no work for it and
  ``st_clk_req`` is low. Its enable comes from a flop beside the gate that
  registers ``slice_clk_en``, is set at once by a core reset, and is ORed
  with ``test_mode``, so the gate is open during reset and in test mode. Its
  scan enable is ``scan_en``. The eight enable flops are clocked at the root
  with the gates. Clocked by the spine's tree, they would launch about 500 ps
  after the gate samples, and the enable path across the spine missed setup
  by 400 ps at SS (placed run before this change). The flops are off the
  scan chains with the rest of ``cwa_clock_root``.
- An ungated branch for the spine. It serves the table, tracker, arbiter and
  AXI logic near the root and runs north up the spine to the payload banks
  and the ingress. Synthesis adds the fine-grained gates inside the spine.
- The divider in ``cwa_clock_root``, which starts the ``axi_clk`` tree. In test
  mode the mux ``u_clock_root.u_axi_divider.u_test_mux`` (an AO22x2) feeds
  that tree from ``clk``. The divider flop and the reset synchronizer flops
  are kept off the scan chains.

Each slice gate drives its own buffered trunk up the spine, on M6 and M7 at
double width and spacing, to the slice's clock pin on its inner edge, 57.0 um
above the slice's south edge. The trunks to slices 3 and 7 are about 60 um long and those to slices 0
and 4 about 275 um. Our own script balances them by adding delay to the
shorter trunks until all eight pins match. Inside a slice the tree is built
from the clock pin. The egress port registers on the outer edge get a branch
of their own that leaves near the pin, so that they are not later than the
rest of the slice.

Insertion delay targets
-----------------------

These are first-cut targets at the slow corner (SS, 0.63 V, 100 C), counted
from the ``clk`` port. The slice's figures are measured inside the routed
slice from its own clock pin (fourth routed run of the slice, extracted
parasitics, OpenSTA at SS from ``make checks-clock``). The pool's figures are
from its second build's clock-tree stage, before repair, with estimated
parasitics (run "pool clock tree, second build"); they stand in the table as
estimates, since the pool's tree has not been repaired or routed.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - clock pins
     - count
     - target (ps)
     - measured (ps)
   * - root gate clock inputs
     - 8
     - 40
     - pending
   * - slice clock pin ``u_sliceK/clk``, each K
     - 8
     - 200 ± 10
     - 329.8 to 377.9 (flat, routed pool, third build)
   * - context SRAM clock pins, two per slice
     - 16
     - 230
     - 237.2 and 244.5 from the slice's clock port (sixth run)
   * - slice flops, mean
     -
     - 340
     - 319.7 from the slice's clock port (292.1 to 350.6, sixth run); 595.3 to 647.2 in the pool (flat)
   * - slice port registers (``pl_``, ``cmd_``, ``st_``, ``mig_``)
     -
     - 320
     - pending
   * - slice egress port registers (``eg_``)
     -
     - 300
     - pending
   * - payload bank clock pins
     - 4
     - 230
     - 514.9 to 541.0 (flat, routed pool)
   * - channel table clock pins (``rclk``, ``wclk``)
     - 2
     - 230
     - 516.5 and 520.7 (flat, routed pool)
   * - spine flops, mean
     -
     - 340
     - 618.1, latest 675.5; the eight enable flops at the root from 209.6 (flat, routed pool)
   * - ingress and timing-event port registers
     -
     - 320
     - pending
   * - ``axi_clk`` at the divider output
     - 1
     - 150
     - pending
   * - AXI registers, mean, and AXI port registers
     -
     - 340
     - 637.1 (616.4 to 653.0; flat, routed pool)

The first-cut targets leave the slice's own tree 140 ps from its pin to the
mean flop. The routed slice took 330.8 ps with an LVT tree (third routed
run), 295.2 ps with the SLVT tree of the fourth and 300.1 ps in the sixth
(from its pin; 319.7 ps from its clock port with the port's own buffer).
The pool's third build balanced its trunks for a slice latency of 252 ps,
the tree stage's figure, so the routed slices' flops stand about 50 ps
later than the spine was aimed at. Read flat on the routed pool with the
slices' extracted netlists (``make checks-flat-clock``), the slice pins
stand at 329.8 to 377.9 ps, the slice flops at up to 677.2 ps and the spine
flops at up to 675.5 ps: the 595 ps limit is missed by 82 ps, and the
spine's skew is 465.9 ps with the enable flops at the root; without them
the spine's flops spread about 100 ps at the tree stage (``cts_tree.odb``,
runs/pool_third_build.rst). Shortening the trunks, an SLVT spine tree and a delay-line
target that allows for the routed slice's latency stay open.

The limits are 595 ps for the core clock and 714 ps for the AXI clock. Skew
must stay within 80 ps among the flops of a slice or of the spine, and within
100 ps across the two levels. SRAM clock pins are left out of the skew, since
they are placed early on purpose and are held to their own targets.

SRAM clock pins
---------------

Every SRAM input needs 50 ps of hold at every corner, and its inputs come from
a register placed right before the macro. At FF, with 5% derates on the clock
and data paths, 8 ps of hold uncertainty, a clock-to-output of 30 ps and flops
at about 190 ps, the SRAM clock must arrive at least about 45 ps before the
flops beside it. The read side sets the other bound. The SRAM output (218 ps,
less 10% for the typical-only view) must not reach the next flop before that
flop's own hold, which allows the SRAM clock to be up to about 170 ps early at
FF. An early SRAM clock also gives the read path into the parity register more
time.

Inside a slice the SRAM pins cannot be much earlier than the slice pin itself.
We therefore clock the SRAM pins 110 ps ahead of the flops at SS, which scales
to about 60 ps at FF.

Port registers
--------------

The first plan put 450 ps at every flop. Counted from the clock at the pool's
``clk`` pin, that leaves 976.6 - 490 - 30 - 450 = 6.6 ps for the egress
register's clock-to-output and the path to the pin, and 56.6 ps for
``in_ready``. The port-register insertion L is derived instead from the
output budgets:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - output
     - period - budget - uncertainty
     - L, no derate
     - L, 5% derate
   * - ``egK_*``
     - 456.6 ps
     - 331 ps
     - 310 ps
   * - ``in_ready``
     - 506.6 ps
     - 381 ps
     - 357 ps

Both columns take 65 ps of clock-to-output for an LVT flop at SS and 60 ps
from the flop to the pin through the slice's output buffer and the top's port
buffer. The targets are therefore 300 ps for the egress registers and 320 ps
for the ingress registers. Inputs are not binding at these insertions, since
``in_data`` at 440 ps still has about 750 ps to reach a register at 320 ps.

Sign-off counts every port budget from the mean clock arrival at the
registers of the level, and holds each port register within 5% of the period
(48.8 ps for ``clk``, 97.7 ps for ``axi_clk``) of that mean at every corner.
Clocking the port registers early on their own would break that rule, so we
move the whole tree earlier instead. The slice pins go from 250 to 200 ps and
the mean of both levels from 450 to 340 ps, and the port registers stay within
40 ps of the mean.

Other constraints on the targets
--------------------------------

- About 1,450 register bits (``ENABLE``, ``SIDE``, ``OFFSET``, ``URGENCY``,
  ``NOW``) cross from ``axi_clk`` to ``clk`` in one core cycle. The AXI tree is
  balanced to the spine's flops, to avoid adding hold delay to every one of
  them.
- The spine-side register of each slice port is kept at the insertion of the
  slice's port register. At FF with 5% OCV on about 170 ps of clock path that
  the two do not share, the hold margin is only the clock-to-output of about
  30 ps.
- Hold buffers must stay under 10% of cell area. Both points above and the
  early SRAM pins serve that limit.

Once the trees are built, the clock targets check (``tests/targets``) and
sign-off's ``clocks`` check measure insertion at every slice clock pin and
SRAM clock pin and the skew within each level and across levels, and their
figures go into the measured column.
