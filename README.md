# Izmir-CWA

Izmir-CWA is the downstream OFDM codeword encoder pool of an integrated CMTS
chip. It takes payload for 64 OFDM channels from the MAC on a 128-bit
valid/ready ingress, stages it per channel in four SRAM banks, and hands
channels in earliest-deadline order to eight identical encoder slices. Each
slice runs the DOCSIS 3.1 outer BCH (14400,14232) and inner LDPC
(16200,14400) encoders and streams coded bits to the symbol mappers of its
side on a 32-bit credit port. A slice parks a channel that runs dry in one of
16 context slots and takes another. The design is built for ASAP7 at
1.024 GHz, as two levels: the slice (`cwa_slice`, hardened once and placed
eight times) and the top (`cwa_pool`, the spine logic with its five SRAMs and
the eight slices).

![routed slice](runs/slice_routed.png)

The routed slice (ninth run, 215.9 x 64.8 um, signed off): SRAM 0 stands
against the inner edge with the spine-side pins in the strip above it, and
SRAM 1 near the outer edge, both with their pins toward the parity logic
between them.

![routed pool](runs/pool_routed.png)

The routed pool (twelfth run after its ECO, 542.9 x 279.7 um): four slices
on each side, the west ones mirrored, around the 104.5 um spine with its
payload banks and channel table, and each slice's port registers in a
column beside it.

**The slice is signed off; the pool is not.** The slice's ninth run gives
SIGNOFF PASS (setup +31.0 ps at SS, hold +1.7 ps at FF, die 13,989.8 um2
under the goal of 14,001; runs/slice_ninth_run.rst, at commit 7f4f4bd with
the die-area pending row taken out in a34c701). The pool's best routed
database is its twelfth run after its ECO of threshold swaps
(runs/pool_twelfth_run.rst), and the pool's figures below are that run's
unless a row names another. Its sign-off, started at commit 0260bf0,
passes 24 checks, routing, DRC, LVS, gatesim and mutants among them, and
is open on three: slack (setup -45.2 ps at SS on the AXI channel enables
into the core; hold -58.6 ps at FF in function, -33.0 ps in shift), static
IR drop (VDD 6.08%, VSS 4.38% against 2%) and the goals (ingress rate
108.39 against 128 bits a cycle, die area 151,850.4 against 149,615 um2).
Every miss stands in signoff/pending with its figure and cause. Release
1.0 is not declared (runs/release_1_0.rst).

The AXI registers' clock passes the divider's weak cells and slows from FF
to SS about twice as much as the core's trunks, so the AXI registers stand
some 90 ps before the core's at FF and 65 ps after them at SS: hold repair
at FF put delay cells on the channel enables' nets, which cost the long
paths into the core their setup at SS. The global route's rule now takes
out the hold cells that cost setup at SS (flow/scripts/hold_setup.tcl)
and then puts delay cells at each pin that misses hold, where setup at SS
has room for them, before any wire is drawn (eco_hold.tcl and
eco_apply.tcl on the global route's estimates).

The thirteenth pool run, on the twelfth run's placement, makes the AXI
divider's flop, inverter and mux SLVT and carries these delay cells
(runs/pool_thirteenth_run.rst): at its global route setup stands at +0.6 ps
at SS and hold at +4.0 ps at FF, against -46.8 ps and the twelfth run's
hold misses, by the global route's estimates. Its detailed route, started
at commit daf4ad0 beside other jobs, stopped at the rule's four-hour
time-out in its twelfth iteration (96 violations), so it has no routed
figures. The fourteenth pool run (runs/pool_fourteenth_run.rst) carries
the same changes with the denser grid below and the RTL fixes that the
four-state run on the gate netlists found, from synthesis. Its clock tree
came out far slower than the thirteenth run's (AXI registers 132 ps behind
the spine's mean at SS instead of 50 ps ahead, setup -336.0 ps before the
tree's repair, -295.4 ps after it), and it was stopped there. The causes
were placement ones (runs/pool_fourteenth_run.rst): the tree builder
moved the AXI clock mux 136 um up the spine, and the placer spread AXI
registers over the spine, since its free area is about 86% full at global
placement.

The fifteenth pool run (runs/pool_fifteenth_run.rst), from synthesis at
commit 1ca9cf8, pulls each flop farther than 50 um from its nets back
after global placement, holds the mux through the tree builder, gives the
AXI divider a tap buffer of its own, balances the AXI tree's leaves, and
loads the engines' grant copy without a reset: its placement now ends at
+0.12 ps at SS (fourteenth run -81.5 ps), the slice pins stand at 254.5
to 264.4 ps after the tree, the AXI skew at 31.9 ps, and after the tree's
repairs setup is -7.3 ps at SS and hold +4.5 ps at FF. Its global route
has no overflow on the denser grid, and ends, with the hold ECO's 230
delay cells, at -22.1 ps setup at SS (21 endpoints) and -19.5 ps hold at
FF (40 endpoints) by the global route's estimates (thirteenth run: +0.6
and +4.0 ps). It has not been routed in detail. One of those fixes is a fault of the design:
after a reset of both domains the AXI registers took one step at the first
AXI edge, since the AXI reset synchronizer's last flop kept its value while
the AXI clock was stopped.

