Pool, seventh to ninth runs
===========================

The build folder was lost with its machine, so the pool was built again
from synthesis in each run. Every run placed the abstract of the eighth
slice run (the LEF written from the routed slice equals the one written
from its final database), and every timing figure below is the flow's own,
at SS for setup and at FF for hold, with placement or global-route
parasitics; they are estimates. The repairs now load one corner a session
(``flow/scripts/repair_corner.tcl``): the tree and its setup repair at SS,
then hold at FF, then setup at SS again.

Seventh run: false hold at the slices, late clock-gate enables
-------------------------------------------------------------

The first views came from the slice's routed database before its ECO, with
an ideal clock: the abstract script propagated the tree only for a final
database. A routed slice's clock pin carries only its tree's root, so the
pool's view-shifting for placed views did not apply either, and every arc
lacked the slice's internal latency. Hold at FF read -141.8 ps before
repair (TNS -187 ns), at the slice outputs, for example::

    u_slice6/clk                 157.2
    u_slice6/mig_data[125]  57.4  214.6 v
    g_slice[6].u_port.mig_data_q[125] hold   363.0  slack -148.1

A routed database other than final now gets the tree and an extraction too
(``flow/scripts/abstract.tcl``); the same arc then reads 160 ps at FF.

Setup after the tree's repair was -161.6 ps (TNS -59.6 ns). Of the worst
endpoints, 41 clock gates' enables failed, the worst -155.4 ps: the gate is
clocked at 343.7 ps and its flops about 150 ps later, while the enable, the
dispatch engines' decision (``staged_words`` through 17 cells), arrives
with the late spine flops. Synthesis now leaves the engines' visit, next
and park registers, the slice ports' command registers and the arbiter's
held pick with their enables as multiplexers (``CLOCK_GATE_EXCLUDE`` in
``flow/cwa_pool.mk``; 281 gates instead of 338). The scan input's
functional setup (-74 ps at placement) was taken out with a written reason
(``flow/sdc/cwa_pool_func.sdc``). The run was stopped after the hold
session.

Eighth run: the tree and the global route
-----------------------------------------

RTL as at the seventh run (the ingress and engine lookups of the RTL
changes after the freeze), views from the final slice from the hold
session on.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - placement repair (ideal clock)
     - +0.3 ps
     -
     - die 542.322 x 279.72 um
   * - tree, after setup repair
     - -77.3 ps (TNS -28.2 ns)
     - -79.5 ps before repair
     - spine flops 470.7 mean, 537.6 max, 95.2 ps without the earliest
   * - after hold repair
     - -185.5 ps
     - +5.7 ps
     - 2,806 hold buffers (286 um2)
   * - after the second setup repair
     - -62.1 ps (TNS -19.9 ns)
     -
     -
   * - global route, before repair
     - -797.2 ps
     -
     - 176 overflow edges, 129 of them on M6
   * - global route, after repair and routing again
     - -424.9 ps (TNS -39.3 ns)
     - -158.1 ps
     - 82,000 nets

The overflow lies over the north of the spine (x 240 to 300 um, y 180 to
280 um), where the payload store, its four SRAM banks and the ingress stand
and the 128-bit payload buses leave for all eight slices; over the slices
only M6 and M7 are free. The repair at global route reached -61.8 ps in its
own session, but the route that follows it detours nets around the hot
spot, and the worst path then ran from ``u_ingress.read_slot`` into the
payload store's incoming word through an AND2 driving 41.5 fF (671 ps).
The routing after the hold repair moved the tree's late leaves too: the
spine's spread without the earliest flop was 198.7 ps at FF. This run was
routed as the fallback.

Ninth run: the shorter decision paths
-------------------------------------

Two more RTL changes after the freeze, both cycle-exact (the pool bench's
logs and figures identical): the channel table's update leaves from flops
and the channel flags decode it once, with one-hot claims; and the
engines' command choice and read requests are computed for each value of
their late terms and selected at the end.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - tree, after setup repair
     - -25.7 ps (TNS -0.6 ns)
     - -70.8 ps before repair
     - spine flops 523.8 mean, 567.2 max, 73.1 ps without the earliest;
       AXI flops 31.1 ps
   * - after hold repair
     - -137.6 ps
     - -0.9 ps
     -
   * - after the second setup repair
     - +0.1 ps (TNS 0)
     -
     -
   * - global route, before repair
     - -197.1 ps (TNS -44.1 ns)
     -
     - 173 overflow edges, over the same spot
   * - global route, after repair and routing again
     - -946.8 ps (TNS -48.5 ns)
     - -138.4 ps before the hold repair
     - the hold session was stopped

The tree stage now closes setup at SS in the flow's estimate, and the
spine's spread (73.1 ps without the earliest flop) and the AXI tree's
(31.1 ps) meet the 80 ps target there. The global route undoes it. The
worst classes after it all carry the 128-bit payload words::

    -946.8   11  migrator_table_slice[*]  -> g_slice[*].u_port.pl_data[*]
    -486.7  106  u_ingress.read_slot      -> u_payload_store.incoming_data[*]
    -250.6   11  in_data[*]               -> u_ingress.entry_data[*]
    -241.6   11  AXI registers            -> payload banks' wd_in[*]
    -229.3   15  u_migrator.state[*]      -> g_slice[*].u_port.pl_data[*]
     -83.1    6  AXI registers            -> g_slice[*].u_port.cmd_channel[*]

A select fans out to 128 multiplexers, whose outputs then cross the
congested north of the spine to registers beside the slices or the banks.
The repair sizes and buffers against the estimate before the route, and the
route that follows detours the same nets around the hot spot, so each
repair at global route moves the worst slack by hundreds of picoseconds
either way. The cause is the floorplan and the payload paths, not the
repair: the payload store and the ingress share the north of the spine with
every 128-bit bus to eight slices, and over the slices only M6 and M7 are
free. What the next build needs:

- the payload banks and the slice ports' payload registers placed so that
  each bus crosses the spine once (banks toward the middle of the spine,
  the ports' payload registers on the spine's edge beside their slice), or
  a register stage on the payload path, which the visit budget would have
  to absorb (Visit handover);
- the selects (``read_slot``, ``migrator_table_slice``, the migrator's
  state) registered as one-hot copies near the multiplexers they drive;
- a cell density limit in the north of the spine, judged on the
  congestion map at placement.

The ninth run was not routed. The eighth run was routed as it stood, on
6 threads: the detailed router's passes left 56,203 violations after the
first, then 68,521, 29,810, 29,539 and 16,038 after the fourth
optimization pass (about 15 minutes a pass), so it converges slowly on the
congested spot, and no final database or sign-off run of the pool came from
this state.

Bank orientation, judged at placement
-------------------------------------

To test the first item, the ninth run's placement was repeated with the
payload banks turned so that their pin edges face the strips beside the
slices instead of the channel between the bank columns, and with the strips
at 60% density instead of 30% (the pins' logic then stands there). Both
placements were routed globally from ``detail.odb`` with the flow's layer
adjustments and 20 congestion iterations (clock and scan nets still
unbuffered there, the same in both):

- present floorplan (banks' pins toward the channel): 1,162 congested
  edges, nearly all in the east half of the spine's north (x 280 to
  300 um, y 160 to 280 um); the global route took about 30 minutes;
- banks turned, strips at 60%: the global route had not finished after
  56 minutes, when it was stopped, so no figure was
  read. The longer run suggests more overflow iterations, not fewer; the
  change was not adopted, and the files of the flow are unchanged.

Not run: the pool's final stage, its sign-off, flat timing and the flat
clock checks, idle power, the pool's mutants and the ECO on the routed pool.
