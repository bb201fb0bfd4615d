Pool, tenth run
===============

The ninth run closed setup after the tree and lost it at global route over
the north of the spine (``pool_seventh_to_ninth_runs.rst``). Before the
tenth run, the placements of the eighth and ninth runs were read again to
find what fills that spot. Every figure here is the flow's own, at SS for
setup and at FF for hold, with placement or global-route parasitics and
typical-only SRAM views: they are estimates.

What stood in the congested spot
--------------------------------

A global route of each placed database, on four threads with the flow's
layer adjustments and five congestion iterations, was read by the edges it
reports as congested (``global_route -congestion_report_file``). The nets
through those edges were listed with their pins and positions.

- The eighth run's placed database gave 1,217 congested edges (total
  overflow 1,485), almost all over the east bank column (x 280 to 300 um,
  y 160 to 280 um). 630 of the 1,064 nets in them carried a scan input.
  The stitch at placement (``flow/scripts/stitch.tcl``) cut its bands from
  the range of the wrong coordinate, so all flops of the east chain fell
  into one band and were linked in order of height alone, zigzagging across
  the east bank column: 152,520 um of scan links, 2,587 of them over 20 um.
  The tree stage's restitch, which cuts its bands correctly, left
  33,355 um, so the global route after the tree never saw the zigzag, but
  the placement stage's repair and every judgement of a placement did. With
  the bands cut across the split coordinate, the same placement gave
  31,496 um of scan links (14 over 20 um) and 2 congested edges.
- The eighth run's database after the tree (``cts.odb``) gave 247 congested
  edges (overflow 273) over the upper bank row, both columns and the channel
  between them (x 240 to 300 um, y 200 to 280 um). Of its 1,373 nets, 373
  end at the D pin of a slice port's payload register
  (``g_slice[k].u_port.pl_data``), driven by the read multiplexers beside
  the banks; the ingress's entry registers, the bank write data and hold
  buffers make most of the rest.
- The payload registers of six slices stood beside the upper banks, not
  beside their slices. Mean height of the 128 ``pl_data`` registers of each
  slice in the ninth run's placement, against the slice's own span:

  ====== ================= ==================
  slice  registers, mean y slice, y span (um)
  ====== ================= ==================
  0      269.1             212.7 to 277.5
  1      232.1             142.6 to 207.4
  2      231.8             72.3 to 137.1
  3      231.8             2.2 to 67.0
  4      265.9             212.7 to 277.5
  5      231.9             142.6 to 207.4
  6      232.0             72.3 to 137.1
  7      231.8             2.2 to 67.0
  ====== ================= ==================

  Each register sits between the read multiplexers by the banks and a slice
  pin up to 200 um away; the placer drew the six groups of 128 north to the
  multiplexers, so 768 words' bits crowded the strips and the channel beside
  the upper banks, where only M6 runs east-west over a bank.

Changes for the tenth run
-------------------------

- Slice port registers (``flow/scripts/cwa_pool/port_registers.tcl``):
  before global placement, the 280 registers of each slice's ports are
  placed in a column beside the slice's inner edge, each in the row nearest
  to the slice pin it drives or samples, at most 6 um deep, FIRM through
  global placement and movable afterwards. The multiplexers and the rest of
  the spine are placed around them.
- Scan bands cut across the split coordinate at placement, as at the
  restitch.
- Strips beside the banks at 55% density instead of 30%, and the channel
  between the bank columns at 45% (it was packed to 60 to 86%), the north
  and south pins spread over 96 um of the spine, and global placement
  routability-driven.

Judged on the eighth run's netlist before the tenth run: the placement with
the denser strips, the thinner channel, the pins spread and a
routability-driven placement, without the stitch fix, gave 408 congested
edges against 1,217; a channel widened to 32 um with narrower strips gave
1,208 and was not taken. With the port registers, their means lie at the
slice pins' heights (slice 2: 128.2 um, slice 3: 58.6 um).

