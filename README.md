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

The routed slice (eighth run, 216.1 x 64.8 um): SRAM 0 stands
against the inner edge with the spine-side pins in the strip above it, and
SRAM 1 near the outer edge, both with their pins toward the parity logic
between them.

![routed pool](runs/pool_routed.png)

The routed pool (tenth run, 544.2 x 279.7 um): four slices on each side,
the west ones mirrored, around the 105.5 um spine with its payload banks and
channel table, and each slice's port registers in a column beside it.

**Neither level is signed off at the commit of these figures.** The slice
passes every sign-off check (eighth run, built by the make rules alone:
setup +19.4 ps, hold +7.2 ps, runs/slice_eighth_run.rst), but its verdict
is SIGNOFF OPEN, since its die is 2.8 um2 over the outline goal after the
RTL grew, which stays pending until the goal follows. The pool's last
sign-off run is the third build's (runs/pool_third_build.rst). Its tenth
run places each slice port's registers beside their slice and routes
globally with no overflow (the ninth had 173 congested edges over the
north of the spine), with setup at -78.8 ps and hold at -15.7 ps in the
flow's global-route estimate; its detailed route and sign-off are in
runs/pool_tenth_run.rst. Every
miss stands in signoff/pending with its figure. The table gives what has
been measured and where.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 976.6 ps, slack >= 0 | slice +19.4 ps (eighth run, sign-off); pool -9.8 ps after the tree's repairs and -78.8 ps at global route after its repairs (tenth run, flow's estimate; ninth run -946.8 ps there); pool sign-off, third build: -338.4 ps in mode func, 1,770 of 24,792 endpoints (third build, `u_ingress.read_slot` into a clock gate's enable); flat across both levels -338.4 ps func, -495.1 ps shift (`rst_n` to `in_ready`), 12 of 16 block sides below zero in func | signoff runs of both levels, make checks-flat-timing |
| hold at FF with OCV | slack >= 0 | slice +7.2 ps (eighth run, sign-off); pool +2.6 ps after the tree's hold repair and -15.7 ps at global route (tenth run, flow's estimate); pool, third build: -15.6 ps at FF (`eg4_credit` into slice 4, 31 endpoints) and -97.4 ps at SS (`scan_in[8]` into the first AXI flop of its chain); flat -8.5 ps func (11 endpoints), -63.7 ps shift (75), -5.2 and -8.1 ps across the slice boundary | signoff runs of both levels, make checks-flat-timing |
| insertion delay | 595 ps (clk), 714 ps (axi_clk) | slice flops 263.1 to 318.6 ps from the slice's clock port (SRAMs 233.0 and 220.0 ps; eighth run, flow's final report); pool ninth run at the tree stage: spine flops up to 567.2 ps (mean 523.8), AXI flops up to 540.2 ps; third build: flat across both levels: clk up to 677.2 ps at a slice 4 flop, over the limit; axi_clk up to 653.0 ps | make checks-clock (slice final netlist and SPEF), make checks-flat-clock |
| skew | 80 ps in a level, 100 ps across | slice 55.5 ps (eighth run); spine 83.8 ps and AXI 50.8 ps at the pool's tenth tree stage (ninth: 73.1 and 31.1 ps) without the divider flop; third build: spine 465.9 ps, of which the eight slice gate enable flops at the root (209.6 ps) make most: the other spine flops spread about 100 ps after the tree; across levels 467.6 ps; axi_clk 36.6 ps | make checks-clock, make checks-flat-clock, runs/pool_third_build.rst |
| hold buffers | under 10% of cell area | slice 1.8% (843 cells, 86.0 um2; eighth run, flow's final report), 2.34% in the sixth run (make checks-hold); pool spine 2.57% (2,624 cells, 266.9 um2 of 10,374.5 um2) | make checks-hold on each level's final.odb |
| idle power | at most 15% of the sustained run's | 7.41% over the spine and all eight slices (13.07 mW against 176.34 mW; spine 51.88%, each slice 0.8%), on the third pool build and the sixth slice run | make checks-idle-power (gate-level runs of both routed netlists, SAIF, OpenSTA at TT) |
| SLVT share | at most 25% of cells | slice 17.51%, pool spine 12.08% | make checks-slvt on each level's final.odb |
| static IR drop | 3% (1% slice, 2% top) | slice 0.35% (2.43 mV); pool VDD 5.55% (38.9 mV at the channel table's register file), VSS 2.14% | signoff runs of both levels |
| ingress rate | at least 128 bits a cycle | 122.24 bits a cycle after three attempts at the visit handover (120.36 before); a visit costs 16.2 cycles and carries 6.6 words (`visit_cost_cycles`, `visit_words`) | pool bench, run `workload`; signoff/pending |
| tail latency | at most 100 cycles | 82 cycles | signoff bench check, slice |
| park and restore | at most 20 cycles | 13 cycles | signoff bench check, slice |
| codeword period | at most 675 cycles | 668 cycles | signoff bench check, slice |
| coverage | 90% of lines and branches | slice 99.7% lines, 99.4% branches; pool 98.8% lines, 98.0% branches; both run in CI | signoff coverage check of both levels (CI run on a clean clone of the frozen RTL) |
| mutants | 26 of 30, 14 of 20 in control | slice passes; pool 26 of 30 and 17 of 20 in control, with the gated-clock and scan-shift checks of the pool bench (4 survivors listed in the bench record) | signoff mutant check of both levels |
| slice size | about 23,000 cells | 28,009 cells after synthesis (27,859 before the visit handover), 4,844.9 um2 of cells routed (eighth run) | make slice-synth, signoff run of the slice |
| spine size | about 60,000 cells (planned), 120,000 at most | 74,954 synthesized cells on the RTL after the path changes (ninth run; 64,234 at freeze); the pool comes to about 290,000 placed cells | make pool-synth |
| slice utilization | 54% at floorplan | 54% of the scan netlist on the 213.9 x 63.7 um core (die 216.108 x 64.8 um, 14,003.8 um2 against the die-area goal of 14,001), eighth run | make checks-utilization |
| spine utilization | 56% at floorplan | the spine set to 105.462 um at 56% of its scan netlist (die 544.212 x 279.72 um, 152,227.0 um2 against the goal of 149,615), ninth pool run; 56.17% on 96.2 um in the third build | make pool-place |

The SRAM views are typical-only abstracts, so every timing and power figure
that involves an SRAM is an estimate.

### Slice sign-off

`signoff run signoff/cwa_slice.toml -j 6 --record` on the eighth run, built
from the committed files by `make slice-route` and `make slice-eco-signoff`
(runs/slice_eighth_run.rst, figures in runs/signoff.csv):

    SIGNOFF OPEN cwa_slice (not signed off): 27 passed; open: goals
    OPEN  goals        die_area_um2: 14004 (at most 14001)
    figures: setup_slack_ns=0.019439 hold_slack_ns=0.007193 cell_area_um2=4844.9 power_mw=30.041

Every check passes, bench, equiv, gatesim, lvs, drc, ir, slack, electrical
and clocks among them. The sixth routed run, on the RTL before the visit
handover, was signed off (SIGNOFF PASS, setup +14.5 ps, hold +11.3 ps,
runs/slice_sixth_run.rst).

### Pool sign-off

`signoff run signoff/cwa_pool.toml -j 8 --record` on the tenth pool run's
final database, routed with no violation by the router
(runs/pool_tenth_run.rst): setup -97.2 ps in mode func at SS (third
build -338.4 ps), hold -15.8 ps at FF and -31.2 ps at SS in func and
-80.4 ps at FF in shift, 95 slew pins (worst 396.6 ps), no capacitance
miss, IR drop 9.60% on VDD and 5.69% on VSS fed at the bumps. Lock,
placement, size, grid, structure, design, equiv, parasitics, corners,
bench, coverage, power, lvs, rtl, exceptions, constrained and sdc pass;
crossings (the scan inputs into the slices in mode func), macros (one item),
routing (220 markers of sign-off's own check in tiles) and gatesim (the
four idle runs of the final netlist at slice 7's input check) fail; slack,
electrical, ir and clocks are open on their pending rows. The run's verdict
and its drc, mutants and levels checks are in the record where they had
finished when it was written.

Earlier, the third pool build:

`signoff run signoff/cwa_pool.toml -j 8 --record`, third pool build, on the
routed pool with the routed slice's views (runs/pool_third_build.rst):

    SIGNOFF FAIL cwa_pool (not signed off): 15 passed; failed: mutants, gatesim, structure,
      crossings, macros, routing, ir, drc, slack, clocks, electrical, levels; open: size, goals
    figures: setup_slack_ns=-0.49507 hold_slack_ns=-0.097391 cell_area_um2=10375 power_mw=40.333

Passed: lock, design, bench, coverage (98.7% lines, 97.7% branches), equiv,
rtl, placement, grid, parasitics, corners, power, lvs, exceptions,
constrained and sdc. Since that run:

- gatesim failed at the first clock edge of every test, on the slice input
  check reading the spine's reset register before reset reached it; with
  that check waiting for the slice's first reset, `signoff run
  signoff/cwa_pool.toml --only gatesim` passes 16 of 16.
- structure and crossings failed for want of entries; with [[allow]] for the
  AXI response bits tied low and the unread protection inputs, and
  [[crossing]] for the two reset synchronizers, `--only structure,crossings`
  passes.
- levels failed because the slice's passing run was on the RTL before that
  change; the slice was signed off again on the same GDS and the new RTL.

The remaining misses stand in signoff/pending with their figures: setup
(-338.4 ps), hold, slew at the clock gates' test enables (the pool's repair
ran with `test_mode` held; the flow now lifts it, not yet rebuilt), port
skew and clock slew, IR drop (5.55% on VDD), routing (2 markers at the
register file's pins), DRC (M6 width and V7 enclosure in the grid), the
slice abstract that the pool was placed on, and mutants (24 of 30).

Our own checks on the final files: scan shift through every chain passes at
both levels (slice 5,799 flops, pool 10 chains and 57,717 flops with the
slices' netlists); hold buffers and SLVT shares pass; idle standard-cell
power is 52.77% of the workload's against 15% and fails (`make
checks-idle-power TARGET_LEVEL=cwa_pool`, idle run 11.84 mW against
22.43 mW); flat timing and the flat clock targets fail as the table gives.

### Status

RTL freeze is declared (doc/specification.rst, RTL freeze): later RTL
changes need a reason from a report, a review finding or a failing test.
Ten changes have been made since, each with its reason in the
specification. The last four shorten the spine's decision paths with
one-hot copies and late selects and keep every port's behaviour in every
cycle (the pool bench's logs and figures are identical); the pool's
synthesis also leaves the registers that a late decision loads without
clock gates (doc/clock_plan.rst). The function-mode SDC of the pool holds
no setup check on `scan_in`, with its reason.

The congestion of the ninth run came from the payload registers of six
slices, which the placer drew beside the upper payload banks, 100 to 200 um
from their slices, and from a scan stitch at placement that zigzagged
across the east bank column (runs/pool_tenth_run.rst). The pool's flow now
places the port registers beside their slices before global placement,
cuts the scan bands across the right coordinate, and holds the channel
between the bank columns to 45% density. The pool's ECO now loads the slow
corner alone (`FLOW_ECO_CORNERS = slow`), so that the AXI clock's latency
no longer mixes the corners, and `make pool-final` reads its result; the
tenth run did not run it. The stitch and placement scripts changed after
the eighth slice run, which was built with the earlier ones and was not
built again.

Not run in this state: the pool's ECO on the tenth run, flat timing and
the flat clock checks and idle power on its final files, a `make signoff`
from a clean checkout, `make handoff` and `signoff run --release`.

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
| `make pool-cts`, `make pool-groute`, `make pool-route`, `make pool-gds` | the pool's clock trunks and trees, global route, detailed route (about 70 minutes on 6 threads) and GDS |
| `make checks-signoff` | our own checks on the final files of both levels: flat timing and clock targets, scan shift through every chain, hold-buffer and SLVT shares, utilization, and the pool's idle power |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` of both levels, the pool's idle-power run (`signoff/cwa_pool_idle.toml`) and our own checks (hours); it fails while the pool misses its targets. The pool's third build went from detailed route straight to its final stage (`FLOW_FINAL_SOURCE=route`), without the ECO |

`build/` is scratch and never committed; CI starts with it empty. Its last
run on a clean clone (`.ci/run`, empty HOME) passed in 392 s at commit
d988a0e, with a pool route sharing the machine.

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