A grid study on the twelfth run's final files (runs/pool_grid_study.rst)
found the static drop spread over the whole pool and set by the M8 straps'
pitch; a denser grid, now in flow/cwa_pool.tcl for the next build, brings
it to 2.08% on VDD and 2.14% on VSS on the same placement and power. The
clock targets that the flat run misses (slice flops up to 628.3 ps against
595) need the trunk and slice tree of the clock plan, which no build has
yet.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 976.6 ps, slack >= 0 | slice +31.0 ps (ninth run, sign-off); pool -45.2 ps in mode func, 145 of 28,189 endpoints, TNS -1.86 ns (twelfth run after its ECO, sign-off; -83.6 ps in the tenth run), the AXI channel enables into the core; flat across both levels -45.2 ps func (150 endpoints), -23.6 ps across the slice boundary on 2 of 16 sides (twelfth pool run, ninth slice run) | signoff runs of both levels, make checks-flat-timing |
| hold at FF with OCV | slack >= 0 | slice +1.7 ps (ninth run, sign-off); pool (twelfth run after its ECO, sign-off): func -58.6 ps at FF (18 endpoints, channel enables into core scan inputs) and -22.6 ps at SS (2), shift -33.0 ps at FF (8); flat -58.6 ps func (60), -38.4 ps shift (87), -1.9 ps across the slice boundary; the delay cells at the missing pins are not yet applied | signoff runs of both levels, make checks-flat-timing |
| insertion delay | 595 ps (clk), 714 ps (axi_clk) | flat across both levels on the twelfth pool run after its ECO and the ninth slice run: slice flops 548.4 to 628.3 ps, over the limit, slice clock pins 314.3 to 338.5 ps; spine flops up to 602.9 ps; axi_clk up to 509.8 ps (doc/clock_plan.rst) | make checks-flat-clock, make clock-table |
| skew | 80 ps in a level, 100 ps across | same flat run: each slice 55.9 ps, spine 519.4 ps as the check counts it with the divider flop at 83.5 ps, across the levels 544.8 ps, axi_clk 32.5 ps; port registers within 53.3 ps of their mean at 6 of 430 against 48.8 ps (tenth run's sign-off) | make checks-flat-clock, signoff clocks check |
| hold buffers | under 10% of cell area | slice 1.67% (798 cells, 81.4 um2, ninth run); pool 2.18% (2,644 cells, 269.7 um2 of 12,386.1 um2, twelfth run after its ECO) | make checks-hold on each level's final.odb, counting repair_timing's `holdN` cells and the ECO's `eco_hold_N` delay cells (the figures here are from the earlier count, which left the `eco_hold_N` cells out) |
| idle power | at most 15% of the sustained run's | 9.40% over the spine and all eight slices (20.25 mW against 215.38 mW at TT; spine 59.58%, each slice about 0.76%), on the twelfth pool run after its ECO and the ninth slice run, each slice with its own activity from the pool bench's idle and workload windows | make checks-idle-power (gate-level runs of both routed netlists, SAIF, OpenSTA at TT) |
| SLVT share | at most 25% of cells | slice 12.52% (ninth run), pool 10.86% (twelfth run after its ECO) | make checks-slvt on each level's final.odb |
| static IR drop | 3% (1% slice, 2% top) | slice 0.54% (3.76 mV, ninth run); pool VDD 6.08% (42.5 mV at the channel table's register file) and VSS 4.38%, fed at the bumps (twelfth run; 9.60% and 5.69% in the tenth) | signoff runs of both levels |
| ingress rate | at least 128 bits a cycle | 108.39 bits a cycle, the lowest of ten traffic patterns under the interface's traffic rule, each over 12,000 cycles after 4,000 of warm-up (runs of 1 to 5 words on random channels with timing events; 123.85 at best); a visit costs 17.19 cycles and carries 5.52 words there (`visit_cost_cycles`, `visit_words`); in_ready stays low for up to 457 cycles | pool bench, run `workload`; signoff/pending |
| tail latency | at most 100 cycles | 82 cycles | signoff bench check, slice |
| park and restore | at most 20 cycles | 13 cycles | signoff bench check, slice |
| codeword period | at most 675 cycles | 668 cycles | signoff bench check, slice |
| coverage | 90% of lines and branches | slice 99.7% lines, 99.4% branches; pool 99.0% lines, 98.5% branches (`signoff --only coverage` at 89fa43e with the payload store's change and the bench's new parts; 98.8% and 98.0% before); both run in CI | signoff coverage check of both levels (CI run on a clean clone of the frozen RTL) |
| mutants | 26 of 30, 14 of 20 in control | slice passes; pool 27 of 30 (90%) and 19 of 20 in control (95%) at e3c9043 (`signoff --only mutants`); 28 of 30 and 17 of 20 at b9991e0 before the `deadlines` run's new parts. Those parts catch the control survivors 93 (a dispatch engine's early-pick bound; only at one hold point of the egress, 405 words, so a change of the slice's egress latency can make it pass the mutant) and 107 (the deadline tracker's newest-time compare), but since they were added mutant 13 (the deadline tracker's third-deadline channel compare stuck at 1), which the `deadlines` run caught before, survives: the run's course changed, and 13 needs a test of its own. Other survivors: 3 (the slice's tail phase) and 9 (a slice port's clock-request flop without its reset), for which reasoning, not a proof, finds no input at the pool's ports that changes an output (runs/pool_eleventh_run.rst), and control 98 (a dispatch engine's visit-count flag at an early pick), which changes the outputs only when words for the running channel arrive in one cycle before its park and has no better test yet. The `core_reset` run's test-mode part catches 24 (the core reset synchronizer's test-mode bypass held off) | signoff mutant check of both levels |
| slice size | about 23,000 cells | 28,009 cells after synthesis (27,859 before the visit handover), 4,844.9 um2 of cells routed (eighth run) | make slice-synth, signoff run of the slice |
| spine size | about 60,000 cells (planned), 120,000 at most | 74,954 synthesized cells on the RTL after the path changes (ninth run; 64,234 at freeze); the pool comes to about 290,000 placed cells | make pool-synth |
| slice utilization | 54% at floorplan | die 215.892 x 64.8 um, 13,989.8 um2 against the die-area goal of 14,001 (ninth run, sign-off goals check passes); the eighth run's 14,003.8 um2 missed it | make checks-utilization |
| spine utilization | 56% at floorplan | 56.15% of the scan netlist on the 105.462 um spine (die 544.212 x 279.72 um, 152,227.0 um2 against the die-area goal of 149,615), tenth pool run | make checks-utilization |

