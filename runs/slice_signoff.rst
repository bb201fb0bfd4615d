Slice sign-off
==============

The routed slice of ``slice_route.rst`` went through a whole sign-off run
(``signoff run signoff/cwa_slice.toml -j 8 --record``), every mode and
corner, on ``final.odb``, ``final.gds`` and the synthesized netlist.

First run
---------

::

    SIGNOFF FAIL cwa_slice (not signed off): 24 passed; failed: grid, ir, slack, electrical
    FAIL  grid         6 of 7 items passed
            fail pins: 88206 supply pins are on no net of their kind (global_connect ties
            cells that were added late): clkbuf_leaf_61_clk_regs/VDD, ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 36 pins over; worst _46632_/SE 0.8334 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.053734 ns (at least 0), rst_n to _46627__clone_1/ENA;
            59 of 12162 endpoints miss, by 0.9035 ns in all
    ERROR ir           0 of 1 items passed
            error run: the current of clkbuf_leaf_61_clk_regs, ... and 1604 more cannot be
            counted, since their supply pins are on no supply net
    PASS  drc          3 of 3 items passed (36 of the die's 147 windows)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed (survivors 1 and 7, as before)
    figures: setup_slack_ns=-0.053734 hold_slack_ns=0.000946 cell_area_um2=4625.2 power_mw=25.447

Every check of function, equivalence, crossings, constraints, clocks,
placement, routing, DRC and LVS passes. The four failures have three causes:

- Cells added after the power-grid stage (the tree, its repair, hold
  buffers, the gate clones) were never tied to VDD and VSS in the database.
  Their rails touch the grid in the layout, which LVS accepts, but the grid
  and drop checks read the database. The final stage now runs
  ``global_connect``.
- ``test_mode`` reaches the test enables of the clock gates through one
  buffer. The flow holds ``test_mode`` by case analysis, so repair never
  sized that net, and the 15 gate clones made it longer (0.83 ns at 36 pins
  against 0.32 ns).
- Setup at SS misses by 53.7 ps from ``rst_n`` into the enables of the
  cloned parity gates: the gates are clocked about 160 ps before the flops,
  and the enable spreads over the slice's width. Global route had left
  -1.9 ps; routing cost the rest.

Second run
----------

The final stage now ties late cells to the supplies, and the threshold-swap
ECO of ``slice_route.rst`` took setup from -51.1 to -0.2 ps in the flow's
own timing. The same command on the new ``final.odb`` and ``final.gds``:

::

    SIGNOFF FAIL cwa_slice (not signed off): 26 passed; failed: slack, electrical
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 36 pins over; worst _46632_/SE 0.8334 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002847 ns (at least 0), rst_n to _46627__clone_1/ENA;
            1 of 12162 endpoints miss, by 0.002847 ns in all
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS 0.25829 % (at most 1), 1.81 mV; drop/VDD 0.25486 %, 1.78 mV
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk 0.030474 ns (at most 0.048828), mean 0.3246
            slew/func/TT 30.476 ps (at most 60)
    PASS  drc          0 violations, 12261 stock markers not judged (36 of 147 windows)
    figures: setup_slack_ns=-0.002847 hold_slack_ns=0.000946 power_mw=25.463
             cell_area_um2=4625.2 wire_length_um=2.9064e+05

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS at SS (ps)
     - -53.7 (59 endpoints)
     - -2.8 (1 endpoint)
   * - hold WNS at FF (ps)
     - +0.9
     - +0.9
   * - supply pins on no net
     - 88,206
     - 0
   * - IR drop
     - not counted
     - 0.26%
   * - test-enable slew (ns)
     - 0.83
     - 0.83
   * - checks passed
     - 24
     - 26

Open: the slew at the clock gates' test enables and the last 2.8 ps of
setup into a cloned gate's enable. Both stand in ``signoff/pending``. The
clock-tree stage now lifts the case analysis on ``test_mode`` during its
electrical repair; run once through that stage, it split the test-enable
net (a BUFx16f now drives 21 of the 36 pins, against one BUFx4 for all 36).
The route and sign-off after it have not been run.

Third run
---------

The slice was run again from the clock tree with the two fixes of the second
run: the test enables repaired with the case analysis on ``test_mode``
lifted, and 30 ps of setup kept in hand by the repair at global route (it
reached +8.3 ps there). Detailed routing ended clean after 68 minutes, the
ECO swapped 42 cells to SLVT, and the flow read +15.7 ps of setup and
+3.6 ps of hold. The same sign-off command:

::

    SIGNOFF FAIL cwa_slice (not signed off): 26 passed; failed: slack; open: electrical
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row cwa_slice:slack: remove the row
    FAIL  electrical   fail slew/func/SS: 88 pins over; worst _36702_/B 0.3648 ns (at most 0.32),
            u_ldpc.row_entry[176]$_SDFF_PP0_/SE 0.3635 ns (at most 0.32)   [open]
    PASS  ir           drop/VSS 0.25886 %, drop/VDD 0.25814 % (at most 1)
    PASS  clocks       port_skew/func/SS/clk 0.031996 ns, mean 0.3308; slew/func/TT 31.507 ps
    PASS  drc          0 violations, 12409 stock markers not judged (36 of 147 windows)
    figures: setup_slack_ns=0.015676 hold_slack_ns=0.003571 cell_area_um2=4621.5
             wire_length_um=2.9049e+05 power_mw=25.456

Every setup and hold check passes in both modes at every corner. The slack
check failed only because its pending row no longer covered a miss; the row
was removed. The test enables of the clock gates pass now, but 88 pins are
over the slew limit at SS, most of them scan enables of LDPC and input-stage
flops (0.35 to 0.36 ns); the row for electrical describes them. No
electrical repair runs after routing yet. Hold buffers: 730, 1.6% of the
cell area. Flops 330.8 ps mean from the slice pin at SS, skew 58.1 ps.

With the row removed, ``signoff run signoff/cwa_slice.toml --only
slack,electrical`` on the same files gives ``PASS slack 36 of 36 items`` and
``OPEN electrical``.

Fourth run
----------

The slice was built again from synthesis on the frozen RTL, with an SLVT
clock tree (``BUFx12_ASAP7_75t_SL``), a 30% slew margin in every
electrical repair, a second electrical repair after each hold repair, and a
hold margin of 15 ps. The clock-tree stage put the flops 252.1 ps behind the
pin at SS (330.8 ps with the LVT tree); global route read -63.9 ps before its
repair and +4.8 ps after; detailed routing ended with 0 violations after
65.7 minutes on 8 threads; the routed extraction read -53.2 ps of setup and
the threshold-swap ECO (91 swaps) brought it to +24.6 ps, hold +5.6 ps.
``signoff run signoff/cwa_slice.toml -j 8 --record``:

::

    SIGNOFF OPEN cwa_slice (not signed off): 27 passed; open: electrical
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 54 pins over; worst u_ldpc.row_entry[176]$_SDFF_PP0_/SE 0.362 ns
            (at most 0.32), u_ldpc.row_entry[63]$_SDFF_PP0_/SE 0.3618 ns   [open]
            (FF: 46 pins, worst 0.3684 ns; TT: 41 pins; the same in mode shift)
    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VSS 0.27814 % (at most 1), 1.95 mV; drop/VDD 0.28786 %, 2.01 mV
    PASS  clocks       port_skew/func/SS/clk 0.028454 ns (at most 0.048828), mean 0.277;
                       slew/func/TT 29.215 ps (at most 60)
    PASS  drc          3 of 3 items (36 of the die's 147 windows), 12299 stock markers not judged
    PASS  lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings, sdc, routing, power
    figures: setup_slack_ns=0.024641 hold_slack_ns=0.010481 cell_area_um2=4641.8
             wire_length_um=2.9067e+05 power_mw=26.978 synth_cells=27859

Every check but the slew check passes. The slew misses fell from 88 pins to
54 and from 0.365 to 0.362 ns; they are the scan enables of
``u_ldpc.row_entry`` and ``lane_slot_q`` flops, long nets that the
extraction reads about 1.4 times the global-route estimate. The row for
electrical in ``signoff/pending`` describes them.

The project's own checks on the same ``final.odb`` (``make checks-hold``,
``make checks-slvt``, ``TARGET_LEVEL=cwa_slice``): hold buffers 838 cells,
85.53 um2 of 4,641.78 um2 (1.84%, limit 10%); SLVT 4,987 of 28,715 standard
cells (17.37%, limit 25%). The routed tree from the final stage's clock
report: flops 251.5 to 308.1 ps from the pin at SS, mean 277.0 ps, skew
56.6 ps; SRAM clock pins 208.0 and 222.2 ps (FF: flops 164.9 to 199.7 ps,
SRAMs 136.2 and 150.2 ps).

``make checks-clock TARGET_LEVEL=cwa_slice`` on ``final.v`` and
``final.spef`` in OpenSTA at SS: 5,799 register pins from 267.1 to 328.0 ps,
mean 295.2 ps, skew 60.9 ps (limit 80), insertion 328.0 ps (limit 595); the
SRAM clock pins 220.6 and 235.7 ps, 74.6 and 59.5 ps before the registers'
mean. ``make checks-scan SCAN_LEVEL=cwa_slice
SCAN_NETLIST=build/flow/cwa_slice/final.v``: the one chain of 5,799 flops
shifts, inverting, and agrees with the flow's chain report.

The picture ``slice_routed.png`` is this run's routed slice.

Fifth run
---------

The fourth run's flow, with every net held to 32 loads by the electrical
repair from the clock tree on (``repair_max_fanout``), was run again from the
clock tree. Global route read +3.5 ps after its repair, detailed routing
ended with 0 violations, the routed extraction read -44.6 ps and the ECO
(73 swaps) -24.3 ps, hold +8.9 ps. ``signoff run signoff/cwa_slice.toml -j 8
--record``:

::

    SIGNOFF FAIL cwa_slice (not signed off): 26 passed; failed: slack; open: electrical
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _34947_/B 0.321 ns (at most 0.32),
            _35145_/B 0.3207 ns   (the same in mode shift; TT and FF pass)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.025797 ns (at least 0), rst_n to _46627__clone_1/ENA;
            5 of 12162 endpoints miss, by 0.08421 ns in all
    figures: setup_slack_ns=-0.025797 hold_slack_ns=0.008903 cell_area_um2=4743.1
             wire_length_um=2.9556e+05 power_mw=27.042

The fanout limit took the slew misses from 54 pins at 0.362 ns to 2 pins at
0.321 ns, and the scan enables all pass. It also split the reset net: the
path from ``rst_n`` to the enable of a cloned parity clock gate now runs
through four wire buffers (``wire3876`` to ``wire3879``) after a six-buffer
tree, and misses setup by 25.8 ps. Both stand in ``signoff/pending``. The
figures in ``signoff.csv`` are this run's; the picture ``slice_routed.png``
is the fourth run's.
