Pool, third build
=================

The pool was built again from synthesis (``make pool-place``, then
``make pool-cts``, ``make pool-groute`` and ``make pool-route``, 6 threads),
after two changes:

- The dispatch engines send their payload read requests from flops, a cycle
  after the decision (``rtl/cwa_dispatch_slice.sv``, READ REQUEST). The
  pool's second clock-tree build had the decision and the payload store's
  lookup on one path of 20 cells, 1,453 ps at SS against the 976.6 ps period
  (``pool_clock_tree_second.rst``). The pool bench passes after the change
  (``signoff run signoff/cwa_pool.toml --only lock,design,bench``), with
  120.36 payload bits a cycle in the workload run, against 121.83 before.
- The spine's outline counts the area that scan insertion adds, and no
  longer sizes for the placed area: the spine is 96.228 um wide (102.4
  before), 56.17% at the scan netlist (``make checks-utilization
  TARGET_LEVEL=cwa_pool``) and 56.24% in ``make floorplan-check``, which now
  passes.

The slices entered as the abstract of the sixth slice run's placed database
(``make slice-abstract``, source ``detail``), copied aside so that the slice
could be routed meanwhile. Every timing figure below is the flow's own, at
SS for setup and FF for hold, with placement or global-route parasitics.

Clock tree
----------

From the clock-tree stage's report (``cts.log``) and the global-route
stage's (``groute.log``):

.. list-table::
   :header-rows: 1

   * - item
     - after the tree
     - at global route
   * - spine tree alone, flop mean and max at SS
     - 363.5 and 402.3 ps
     -
   * - root delay line
     - 6 stages, spine flop mean 533.2 ps (target 526.9)
     -
   * - slice clock pins at SS (target 300.2 ps after the second pass)
     - 300.4 to 315.9 ps
     - 288.2 to 327.1 ps
   * - spine ``clk`` flops at SS (9,790)
     - 194.7 to 602.8 ps, mean 552.3 ps
     - 198.2 to 612.3 ps, mean 561.6 ps
   * - spine ``clk`` flops at FF
     - 110.0 to 375.7 ps, mean 339.3 ps
     - 112.0 to 386.2 ps, mean 345.4 ps
   * - spine ``axi_clk`` flops at SS (1,552)
     - 487.3 to 509.8 ps
     - 494.0 to 523.4 ps

Of the 9,790 ``clk`` flops, 9 stand below 250 ps (the eight slice gate
enable flops at the root, and one more); the rest lie between 500 and 603 ps
after the tree (a histogram of the tree database read by a script on
``cts_tree.odb``). The latest spine flops are 7.8 ps (tree) and 17.3 ps
(global route) over the 595 ps insertion limit, and the slice flops, at the
pin plus the slice's mean of 252 ps, stand 540 to 579 ps; with the slice's
own spread (up to 328 ps from its pin in the fourth slice run) the latest
slice flops would be near 650 ps. The limit is missed at this level.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
     - hold TNS
   * - clock tree, before repair
     - -463.7 ps
     - -438,734 ps (2,815 endpoints)
     -
     -
   * - clock tree, after repair (``cts_slack.txt``)
     - -296.4 ps
     - -288,034 ps
     - -215.8 ps
     - -47,174 ps
   * - global route, before repair
     - -335.0 ps
     - -345,796 ps
     - -233.9 ps
     - -54,192 ps
   * - global route, after repair (``groute_slack.txt``)
     - -274.6 ps
     - -388,494 ps
     - -235.1 ps
     - -15,330 ps

The clock tree's hold repair added 2,263 buffers (230.4 um2). Global route
overflowed on no layer, before and after its repair (M2 to M7 at 26.9%,
37.8%, 20.9%, 29.4%, 7.6% and 3.0% of their capacity).

The read-request register took the dispatch-to-lookup path off the top of
the list. What fails now was read on ``cts.odb`` and ``groute.odb``
(``report_checks`` and ``find_timing_paths`` at SS and FF, placement
parasitics):

- Scan enable into the AXI registers' scan flops (685 endpoints below
  -100 ps at global route, ``ch_offset``, ``dl_time``, ``ch_enable``): the
  flow's SDC leaves ``scan_en`` free, with 488 ps of input delay against
  ``clk``, and the AXI flops are clocked through the divider and its test
  mux. Hold repair put buffer chains on the same nets, so setup and hold
  there cannot both be met; the first chain flop's scan input, from
  ``scan_in[8]``, misses hold by 209 to 234 ps for the same reason. Sign-off
  holds ``scan_en`` constant in both modes, so these endpoints are the
  flow's, not sign-off's; they still cost the repair its effort.
- Clock-gate enables: ``u_ingress.read_slot`` into the enable of
  ``_114049__clone_1`` (-285.5 ps): 24 cells, six of them wire buffers, with
  the gate clocked 208 ps before the launching flop.
- Channel state written from the arbiter's result (``home``, ``remaining``,
  ``busy``, ``fresh``: 466 endpoints) and the dispatch flags' counters (128).
- Slice migrate and payload port registers' scan enables, and their data
  inputs for hold (``mig_data_q``: 242 endpoints below -50 ps of hold).

Detailed route and final stage
------------------------------