The SRAM views are typical-only abstracts, so every timing and power figure
that involves an SRAM is an estimate.

### Slice sign-off

`signoff run signoff/cwa_slice.toml -j 6` on the ninth run, built from the
committed files by `make slice-route` and `make slice-eco-signoff`
(runs/slice_ninth_run.rst; the slice's rows of runs/signoff.csv are this
run's, copied from its report.json):

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.031015 hold_slack_ns=0.001735 die_area_um2=13990
      cell_area_um2=4863.7 power_mw=30.205

Every check passes, bench, equiv, rtl, gatesim, mutants, lvs, drc, ir,
slack, electrical and clocks among them. The eighth run was SIGNOFF OPEN on
its die-area goal alone (14,003.8 um2). The sixth routed run, on the RTL
before the visit handover, was signed off (SIGNOFF PASS, setup +14.5 ps,
hold +11.3 ps, runs/slice_sixth_run.rst).

### Pool sign-off

`signoff run signoff/cwa_pool.toml -j 8` on the twelfth pool run after its
ECO, with the ninth slice run's abstract, views and GDS, started at commit
0260bf0 (runs/pool_twelfth_run.rst; signoff/pending changed while it ran):

    SIGNOFF FAIL cwa_pool (not signed off): 24 passed; failed: clocks,
      electrical, record; open: ir, slack, goals
    figures: setup_slack_ns=-0.045171 hold_slack_ns=-0.058569
      cell_area_um2=12386 power_mw=300.19 ir_drop_pct=6.08 drc_violations=0

Passed: lock, placement, size, design, structure, grid, crossings, equiv,
bench, parasitics, corners, coverage, power, lvs, macros, gatesim (18 of
18), routing, rtl, exceptions, constrained, sdc, mutants, drc and levels.
clocks and electrical failed only because nothing failed under their
pending rows any more (port skew 40.3 ps against 48.8, no slew or
capacitance miss), so both rows are removed; record failed because
runs/signoff.csv held the tenth run's figures, and its pool rows are now
this run's, from its report.json. With these, the verdict on these files
would be SIGNOFF OPEN, on slack (setup -45.2 ps at SS, 145 endpoints;
func hold -58.6 ps and shift hold -33.0 ps at FF), ir (VDD 6.08%, VSS
4.38%) and the goals (ingress rate, die area); sign-off was not run again
to show it.

Our own checks on the twelfth run's final files with the ninth slice run's:
scan shift (ten chains, 59,244 flops), hold-buffer and SLVT shares,
utilization and idle power (9.40%) pass; flat timing and the flat clock
targets fail as the table gives; the four-state run passes on the slice's
netlist and fails on the pool's (runs/pool_twelfth_run.rst). The tenth
run's sign-off follows.

`signoff run signoff/cwa_pool.toml -j 6 --record` at commit c03d256 on the
tenth pool run after its ECO of threshold swaps, with the eighth slice
run's abstract, views and GDS (runs/pool_tenth_run.rst, figures in
runs/signoff.csv):

    SIGNOFF FAIL cwa_pool (not signed off): 23 passed; failed: levels;
      open: ir, slack, clocks, electrical, goals
    figures: setup_slack_ns=-0.083635 hold_slack_ns=-0.084533 cell_area_um2=12246
      power_mw=298.69

