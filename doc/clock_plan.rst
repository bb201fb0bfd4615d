Clock plan of the Izmir-CWA pool
================================

``clk`` enters at the south end of the spine, where the root sits. The root
drives three kinds of branch:

- Eight clock gates (``cwa_clock_gate``), one per slice. A gate stops the
  whole tree of its slice when the spine has no work for it and
  ``st_clk_req`` is low. Its enable comes from a flop that registers
  ``slice_clk_en``, is set at once by a core reset, and is ORed with
  ``test_mode``, so the gate is open during reset and in test mode. Its scan
  enable is ``scan_en``. The gates stand at the root. Their enable flops are
  sinks of the spine's balanced tree and stand beside their gates, so that an
  enable launched at the spine's latency has the period less the gate's lead
  to cross a few microns. The flops are off the scan chains with the rest of
  ``cwa_clock_root``.
- The spine's tree. One buffer beside the port takes it, then a short line
  of buffers that brings the spine's flops into the window of the slice
  flops (Budget). The tree builder makes the tree below. The fine-grained
  gates that synthesis adds are cloned by position until each drives at
  most 32 flops within 20 um (half perimeter), and each clone stands amid
  its flops at the bottom of the tree. A gate still stands about 150 ps
  before its flops, and an enable must arrive by then. Synthesis therefore
  leaves the registers that a late decision loads (the dispatch engines'
  visit, next and park registers, the slice ports' command registers and
  the arbiter's held pick) without gates, their enables as multiplexers
  (``CLOCK_GATE_EXCLUDE``; 281 gates instead of 338, seventh pool run).
- The divider in ``cwa_clock_root``, which starts the ``axi_clk`` tree. Its
  flop hangs on the tap of the spine's root line that brings the AXI
  registers to the spine's mean, so that the 1,450 register bits that cross
  from ``axi_clk`` to ``clk`` need no hold buffers. ``axi_clk_sync`` is
  sampled first by a flop of the balanced tree, and the divider acts on it
  one edge later, so that no port register stands at the root. In test mode
  the mux ``u_clock_root.u_axi_divider.u_test_mux`` (an AO22x2) feeds that
  tree from ``clk``. The divider and synchronizer flops are off the scan
  chains.

Each slice gate drives its own trunk of SLVT repeaters (BUFx16f) along an L
from the root: across the south end to the strip beside its slice column,
up the strip and into the slice's clock pin on its inner edge, 57.0 um above
the slice's south edge. Repeaters stand at most 60 um apart, and the last
one 4 um short of the pin. The trunks to slices 0 and 4 are about 305 um
long, and those to slices 3 and 7 about 95 um. The longest trunk carries no
added delay. Our own script brings the other seven pins up to it with delay
buffers at the head of each trunk, the last of them sized to land nearest
the target. The trunk nets are routed at the default width: ASAP7 allows
0.032 um and then only 0.16 um and wider on M6 and M7, and the flow's router
cannot hold a net to a layer. Inside a slice the tree is built from the
clock pin.

Budget
------

The path that bounds everything is the trunk from the ``clk`` port at the
south edge to the pin of slice 0 (and of its mirror, slice 4): about 272 um
in a straight line and 305 um along the trunk's L, wherever the root stands
along the spine. We budget it first, at SS (0.63 V, 100 C), counted from the
``clk`` port, and derive the rest from it:

- The port's driving cell and the root net bring ``clk`` to the gates in
  about 40 ps, and the gate takes about 30 ps.
- Six repeater stages of about 50 um take about 27 ps each with the tree
  stage's M5 wire estimate, and the last hop into the pin about 20 ps. The
  aim is 200 ps at the pin of slice 0. The stages above add up to about
  250 ps, and that is what the tree stage measures.
- The slice's view puts its latest flop 292.6 ps behind its pin, and its
  flops spread over about 60 ps (58.5 ps in each slice, third build, flat).
  The slice flops therefore stand between the pin plus 233 ps and the pin
  plus 293 ps. The slice tree was planned to come down to about 260 ps from
  its pin to its latest flop. The seventh slice run's BUFx16f and BUFx24
  tree read 241.8 ps from the port at the tree stage but 338.6 ps routed
  (275.9 to 338.6 ps, 62.6 ps of spread), and its view puts the latest flop
  about 297 ps behind the pin, so the plan keeps the present figure.
- The latest ``clk`` flop must stay 25 ps below the 595 ps limit, for
  legalization and routing. With the present view the trunk may take up to
  277 ps, and with the planned slice tree 310 ps.
- The spine's flops are centred on the slice flops by the line at the
  spine's root, which is sized from the slice latency, and never the other
  way round. With 60 ps of spread in the slices and at most 80 ps in the
  spine, all ``clk`` flops then lie within 100 ps of each other.
- The payload banks and the channel table are clocked 110 ps ahead of the
  spine's mean (SRAM clock pins, below).
- The divider flop hangs on the root line's tap that brings the AXI
  registers nearest the spine's mean, with delay buffers in front of it
  where no tap is late enough.

.. list-table::
   :header-rows: 1
   :widths: 34 8 24 34

   * - clock pins
     - count
     - budget at SS (ps)
     - measured at SS (ps)
   * - root gate clock inputs
     - 8
     - 40
     - 38 (the tree before repair, read on ``cts_tree.odb``)
   * - slice clock pin ``u_sliceK/clk``
     - 8
     - 200 at slice 0, the other seven within 10 of it
     - 254.0 at slice 0, 249.7 to 258.2 over all eight; 249.9 to 261.4 after repair
   * - slice flops
     -
     - pin + 233 to pin + 293 (present view), at most 570
     - about 483 to 551 (pin plus the view's latency); up to 554.0 after repair
   * - context SRAM clock pins, two per slice
     - 16
     - pin + 237 to 245 (the slice's own plan)
     - not read at this level
   * - spine ``clk`` flops, the root gates' enable flops and the
       ``axi_clk_sync`` sample flop among them
     - 9,790
     - mean at the slice flops' mean, spread at most 80
     - 490.6 to 577.0, mean 520.8 (86.4 of spread); 584.4 latest and 94.4 of spread after repair
   * - port registers of each level
     -
     - within 48.8 of the level's mean
     - not read (sign-off's ``clocks`` check, on a routed pool)
   * - payload bank clock pins
     - 4
     - spine mean - 110
     - 401.5 to 445.7, that is 75 to 119 ahead of the mean
   * - channel table clock pins (``rclk``, ``wclk``)
     - 2
     - spine mean - 110
     - 432.3 and 432.1, 89 ahead of the mean
   * - AXI divider flop
     - 1
     - on the root line
     - 199.0, on the third stage of the line and one delay buffer
   * - ``axi_clk`` flops
     - 1,552
     - mean at the spine's mean, at most 714
     - 494.9 to 535.0, mean 512.7

The measured column comes from the clock-tree stage of the pool's fourth
build (``make pool-cts``, run "pool, fourth build"), before its timing
repair unless it says otherwise, with the slice's present view and
placement parasitics. Slice flops are counted at their pin plus the view's
latency, so every figure is an estimate until a flat run on the routed
levels reads it. Three budgets are missed at this stage: the trunk takes
254 ps against the 200 ps aim, the spine spreads over 86.4 ps against 80
(94.4 after repair), and its latest flop stands 18 ps below the limit
instead of 25. At global route the latest spine flop reads 619.8 ps, over
the limit, and the slice pins 256.3 to 268.0 ps. The spine's own tree spread over 60 ps after its leaves were
balanced, and over 86.4 ps once the root line, the trunks, legalization and
the SRAM clock pins were added. The SRAM pins hang on mid-level nets of the
tree and load them, which we take as the likely cause; it has not been
checked apart.

The limits are 595 ps for the core clock and 714 ps for the AXI clock. Skew
must stay within 80 ps among the flops of a slice or of the spine, and within
100 ps across the two levels. SRAM clock pins are left out of the skew, since
they are placed early on purpose and are held to their own targets. The
divider flop is left out too: it starts the AXI tree and sits on the root
line, and it is no longer on a port path.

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

Sign-off counts every port budget from the mean clock arrival at the
registers of the level, and holds each port register within 5% of the period
(48.8 ps for ``clk``, 97.7 ps for ``axi_clk``) of that mean at every corner.
The absolute insertion therefore does not eat the ingress and egress
budgets, and the chip matches it at ``clk`` (integration notes). The first
plan clocked the port registers early (300 ps for egress, 320 ps for
ingress, derived from pin timing), which the 5% rule does not allow. Every
port register stays on the balanced trees instead. ``axi_clk_sync`` goes to
a flop of the spine's tree, not to the divider flop, which stands on the
root line (375.2 ps from the port registers' mean in the third build's
sign-off).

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

Once the levels are routed, the clock targets check (``tests/targets``) and
sign-off's ``clocks`` check measure insertion at every slice clock pin and
SRAM clock pin and the skew within each level and across levels, from the
flat timing run.