The tenth run was built from the ninth run's netlist (74,954 cells, the
RTL at the ninth run) on the eighth slice run's routed abstract, on eight
threads. Its first tree stage crashed: the restitch removed 33 scan buffers
that fed only the old scan inputs, and ``repair_design`` in the same session
then stopped with signal 11 on a pin of one of them
(``odb::dbITerm::getInst`` under ``rsz::RepairDesign::repairDriver``). The
tree stage now ends at ``cts_tree.odb`` and the setup repair after it runs
in a session of its own; the run went on from the tree that had been
written.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - placement, before repair (ideal clock)
     - -115.3 ps (ninth: -147.6)
     -
     - port registers beside the slices
   * - placement repair
     - +0.07 ps
     -
     - floorplan check passes, utilization 56.22%
   * - tree, before repair
     - -155.8 ps
     -
     - spine flops mean 523.7, max 578.3, 83.8 ps without the
       earliest; AXI flops 50.8 ps; 8 congested edges in a global
       route of this database
   * - after setup repair
     - -25.5 ps (TNS -2.3 ns)
     - -79.5 ps before repair
     -
   * - after hold repair
     - -98.1 ps
     - +2.6 ps
     - 1,628 hold buffers
   * - after the second setup repair
     - -9.8 ps (TNS -0.13 ns)
     -
     -
   * - global route, before repair
     - -110.6 ps (TNS -6.7 ns)
     -
     - no overflow (ninth: 173 edges)
   * - after repair and routing again
     - -39.3 ps (TNS -0.30 ns)
     - -14.7 ps before the hold repair
     - no overflow
   * - after the hold repair and routing again
     - -78.8 ps (TNS -0.71 ns)
     - -15.7 ps (TNS -0.03 ns)
     - 1,771 hold buffers, no overflow

The global route has no overflow at any step, against 173 edges in the
ninth run, and the repairs at global route move the slack by tens of
picoseconds instead of hundreds. The worst setup paths after it run inside
the payload store, from the read lookup's targets through the bank
arbitration to the pop registers (``target_position`` to ``pop_channel``,
eleven levels), with the launching flop 90 ps later on the tree than the
capturing one::

    562.3  u_payload_store.target_position[20]/CLK
   1503.4  u_payload_store.pop_channel[7]/D      arrival
   1424.6                                        required (capture clock 471.7)
    -78.8  slack

Detailed route
--------------

``make pool-route`` on eight threads took 2 h 35 min (2 h 30 min in the
detailed router, 30 GB at its peak). Violations after each pass:

    46,228  13,332  12,346  3,209  2,152  1,582  1,186  1,087  878  707
       319     230     217    172     63     57     57     57   22   20
        20       4       4      4      4      4      4      0

The eighth run's route on the congested floorplan stood at 14,191 after its
fifth pass and was stopped. The last hundreds sat south of the lower west
bank (x 220 to 300 um, y 60 to 100 um in the report of the fifth pass),
where the dispatch engines' logic is placed at about 70% of the area.

Final and sign-off
------------------

The final stage read the routed database (``FLOW_FINAL_SOURCE_cwa_pool =
route`` on the command line): the pool's ECO, which now loads the slow
corner alone, was written during this run and not run on it. The final
stage's own report, with both corners loaded in one session, read setup
-97.2 ps and hold -157.3 ps; the hold figure carries the AXI clock's mixed
latency (``flow/scripts/corners.tcl``) and is not sign-off's.

``signoff run signoff/cwa_pool.toml -j 8 --record`` on the final database
and GDS, with the eighth slice run's abstract and GDS. Figures read from
its timing, crossing and IR reports while the run went on:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - tenth run
     - third build (last sign-off)
   * - setup, func, SS
     - -97.2 ps, 5 endpoints in the report: ``target_position`` to
       ``pop_channel`` in the payload store, ``staged_words`` to the
       dispatch engine's ``visit_onehot``
     - -338.4 ps
   * - hold, func, FF
     - -15.8 ps (``ch_offset`` to ``dl_time``, scan ports)
     - -15.6 ps
   * - hold, func, SS
     - -31.2 ps, slice 0's ``mig_data`` into its port register now
       beside the slice
     - -97.4 ps (``scan_in[8]``)
   * - hold, shift, FF
     - -80.4 ps (scan links after the restitch)
     - -63.7 ps (flat)
   * - setup, shift
     - +4,409 ps
     - -495.1 ps
   * - slew at SS
     - 95 pins, worst 396.6 ps against 320
     - 551 pins, worst 6.41 ns
   * - capacitance
     - no pin over its limit
     - 2 pins
   * - static IR drop
     - VDD 9.60% (67.2 mV at the channel table's register file),
       VSS 5.69% (39.9 mV at x 243.8, y 267.8 um), fed at the bumps
     - VDD 5.55%, VSS 2.14%, fed at the block pins
   * - crossings
     - fails on ``scan_in[0..7]`` into the slices' ``scan_in``, seen as
       asynchronous in mode func since its SDC holds no setup check on
       the scan inputs
     - passed with the reset entries
   * - detailed routing
     - no violation left by the router
     - 2 end-of-line markers

Passed by the time of this record: lock, placement, size, grid,
structure, design, equiv, parasitics, corners, bench, coverage, power and
lvs. Macros failed one item of 16; electrical, slack and ir are open on
their pending rows.

Later in the same run:

- routing failed one item of 7: sign-off's own check of the routed layout
  in tiles reads 220 markers that the router did not report (133
  end-of-line keep-out, 26 corner spacing, 25 metal spacing, 21 minimum
  width, 15 end-of-line spacing), for example on M2 at (256.24,
  54.97 um) and M3 at (222.41, 190.95 um) on ``g_slice[4].u_port.pl_data[111]``;
- gatesim failed one item of 18: the four idle runs of the final netlist
  (``ones``, ``seed1`` to ``seed3``) stop on the slice input check of
  ``u_slice7`` (``cwa_slice_input``, a payload word presented while the
  port is not free) at 4,116 ns; the other runs of the final netlist and
  every run of the synthesized netlist pass. The cause was not found in
  this run;
- rtl passed.
- exceptions, constrained and sdc passed; clocks passed 12 of 13 items
  (open on its pending row);
- mutants failed one item of 2, with survivors in the slice port's reset,
  the deadline tracker's write and order, the LDPC window and the dispatch
  engine's early pick and visit count (survivors 9, 13, 27, 94, 99 and 109
  among those listed).