Passed: lock, placement, size, grid, structure, design, crossings, equiv,
parasitics, corners, bench, coverage, power, lvs, macros, gatesim (18 of
18), routing, rtl, exceptions, constrained, sdc, mutants (26 of 30) and
drc. levels failed because it read the slice's release run, which had been
written under build/signoff; with that folder moved, `signoff run
signoff/cwa_pool.toml --only levels` reads the slice's own OPEN report and
is open on it. slack, electrical, clocks, ir and the goals are open on
their pending rows, with the figures of the table, so that the pool's
verdict on these files is SIGNOFF OPEN once levels reads the right report.

The pool's first sign-off of the same routed wires, before the ECO, failed
routing on 220 markers that the router had not reported; none of them
showed again in a window of 1.5 um around it (`make
checks-routing-markers`), and the second sign-off's routing check passes.

Our own checks on the same final files (`make checks-signoff` in parts):
scan shift passes at both levels (slice 5,800 flops; pool 10 chains and
59,228 flops with the slices' netlists), hold-buffer and SLVT shares and
utilization pass; flat timing and the flat clock targets fail as the table
gives; idle standard-cell power is 9.45% of the workload's over the spine
and all eight slices and passes (`make checks-idle-power`).

### Status

RTL freeze is declared (doc/specification.rst, RTL freeze): later RTL
changes need a reason from a report, a review finding or a failing test.
Thirteen changes have been made since, each with its reason in the
specification. Four of them shorten the spine's decision paths with
one-hot copies and late selects and keep every port's behaviour in every
cycle (the pool bench's logs and figures are identical), one stops the
slice's input check in test mode, and the last clears the AXI reset
synchronizer's clean copy while the AXI clock is stopped and resets the
dispatch engines' one-hot copies, found by the four-state run on the
pool's gate netlists (no routed build carries it yet); the pool's
synthesis also leaves the registers that a late decision loads without
clock gates (doc/clock_plan.rst). The function-mode SDC of the pool holds
no setup check on `scan_in`, with its reason.

The congestion of the ninth run came from the payload registers of six
slices, which the placer drew beside the upper payload banks, 100 to 200 um
from their slices, and from a scan stitch at placement that zigzagged
across the east bank column (runs/pool_tenth_run.rst). The pool's flow now
places the port registers beside their slices before global placement,
cuts the scan bands across the right coordinate, and holds the channel
between the bank columns to 45% density. The stitch and placement scripts
changed after the eighth slice run, which was built with the earlier ones
and was not built again.

The pool's ECO loads the slow corner alone (`FLOW_ECO_CORNERS = slow`) and
keeps every wire (`FLOW_ECO_NO_ROUTE = 1`): at the pool's size a routed
repair routes the whole block again, and its first try stopped on a pin cut
off by a new buffer. Its threshold swaps take TNS at SS from -12.7 to
-1.0 ns; the worst path is SLVT already. The delay cells for hold
(`flow/scripts/eco_hold.tcl`) therefore go in at the end of the global
route, on its estimates, before any wire is drawn; `make pool-eco-hold`
still runs them on a routed database as a trial outside the rule.

Not run in this state: a `make signoff` from a clean checkout (a full
rebuild of both levels takes longer than a session); the delay cells for
hold on the twelfth pool run (`make pool-eco-hold`, whose routed round
routes the whole pool again); the thirteenth pool run past its detailed
route, the fourteenth pool run past its clock tree's setup repair, and the
fifteenth pool run past its global route (its detailed route needs the
machine to itself for about four hours). On the
twelfth pool run and the ninth slice run, scan shift and idle power pass,
and the four-state run passes on the slice's final netlist and fails on the
pool's (every slice output and the `STATUS` register unknown after reset;
runs/pool_twelfth_run.rst). With the RTL fixes it found, the run on the
resynthesized spine fails only on the slices' `scan_out`, the output of an
unreset flop at the end of each slice chain. `signoff run --release` passes at the slice
(ninth run) and was last run at the pool on its tenth run
(runs/release_1_0.rst).

Known weaknesses of the benches: the pool bench judges the visit handover
at the pool's ports alone, so it places the pick window from the egress of an
undisturbed trial instead of seeing it, it does not check the order of
commands and events at a slice or its free slots, and it has not produced a
cap that reaches past the end of a codeword (Design review of the Izmir-CWA
plan, Review of the visit handover, items 19, 22 and 24).

## What is needed

The sign-off is the installed `signoff` command (version 1.6), configured in
`signoff/` for each level. Only its SIGNOFF PASS signs a level off; every
item that misses stands in `signoff/pending` with its figure and cause.
The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. `make model` also needs Debian's `rumur`, and the model
tests need pytest.

## Use

| command | what it does |
|---|---|
| `make test` | the CI run, two parts at a time: lock, design, bench and coverage checks of both levels and mutants of the slice, model tests, the slice flow through global placement with its floorplan check, early sign-off checks of both levels, and the four-state runs of both levels |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make slice-place`, `make pool-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make slice-cts`, `make slice-groute`, `make slice-route`, `make slice-eco`, `make slice-gds` | the slice's clock tree, global route, detailed route (about 35 minutes on 8 threads), the ECO in three rounds (threshold swaps for setup, slew and hold, buffers on nets over their capacitance or slew limit, delay cells at hold endpoints, every net routed again from its guides where one changed), and extraction and GDS |
| `make slice-abstract SLICE_ABSTRACT_SOURCE=final` | the slice's LEF and its Liberty views, one corner a session |
| `make pool-cts`, `make pool-groute`, `make pool-route`, `make pool-gds` | the pool's clock trunks and trees with the spine's balance, global route with the balance again, detailed route (2 h 35 min on six threads in the tenth run, now on ten) and GDS |
| `make pool-final` | the pool's ECO on its routed database (two rounds of threshold swaps at the slow corner, every wire kept) and its final stage; `make pool-eco-hold` is a trial of delay cells for the hold misses, outside the rule |
| `make clock-table CLOCK_TABLE_RUN='...'`, `make port-budgets PORT_BUDGETS_RUN='...'` | the measured clock table of the clock plan (doc/clock_measured.inc) and the slice port budgets (doc/port_budgets.rst), from the flat timing run |
| `make checks-routing-markers` | checks each place that the pool's sign-off routing check marked again in a window of 1.5 um (a diagnosis, outside checks-signoff) |
| `make checks-signoff` | our own checks on the final files of both levels: flat timing and clock targets, scan shift through every chain, hold-buffer and SLVT shares, utilization, and the pool's idle power |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` of both levels, the pool's idle-power run (`signoff/cwa_pool_idle.toml`) and our own checks (hours); it fails while the pool misses its targets. The pool's third build went from detailed route straight to its final stage (`FLOW_FINAL_SOURCE=route`), without the ECO |

`build/` is scratch and never committed; CI starts with it empty. Its last
run on a clean clone (`.ci/run`, empty HOME) passed in 955 s at commit
e3c9043, beside the pool's mutant run; in 1,188 s at commit 20b09ee,
beside two timing probes of the pool's global route; in 919 s at
b9991e0 beside the pool's placement and clock tree; in 1,089 s at commit
ab0fca9, at low priority beside the pool's clock tree and mutant run; in
1,017 s at commit 809508e beside the pool's detailed route (pool coverage
99.0% of lines and 98.5% of branches on the RTL with the reset fixes);
before that in 1,050 s at commit 550eb2d; with `SIGNOFF_CORES=4` in 1,155 s at commit 4c7d9eb beside the
pool's ECO; in 969 s at commit
72365e5 on an otherwise idle machine; before that, in 1,031 s at commit
da62624, with the pool's clock-tree repair and the slice's ECO sharing the
machine (422 s at 6abcbdb beside a single sign-off run).

## Hand-off

`make handoff` reads the final files of both levels from `build/flow/`
(`HANDOFF_SOURCE` names another folder) and leaves, for each level
(`cwa_slice`, `cwa_pool`), in `build/handoff/LEVEL/`:

- `LEVEL.odb`, `LEVEL.gds` and `LEVEL.v`: the final database, layout and netlist
- `LEVEL.lef`: the slice's abstract, and an abstract of the pool
- `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib`: timing views, one session a corner
- `LEVEL.spef`: one extraction for every corner, since the kit has one rule set
- `LEVEL_func.sdc`, `LEVEL_shift.sdc`: the constraints of both modes
- `manifest.txt`: the input that each file came from, and the ports that the
  timing views leave without arcs

`make port-budgets PORT_BUDGETS_RUN='...'` writes the slice port budgets
(doc/port_budgets.rst) from the flat timing run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `cwa_pkg` |
| `tb/` | the self-checking benches of both levels and our SRAM models |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `doc/` | specification, interface, design review, clock plan, integration notes |
| `flow/` | synthesis settings, constraints by mode, and our own Tcl stages |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending items |
| `tests/` | our own checks (four-state run, scan shift, targets, floorplan) and their cases |
| `runs/` | the run table and the records of the runs that decided something |
