Clock plan of the Izmir-CWA pool
================================

**Root.** ``clk`` enters at the south end of the spine. One buffer beside
the port takes it to a short line of buffers (``clk_delay_1`` to
``clk_delay_3``), whose taps feed three kinds of branch. The derivation of
every target below is in the specification (Clocking, Clock budget
derivation).

**Slice gates.** Eight clock gates (``cwa_clock_gate``, an ICG), one per
slice, stand at the root. A gate stops the whole tree of its slice when the
spine has no work for that slice and the slice's ``st_clk_req`` is low. Its
enable is a flop that registers ``slice_clk_en``, is set at once by a core
reset and is ORed with ``test_mode``, so the gate is open during reset and
in test mode; its scan enable is ``scan_en``. The enable flops are sinks of
the spine's balanced tree beside their gates, off the scan chains.

**Trunks.** Each gate drives its own trunk of SLVT repeaters (BUFx16f) along
an L: across the south end to the strip beside its slice column, up the
strip, and into the slice's clock pin on its inner edge, 57.0 um above the
slice's south edge. Repeaters stand at most 60 um apart. The trunks to
slices 0 and 4 are about 305 um long and carry no added delay; the other six
are brought up to them with delay buffers at their heads. Inside a slice the
tree is built from its pin.

**Spine tree.** Below the root line the tree builder balances the spine's
flops, the root gates' enable flops and the ``axi_clk_sync`` sample flop
among them. The fine-grained gates from synthesis are cloned by position
until each drives at most 32 flops within 20 um and stands amid them.

**AXI tree.** The divider flop in ``cwa_clock_root`` hangs on the root line
through a tap buffer of its own (``clk_axi_tap``), whose input alone moves
between the taps, and starts the ``axi_clk`` tree, held about 50 ps ahead
of the spine's mean. The mux stays beside the divider, where the tree
builder would otherwise move it towards the AXI registers, and the balance
judges the AXI tree's leaves against the AXI registers' mean. In test mode
the mux ``u_clock_root.u_axi_divider.u_test_mux`` feeds that tree from
``clk``, through delay buffers that bring its edge to the arrival of the
divided edge at the mux, so that the AXI registers stand where they stand in
function.

**At global route.** With the global route's parasitics, stages of the
spine's root line come out while its latest flop stands within 30 ps of the
insertion limit, leaves more than 25 ps ahead of the spine's mean get a delay
buffer, and leaves more than 40 ps behind it move up one buffer. When
stages come out or go in, the AXI tap moves with them, to the node of the
line that keeps the AXI registers about 50 ps ahead of the spine's mean,
judged from the latencies read before the change.

**Targets at SS from the ``clk`` port.** Every ``clk`` flop at most 595 ps,
``axi_clk`` flops at most 714 ps; skew at most 80 ps within the spine and
within each slice, 100 ps across the levels; port registers within 48.8 ps
of their level's mean; SRAM clock pins 110 ps ahead of their level's flops;
the eight slice pins matched. The divider flop is held to no window.

Measured
--------

.. include:: clock_measured.inc

Against the targets (``make checks-flat-clock``, same run): the eight slice
pins lie within 24.2 ps of each other at SS (314.3 to 338.5 ps), each
slice's flops within 55.9 ps, and the ``axi_clk`` tree meets its limits
(509.8 ps, 32.5 ps of skew). Three targets miss. The slices' flops arrive
at 548.4 to 628.3 ps, and every slice's latest flop is over the 595 ps
limit (604.2 to 628.3 ps, slice 4 latest): the trunks bring the slice pins
to 314.3 to 338.5 ps, against the 200 ps aimed at for the trunk to slice
0, and each slice's own tree adds 234 to 290 ps. The spine's flops arrive at 83.5 to 602.9 ps (mean 539.5 ps):
the check counts the divider flop at the root, which the plan holds to no
window, as a spine flop, so the spine's skew reads 519.4 ps and the skew
across the levels 544.8 ps. The SRAM pins stand 63.0 ps (SRAM 0) and 92.2
ps (SRAM 1) ahead of their slice's flop mean and 48.2 to 127.0 ps ahead of
the spine's at SS, not 110 ps.
