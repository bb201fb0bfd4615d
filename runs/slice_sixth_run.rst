Slice, sixth routed run
=======================

The slice was built again from synthesis on the frozen RTL (``make
slice-place``, ``make slice-gds``, 8 threads), with three changes to the
flow against the fifth run:

- The outline counts the area that scan insertion adds: the core is
  213.894 x 63.72 um (die 216.054 x 64.8 um, 203.742 before) and the scan
  netlist fills 53.83% of it (``make checks-utilization``, target 54 +/- 3;
  57.1% before). ``make floorplan-check`` passes.
- The electrical repair from the tree on holds nets to 32 loads, except the
  buffer tree of ``rst_n`` (21 nets), which keeps its placement buffering.
- The ECO on the routed database swaps cells to SLVT for setup (margin
  20 ps, hold buffers and flops only where 25 ps of hold stays) and for slew
  (drivers within 5% of the limit), and buffers the nets over their
  capacitance limit (wire capacitance scaled up by 5% for the check); a net
  that needs a buffer or that the router left with a violation makes every
  net route again from its guides. It runs three rounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - clock tree (``cts_slack.txt``)
     - -0.3 ps
     - +13.3 ps
     - flop mean 258.2 ps at SS; 736 hold buffers
   * - global route, before repair
     - -68.5 ps
     - -13.4 ps
     -
   * - global route, after repair (``groute_slack.txt``)
     - +12.3 ps
     - +4.2 ps
     - 351 more hold buffers; no overflow (M2 56.7%, M3 41.2%, M4 64.2%, M5
       8.0% of capacity)
   * - detailed route
     -
     -
     - 1 violation left: a short on M4 between net ``_17617_`` and the first
       context SRAM, beside its pins
   * - ECO round 1, own extraction, before and after swaps
     - -17.2 / +13.6 ps
     - +2.1 ps
     - 96 swaps for setup, 1 for slew; one net over its capacitance limit
       (``_21223_``, 24.95 fF against 23.04 at FF) buffered; every net routed
       again: 0 violations
   * - ECO round 2
     - +0.9 ps
     - +1.7 ps
     - no swap left on the paths within 20 ps (every cell SLVT, or a hold
       buffer or flop)

Sign-off after the second round
-------------------------------

``signoff run signoff/cwa_slice.toml -j 8`` on the database after the second
round (kept aside):

::

    SIGNOFF FAIL cwa_slice (not signed off): 26 passed; failed: slack, record; open: electrical
    OPEN  electrical   capacitance/func/FF: 1 pins over; worst _40736_/Y 23.5 fF (at most 23.04)
    FAIL  slack        pending/*: nothing fails under the pending row cwa_slice:slack: remove the row
    PASS  routing, drc, lvs, ir, equiv, rtl, gatesim, bench, coverage, mutants, clocks, sdc, power, ...
    figures: setup_slack_ns=0.000934 hold_slack_ns=0.007399 cell_area_um2=4750.9 power_mw=26.813

Setup passes at +0.9 ps and hold at +7.4 ps in both modes at every corner;
routing and DRC pass. The one capacitance miss was at a pin that the flow's
extraction had kept under its limit, so the ECO's check now scales the
wire capacitance by 5%; with it, the third round found that net and
buffered it, and took the setup paths within 20 ps to +20.8 ps (own
extraction) with three more swaps, one of them the launching flop
``u_control.state_q[1]`` (32.6 ps of hold through it).

Third round and sign-off
------------------------

The third round (``eco_3.log``, ``eco_apply_3.log``) swapped 3 cells,
buffered ``_20546_`` (the net of ``_40736_/Y``) and routed every net again
(0 violations); the fourth ECO session, the make rule's last round
(``eco_4.log``), read +15.0 ps of setup and +4.9 ps of hold on that route
and swapped 27 more cells for setup and one driver for slew. The final
stage's own reports: setup +23.3 ps at SS, hold +4.9 ps at FF, no slew,
capacitance or fanout violation; 1,088 hold buffers (111.0 um2, 2.3% of
the 4,751 um2 of cells); flops 274.4 to 328.6 ps behind the clock pin at
SS (mean 300.1, skew 54.1 ps), SRAM clock pins 223.7 and about 228 ps.

``signoff run signoff/cwa_slice.toml -j 6 --record``:

::

    SIGNOFF PASS cwa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing, drc, lvs, ir, equiv, rtl, gatesim, bench, coverage, mutants, clocks, sdc,
          power, crossings, grid, macros, placement, structure, exceptions, constrained, goals
    figures: setup_slack_ns=0.014485 hold_slack_ns=0.011317 cell_area_um2=4751 power_mw=26.815
             die_area_um2=14000 core_area_um2=13629 wire_length_um=3.0752e+05

The slice is signed off at its targets. The ECO rounds in the make rule are
the three that ran here; this database came from them run by hand in that
order (the first before the rule had its later rounds), so a rebuild from
``make slice-gds`` repeats the steps but is not guaranteed to land on the
same route. The picture is ``slice_routed.png``.