The drc and levels checks had not finished, and the run had given no
verdict, when this record was written; the session ended before them, so
no verdict of this sign-off run is recorded and ``runs/signoff.csv`` has no
row for it.

ECO and the second sign-off
---------------------------

In a later session the pool's ECO ran on the routed database, loading the
slow corner alone (``FLOW_ECO_CORNERS = slow``). Its first routed round
inserted buffers on 13 slew nets whose drivers are SLVT already and started
the detailed router, which routes the whole pool again at the pool's size
(28 GB): it stopped on a pin that a new buffer had cut off (DRT-1231,
``dl_time[373]/D``), and the route that followed restarted from 10,802
violations at 30% of its first pass. The round was stopped, and the rule
now keeps every wire (``FLOW_ECO_NO_ROUTE = 1``): two rounds of threshold
swaps only, then the final stage and the GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO round (slow corner alone, flow's extraction)
     - setup WNS / TNS at SS
     - swaps
   * - before
     - -97.2 ps / -12.7 ns
     -
   * - first round
     - -83.6 ps / -1.80 ns
     - 401 for setup, 30 slew drivers to SLVT
   * - second round
     - -83.6 ps / -1.02 ns
     - 176 for setup

The worst path, ``u_payload_store.placed_bank[0]`` into ``pop_channel[7]``,
is SLVT from end to end, so swaps cannot move it.

``signoff run signoff/cwa_pool.toml -j 8 --record`` on the ECO's final
database and GDS, commit 33a56e4 with the slice's eighth run:

    SIGNOFF FAIL cwa_pool (not signed off): 21 passed; failed: mutants, drc, levels;
      open: ir, slack, clocks, electrical, goals
    figures: setup_slack_ns=-0.083635 hold_slack_ns=-0.084533 cell_area_um2=12246
      power_mw=298.69 wire_length_um=9.8912e+05 timed_endpoints=57010

- Passed: lock, placement, size, grid, structure, design, crossings (with
  the static entry for ``scan_in`` into the slices), equiv, parasitics,
  corners, bench, coverage, power, lvs, macros, gatesim (18 of 18, with the
  slice port check stopped in test mode and the bench's scan search to
  8,192 cycles), routing, rtl, exceptions, constrained and sdc.
- routing passes 6 of 6 on the same wires whose first sign-off read 220
  markers. Those markers were checked again before the second run with
  ``make checks-routing-markers``: the router's checker found none of the
  180 places in a window of 1.5 um on each side, with the database's grid,
  with sign-off's grid of 2.428 um and after sign-off's DEF round trip,
  while sign-off's first strip checked whole on its grid showed the same 22.
  The markers depended on the window, not on the layout. The check's bad
  case (a cell moved one site onto its neighbours' wires) fails as it
  should.
- drc fails only because its pending row has nothing left to hold: the
  deck finds no judged marker on the 319 windows it ran. The row is
  removed.
- levels fails because the slice's report predates the slice RTL change
  (the port check's test-mode term); the slice is signed off again on the
  same GDS in the same session (below in the README).
- mutants: 25 of 30 in the draw of all logic (83.3%, at least 85%) and 17
  of 20 in control; survivors 2, 3, 9, 13 and 27 have no better test yet
  and stand in signoff/pending.
- slack is open: setup -83.6 ps at SS (42 of 28,124 endpoints, TNS
  -1.02 ns); hold -23.7 ps at FF and -10.4 ps at SS in func, -84.5 ps at
  FF in shift (422 endpoints), output hold -19.1 ps at ``scan_out[9]``.
- electrical is open: 45 slew pins at SS, worst 369 ps (95 and 396.6 ps
  before).
- clocks is open on one item: port skew 53.3 ps at SS at 6 of 430 port
  registers against 48.8 ps (375.2 ps in the third build).
- ir is open with the same figures as the first run (VDD 9.60%, VSS 5.69%).

The shift hold misses have one cause. In test mode the AXI tree takes
``clk`` through ``u_clock_root.u_axi_divider.u_test_mux`` from the second
buffer of the root line, while in function it comes from the divider flop
one clock-to-output later, so the AXI registers stand about 180 ps before
the core registers at FF (173 ps against 315 ps in the flat run), and every
scan link from an AXI register into a core register misses hold. Delay
cells at those scan inputs need a routed ECO; taking the mux's ``clk``
input from a later tap is the fix at the cause, for the next clock tree.

``flow/scripts/eco_hold.tcl`` (``make pool-eco-hold``) chooses delay cells
one corner and one mode a session. Its shift session on the ECO's database
found 89 endpoints under 3 ps, 85 of them data inputs, and only 4 scan
inputs, against the 422 scan inputs that sign-off and the flat run read. In
the flow's session on the database, with the shift SDC, the test mux reads
1 at its test select and 0 on the divider side, yet no path starts at the
clock pin of ``ch_offset[529]``, the launching AXI register of sign-off's
worst shift path: the session does not carry the clock to the AXI
registers in shift as sign-off, reading the netlist, does. The cause was not
found, and the cells were not applied.

Mutants after the sign-off: with a second channel without a deadline
(channel 54, ranked behind 28) in the bench's deadlines run, ``signoff run
signoff/cwa_pool.toml --only mutants`` at d269096 catches mutant 13 and
reaches 26 of 30 (17 of 20 in control), and asks for the pending row to go.
Survivors 2, 3, 9 and 27 remain without a better test.

Our own checks on the ECO's final files, with the eighth slice run:

- ``make checks-flat-timing``: fails, func setup -83.6 ps at SS (912
  endpoints; -38.0 ps across the slice boundary on 8 of 16 sides), func
  hold -29.2 ps at FF (45), shift hold -84.9 ps at FF (463);
- ``make checks-flat-clock``: fails, ``clk`` insertion up to 632.9 ps at a
  spine flop (947 over 595 ps), spine skew 510.2 ps with the divider flop
  (154.0 ps without it); axi_clk 536.3 ps and 57.4 ps pass;
- ``make checks-scan`` passes at both levels (slice one chain of 5,800
  flops; pool ten chains, 59,228 flops);
- hold buffers 1.48% of the pool's cell area and 1.78% of the slice's, SLVT
  11.19% and 12.10%, spine utilization 56.15% and slice 53.83%: all pass;
- ``make checks-idle-power``: passes, idle standard-cell power 9.45% of the
  workload's over the spine and all eight slices (20.17 mW against
  213.49 mW at TT; spine 59.77%, each slice about 0.75%). The bench binary
  was built before the deadlines run gained channel 54, which the idle and
  workload runs do not use.

Second full sign-off
--------------------

``signoff run signoff/cwa_pool.toml -j 6 --record`` at commit c03d256, on
the same final files, after the bench's deadlines change and with the
pending rows for routing, drc and mutants removed:

    SIGNOFF FAIL cwa_pool (not signed off): 23 passed; failed: levels;
      open: ir, slack, clocks, electrical, goals

mutants pass (2 of 2 items) and drc passes (3 of 3; 319 of the 1,595
windows, as the deck draws them). levels read the slice's release run,
which had been written to ``build/signoff/release_slice``, and failed on its
FAIL; with that folder moved out of ``build/signoff``, ``signoff run
signoff/cwa_pool.toml --only levels`` reads ``build/signoff/cwa_slice`` and
is open on the slice's die-area row. The figures are those of the first
ECO sign-off.

Trial of delay cells on the routed pool
---------------------------------------

On a copy of the ECO's database, outside the build folder, the 74 cells
that ``eco_hold.tcl`` chose (66 function endpoints, one HB cell each, and
8 cells at four scan inputs) and buffers on the 13 slew nets were inserted
and routed by ``eco_apply.tcl``, six threads. The first attempt's route
stopped at 60% of its first pass on ``dl_time[373]/D`` (DRT-1231) and
listed its net; the second, from the saved database with that net's wires
removed, passed that point and stood at 168 violations at 80% of its second
pass after 34 minutes, when it was stopped to leave memory to the release
run (28 GB at its peak beside sign-off's). Its result was not read, and the
pool's final files are those of the ECO of threshold swaps.