Detailed routing (6 threads) took 68 minutes and left 2 violations, both
end-of-line keep-outs on M4 between read-data nets at the channel table's
register file pins (263.25, 6.04 um). The final stage ran from the routed
database directly (``FLOW_FINAL_SOURCE=route``, no ECO). Its own reports
(``final.txt``, ``final_slack.txt``): 10,374.5 um2 of spine cells, 2,624
hold buffers (2.6%), setup -338.4 ps at SS, hold -207.5 ps at FF, and 558
electrical violations, the worst 6.34 ns of slew at the clock gates' test
enables. The pool's repair ran with ``test_mode`` held by case analysis, so
its net to 323 gate test enables was never buffered; the slice's flow had
met and mended the same fault in its first sign-off. The flow now lifts the
case analysis at every electrical repair of both levels; the pool has not
been rebuilt with it.

Sign-off
--------

``signoff run signoff/cwa_pool.toml -j 8 --record`` (44 minutes):

::

    SIGNOFF FAIL cwa_pool (not signed off): 15 passed; failed: mutants, gatesim, structure,
      crossings, macros, routing, ir, drc, slack, clocks, electrical, levels; open: size, goals
    FAIL  slack        setup/func/SS: -0.33843 ns, u_ingress.read_slot$_SDFF_PN0_/QN to _114049_/ENA;
                       1770 of 24792 endpoints; output_setup/shift/SS: -0.49507 ns, rst_n to in_ready;
                       hold/func/SS: -0.097391 ns, scan_in[8] to ch_offset[776]$_DFFE_PP_/SI;
                       hold/func/FF: -0.015627 ns, eg4_credit to u_slice4/eg_credit (31 endpoints)
    FAIL  electrical   slew/func/SS: 551 pins over; worst _113940_/SE 6.411 ns; capacitance 2 pins, 25.9 fF
    FAIL  clocks       port_skew/func/SS/clk 0.375 ns at the AXI divider flop; clock slew 179.75 ps at TT
    FAIL  ir           drop/VDD 5.5539 % (38.9 mV at u_channel_table.u_table.u_macro), drop/VSS 2.1373 %
    FAIL  drc          M6.W.2: 534, V7.M7.EN.1: 123
    FAIL  gatesim      every test: cwa_slice_input.sv:87 assertion at the first clock edge
    FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
    FAIL  structure, crossings, macros, routing, levels (see below)
    figures: setup_slack_ns=-0.49507 hold_slack_ns=-0.097391 cell_area_um2=10375 power_mw=40.333

Passed: lock, design, bench, coverage (98.7% lines, 97.7% branches), equiv,
rtl, placement, grid, parasitics, corners, power, lvs, exceptions,
constrained and sdc.

- gatesim: the slice's one assertion checked its input whenever the
  slice's reset read high, and at power-up the spine's reset register reads
  its initial value for a cycle. The assertion now waits for the slice's
  first reset (a failing test as the reason after RTL freeze); ``signoff
  run signoff/cwa_pool.toml --only gatesim`` then passed 16 of 16.
- structure and crossings: the configuration lacked entries for the AXI
  response bits tied low, the unread protection inputs and the two reset
  synchronizers; with them, ``--only structure,crossings`` passed.
- levels: the slice's passing run was on the RTL before that change; the
  slice was run again.
- macros: the pool was placed and routed on the abstract of the placed
  slice; sign-off compares with the routed slice's.

Flat timing and clock targets
-----------------------------

``make checks-flat-timing`` and ``make checks-flat-clock`` on both levels'
final netlists and SPEF (OpenSTA, one session per mode and corner):

::

    func   SS  setup  WNS   -338.4 ps  17926 failing endpoints
    func   SS  setup  worst into a block: -293.3 ps at u_slice2, u_clock_root.u_core_reset.clean_q to u_slice2/_46627_
    func   FF  hold   WNS     -8.5 ps  11 failing endpoints; -5.2 ps into u_slice4 from eg4_credit
    shift  SS  setup  WNS   -495.1 ps  (rst_n to in_ready)
    shift  FF  hold   WNS    -63.7 ps  75 failing endpoints
    clk: insertion 677.2 ps (limit 595) at a slice 4 flop; spine skew 465.9 ps; each slice 58.5 ps
    axi_clk: insertion 653.0 ps (limit 714), skew 36.6 ps

The slice flops stand 595.3 to 647.2 ps (means by slice) against the
spine's mean of 618.1 ps: the trunks were balanced for a slice latency of
252 ps, and the routed slice takes about 300.

Next: the flow SDC should hold ``scan_en`` as the sign-off modes do, with
the shift paths timed in a mode of their own, so that repair works on real
paths; the AXI tree needs its divider and test mux sized or bypassed in the
tree; the clock gates of the spine need cloning by position, as in the
slice; and the insertion limit needs faster trunks or a lower spine target.

Clock tree again, with the routed slice's views
-----------------------------------------------

After the sign-off run, the clock-tree stage ran again on the same placed
database, with the abstract of the routed slice and with the electrical
repair lifting ``test_mode``'s case analysis (``make pool-groute``, 6
threads; only its clock-tree stage finished before this record). The
routed views move the delay line's target to a spine mean of 531.1 ps for
slice flops at about 579.2 ps; the tree itself is unchanged (spine ``clk``
flops 194.7 to 602.8 ps at SS). The electrical repair found 1,213 slew
violations and buffered 915 nets (910 before). After repair: setup
-288.4 ps at SS (TNS -282,553 ps), hold -211.4 ps at FF (TNS -38,349 ps),
1,943 hold buffers (197.7 um2). Whether the test enables' net now meets its
slew was not read: that needs the routed database.
