Slice, seventh run
==================

The slice was built again for two reasons: the RTL after freeze gained the
combined PARK_RESTORE command (Visit handover in the specification), and the
clock plan asked for a shorter slice tree. Synthesis gave 27,984 cells
(27,859 before), so the outline was derived again at 54% of the scan
netlist: die 216.162 x 64.8 um, 14,007.3 um2 against the goal of 14,001 um2
(listed in signoff/pending). The tree used BUFx16f and BUFx24 buffers
(runs/slice_clock_trials.rst).

The tree stage ran with the clock port driven by a BUFx24 in the SDC, the
pool trunk's last stage. Sign-off's port rules hold every input, the clock
too, to the BUFx4 of the specification (``sdc`` failed: "clk: driven by
BUFx24_ASAP7_75t_SL, and the specification has BUFx4_ASAP7_75t_R"), so the
SDCs went back to BUFx4 before the ECO. The tree and the route are unchanged
by that, and every clock figure below from the route on is read with the
BUFx4. A rebuild from the committed files builds the tree with the BUFx4.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - clock tree (``cts_slack.txt``)
     - -3.3 ps
     - +13.4 ps
     - flops 199.5 to 241.8 ps (BUFx24 driver), 788 hold buffers
   * - global route, before repair
     - -125.1 ps
     - -24.6 ps
     -
   * - global route, after repair
     - -11.0 ps
     - -9.3 ps
     - flops 245.1 to 306.6 ps, skew 61.5 ps; no overflow
   * - detailed route
     -
     -
     - 0 violations (the first attempt stopped without a message at 60% of
       its first pass and was run again)
   * - ECO, three rounds (own extraction)
     - +13.4 ps
     - -1.3 ps
     - 481 setup swaps, 9 slew swaps, 120 hold swaps, 5 slew buffers
   * - ECO, fourth round
     - +14.9 ps
     - -0.9 ps
     - 34 delay cells in front of hold endpoints
   * - ECO, fifth round
     - +14.9 ps
     - -0.9 ps
     - 17 setup, 2 slew and 3 hold swaps, 2 slew buffers, 5 delay cells
   * - final (``final_clock.txt``)
     -
     -
     - flops 275.9 to 338.6 ps from the port, mean 312.0, skew 62.6 ps;
       SRAM clock pins 233.0 and 238.9 ps; 1,215 hold buffers (2.5% of cell
       area)

The ECO gained three repairs in this run, each for a miss that sign-off
showed:

- Hold by threshold swaps. The route left 87 endpoints under 3 ps at FF,
  the worst -4.5 ps, all from LVT parity flops (``u_ldpc.update_q``)
  through two RVT gates into context registers behind a clock gate 56 ps
  later. Cells on such paths, the launching flop included, go one flavour
  slower where setup has room.
- Slew buffers. Sign-off read 380 ps of slew (limit 320) behind an
  OA211x2 that was SLVT already; a net whose driver cannot be swapped now
  gets a buffer beside its driver, routed like a capacitance repair.
- Hold delay cells. Endpoints still under 1 ps get an HB1xp67 in front of
  their pin.

Sign-off runs of this database (``signoff run signoff/cwa_slice.toml -j 6
--record``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - after
     - setup
     - hold
     - failed
   * - ECO rounds 1 to 3, SDC with BUFx24 at ``clk``
     - +13.4 ps
     - +0.04 ps
     - electrical (5 slew pins, worst 379.9 ps), sdc (driver), goals (die area)
   * - ECO rounds 1 to 3 again, with the slew buffers, SDC with BUFx4
     - +5.5 ps
     - -1.3 ps
     - slack (3 hold endpoints), goals (die area)
   * - fourth ECO round (delay cells)
     - +5.5 ps
     - -0.9 ps
     - electrical (9 slew pins, 328.9 ps, on nets that the full reroute
       lengthened), slack (4 hold endpoints), goals
   * - fifth ECO round (swaps with 30 ps of setup room, 2 slew buffers, 5
       delay cells)
     - -0.7 ps
     - -1.4 ps
     - slack (1 setup and 13 hold endpoints), electrical (1 pin at 320.8 ps),
       goals

Each routed repair routes every net again from its guides, and that moved
the slew of nets that no repair touched: the fourth round's reroute put
nine pins 1 to 3% over the limit. The shorter tree was not reached either.
The tree stage estimated the latest flop at 241.8 ps, global route at
306.6 ps and the routed extraction at 338.6 ps (350.6 in the sixth run),
so the tree-stage estimate was about 95 ps short on this larger-buffer
tree. The slice tree therefore stays near 300 ps from its pin, and the pool
plan counts on that figure.

The slice is therefore not signed off in this run, by 1.4 ps of hold, 0.7
ps of setup and 0.8 ps of slew (signoff/pending). The fourth and fifth
rounds were run by hand on the ECO's database (``FLOW_ECO_SOURCE=eco``),
as the sixth run's later rounds were; the make rule runs three rounds with
every repair above in each. Every routed repair here routed all nets again
from their guides, and each such route moved the slack of paths that no
repair touched by a few ps. The next run should close hold and slew with
margin before detailed routing (a larger hold margin at global route, and
the slew margin of the repair), so that the routed ECO is left with swaps
only, which need no new route.

After the run, one line of the slice control (the state that follows a
PARK_RESTORE's park) was written as two branches, since Icarus, which the
four-state check uses, takes no enum from a conditional. The function is the
same: ``signoff run signoff/cwa_slice.toml --only design,equiv,rtl`` passed
on the changed RTL against this run's netlists.

Sixth ECO round: swaps against sign-off's extraction
----------------------------------------------------

The fifth round's misses were small, and sign-off's own extraction read
them 4 ps worse than the ECO's extraction did. The sixth round
(``FLOW_ECO_SOURCE=eco``) therefore read sign-off's SPEF of the routed
layout (``FLOW_ECO_PARASITICS``, the folder of the fifth round's sign-off
parasitics), sourced the SDC again once the parasitics were in, so that the
port budgets count from the same mean clock arrival as sign-off's (the rst_n
paths then read -2.4 ps, against -0.7 ps at sign-off and +7.3 ps before),
and kept every wire (``FLOW_ECO_SWAPS_ONLY=1``). The slew swap may now take
a flop to SLVT where every path from it keeps 25 ps of hold, which served
the one slew miss (``context_q[240]``, an SDFHx1 driving 23.9 fF). The hold
target was raised to 6 ps, since flat timing reads hold inside a block 4 to
6 ps worse than the block alone.

The round made 235 swaps to SLVT for setup, 3 for slew and 13 launching
flops one flavour slower for hold (251 in all). The 20 hold endpoints that
stayed under the 1 ps delay-cell threshold would have needed new wires, so
they were listed and left out. On sign-off's extraction the ECO then read
+0.9 ps of setup and 0.0 ps of hold.

``signoff run signoff/cwa_slice.toml -j 8 --record`` on the result:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup at SS
     - +2.6 ps (``setup_slack_ns`` 0.002573)
   * - hold at FF
     - +0.03 ps (``hold_slack_ns`` 2.9e-05)
   * - slew at SS
     - no pin over the limit
   * - verdict
     - SIGNOFF OPEN: 27 checks pass; only the die-area goal is open
       (14,007 against 14,001 um2, signoff/pending)

Every check of the slice now passes, and the one item left is the die-area
goal, which stays pending until the goal follows the outline derived again
after the visit-handover change. The hold margin is thin: the 20 endpoints
from ``u_ldpc.update_q`` into the context registers behind the clock-gate
clones have 0.03 to 1.0 ps, so the flat timing across both levels, where a
block's hold reads a few ps worse, may show them. Their routed repair is
the delay cells that the round listed.
