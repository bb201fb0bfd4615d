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

The routed slice (tenth run, 215.9 x 64.8 um, signed off): SRAM 0 stands
against the inner edge with the spine-side pins in the strip above it, and
SRAM 1 near the outer edge, both with their pins toward the parity logic
between them.

![routed pool](runs/pool_routed.png)

The routed pool (eighteenth run after its ECO, 543.8 x 279.7 um, three
router markers left): four slices on each side, the west ones mirrored,
around the 105.5 um spine with its
payload banks and channel table, and each slice's port registers in a
column beside it.

**The slice is signed off; the pool is not.** The slice's tenth run, built
from the committed files, gives SIGNOFF PASS (setup +23.8 ps at SS, hold
+4.3 ps at FF, die 13,989.8 um2; runs/slice_tenth_run.rst).

The pool's RTL at commit 9e0c916 judges a word's channel enable in the
cycle in which the word is taken, counts a context on its way to its slot in
the START balance, reads ``ENABLE`` and ``SIDE`` from a copy on the core
clock, one core cycle after the AXI registers, and looks up the held best
channel's enable a cycle ahead (specification, RTL changes after the
freeze). Its eighteenth run, from synthesis at commit fc17d4b with views of
the tenth slice run's final database, is the pool's latest routed database
(runs/pool_eighteenth_run.rst). Its detailed route ends after the rule's
40th iteration with three markers between the VDD and VSS straps' via
stacks, in the engines' visit-count selection; its ECO keeps every wire.
Its sign-off fails: setup -110.6 ps at SS (1,311 endpoints), hold -31.3 ps
at FF, 74 pins over the slew limit, the router's M2 short in LVS and its
three markers in the routing check, port skew 50.8 ps against 48.8
and five clock pins at 105 ps of slew at TT. Static IR drop reads 2.02% on
VDD and 2.13% on VSS against 2% with the denser grid (6.08% and 4.38% in
the twelfth run). The global route's clock balance had taken two stages out
of the spine's root line for one late flop and left the spine's flops
about 100 ps ahead of the slices'; the worst setup path runs from the
arbiter's result register, behind a clock gate at 535 ps, into engine flops
at 413 ps.

The committed RTL goes one step further: the dispatch engines count the
staged words of their visit's and next grant's channels from one shared
selection and the payload store's writes and pops, instead of eight
selections out of the 64 counts (the cells around the eighteenth run's
markers); the pool bench's logs are the same line for line. With it, and
with a clock balance that keeps the spine's mean within 30 ps of the
slices' flops, the nineteenth run (runs/pool_nineteenth_run.rst) reads
setup -60.2 ps at SS at its global route before repair (eighteenth run
-123.4 ps), with the spine's flops at a mean of 541.0 ps and the slices'
at 573.8 to 590.2 ps.
Its global route has no overflow at 17.47% of the resources (eighteenth run
19.80%), ends its setup repairs at -27.2 ps at SS (TNS -0.04 ns) and needed
115 delay cells for hold against the eighteenth run's 341; it has not been
routed in detail. It was built at commit ca933da; the committed source,
whose flags were then moved for Icarus, synthesizes to another netlist
(74,049 cells), so the next run starts again from synthesis.

The pool's sign-off figures in the table below are the eighteenth run's
unless a row names another; the twelfth run's sign-off (at commit 0260bf0,
on RTL from before the four-state fixes) read setup -45.2 ps and hold -58.6
ps, static IR drop 6.08%, and passed routing, DRC and LVS
(runs/pool_twelfth_run.rst). Every miss stands in signoff/pending with its
figure and cause. Release 1.0 is not declared (runs/release_1_0.rst).

Open pool work, each in signoff/pending:

- setup and hold at the routed pool: the eighteenth run's sign-off reads
  setup -110.6 ps at SS on the arbiter's result into the engines, where the
  routed wire and the trimmed root line cost about 95 ps over the global
  route's estimate; the nineteenth run keeps the root line and starts its
  global-route repair from -60.2 ps, and needs a margin at global route
  that covers the routed wire, or a routed repair
- the router's three markers (routing, DRC and LVS checks) among the
  visit-count cells, which the committed RTL removes
- the slew limit at 74 pins (the rule's ECO keeps every wire, so 18 nets
  whose drivers are SLVT already keep their slew), port skew (50.8 ps
  against 48.8) and clock slew at TT (105 ps against 60 at five registers)
- static IR drop, 2.02% on VDD and 2.13% on VSS against 2% (eighteenth run)
- the flat clock targets (insertion up to 641.1 ps against 595, eighteenth
  run), which need fewer trunk repeaters on the upper layers
  (runs/pool_fifteenth_run.rst)
- the ingress rate, 96.55 against 128 bits a cycle at the lowest 12,000-cycle
  window found over 1,024 seeds of the lowest traffic pattern, after three
  attempts
- the die area, 152,106.1 against 149,615 um2 (eighteenth run); the
  nineteenth run's outline is 151,909.8 um2, and two smaller outlines
  (61%, and 58.2% with narrower edge strips) failed at placement

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 976.6 ps, slack >= 0 | slice +23.8 ps (tenth run, sign-off); pool -110.6 ps in mode func, 1,311 of 28,433 endpoints, TNS -35.26 ns (eighteenth run after its ECO, sign-off), the arbiter's result register into the dispatch engines; twelfth run -45.2 ps; flat across both levels -110.6 ps func (1,336 endpoints), -42.8 ps across the slice boundary on 7 of 16 sides (eighteenth pool run, tenth slice run) | signoff runs of both levels, make checks-flat-timing |
| hold at FF and SS with OCV | slack >= 0 | slice +4.3 ps at FF and +38.8 ps at SS (tenth run, sign-off); pool (eighteenth run after its ECO, sign-off): func -31.3 ps at FF (70 endpoints, engine scan inputs) and -11.5 ps at TT (4), shift -31.3 ps at FF (68), output hold -0.8 ps; flat: func hold at FF -31.3 ps (78), at SS +0.9 ps; shift hold at FF -62.2 ps (115), at SS -1.3 ps (2) | signoff runs of both levels, make checks-flat-timing (setup at SS, hold at SS and FF, over the whole design and at each slice boundary) |
| insertion delay | 595 ps (clk), 714 ps (axi_clk) | flat across both levels on the eighteenth pool run after its ECO and the tenth slice run: up to 641.1 ps at a slice port's `pl_data` register in the spine, over the limit; slice flops 552.1 to 629.2 ps; spine flops 94.5 to 641.1 ps, mean 507.2 ps; axi_clk up to 485.1 ps (doc/clock_plan.rst) | make checks-flat-clock, make clock-table |
| skew | 80 ps in a level, 100 ps across | same flat run: each slice within 56.7 ps, spine 546.6 ps as the check counts it with the divider flop at 94.5 ps, across the levels 546.6 ps, axi_clk 31.9 ps; port registers within 50.8 ps of their mean at 3 of 432 against 48.8 ps at SS (eighteenth run's sign-off) | make checks-flat-clock, signoff clocks check |
| hold buffers | under 10% of cell area | slice 1.68% (799 cells, 81.5 um2, tenth run); pool 3.22% (4,152 cells, 410.8 um2 of 12,755.5 um2, eighteenth run after its ECO) | make checks-hold on each level's final.odb, counting repair_timing's `holdN` cells and the ECO's `eco_hold_N` delay cells |
| idle power | at most 15% of the sustained run's | 9.40% over the spine and all eight slices (20.25 mW against 215.38 mW at TT; spine 59.58%, each slice about 0.76%), on the twelfth pool run after its ECO and the ninth slice run, each slice with its own activity from the pool bench's idle and workload windows | make checks-idle-power (gate-level runs of both routed netlists, SAIF, OpenSTA at TT) |
| SLVT share | at most 25% of cells | slice 12.49% (tenth run), pool 11.12% (9,688 of 87,089 cells, eighteenth run after its ECO) | make checks-slvt on each level's final.odb |
| static IR drop | 3% (1% slice, 2% top) | slice 0.54% (3.78 mV, tenth run); pool VDD 2.02% (14.1 mV at the channel table's register file) and VSS 2.13% (14.9 mV in slice 4), fed at the bumps (eighteenth run, with the denser grid; 6.08% and 4.38% in the twelfth) | signoff runs of both levels |
| ingress rate | at least 128 bits a cycle | 96.55 bits a cycle, the lowest 12,000-cycle window found under the interface's traffic rule: runs of 1 to 5 words on random channels of alternate sides, an event every 7 cycles up to 3,000 ticks ahead, OFFSETs up to 4,095, every credit returned 20 cycles after its word (workload pattern 16, seed 237, from a core reset). Found over 1,024 seeds of that pattern, of the next lowest (pattern 13, 97.51) and of pattern 10, 256 to 512 of four more and 64 of each other; the lowest stood unchanged from 256 to 1,024 seeds. A visit costs 18.39 cycles and carries 5.33 words over all patterns (`visit_cost_cycles`, `visit_words`); in_ready stays low for up to 665 cycles | `tests/bench/workload_seeds.py` on the pool bench built at a253804 (runs/pool_ingress_seeds.rst, runs/workload_seeds.txt); sign-off's goal check reads the bench's own workload run, three seeds of each pattern (101.80); signoff/pending |
| tail latency | at most 100 cycles | 82 cycles | signoff bench check, slice |
| park and restore | at most 20 cycles | 13 cycles | signoff bench check, slice |
| codeword period | at most 675 cycles | 668 cycles | signoff bench check, slice |
| coverage | 90% of lines and branches | slice 99.6% lines, 99.4% branches (tenth run's sign-off); pool 99.06% lines, 98.88% branches (eighteenth run's sign-off); both run in CI | signoff coverage check of both levels (CI run on a clean clone of the frozen RTL) |
| mutants | 26 of 30, 14 of 20 in control | slice 96.7%, control 100% (tenth run's sign-off); pool 28 of 30 (93.3%) and 19 of 20 in control (95%) at f3d1d9e (`signoff --only mutants`). The `deadlines` run's own-deadline part catches 13 (the deadline tracker's third-deadline channel compare stuck at 1) by 77 cycles of egress order. Survivors: 3 (the slice's tail phase) and 9 (a slice port's clock-request flop without its reset), for which reasoning, not a proof, finds no input at the pool's ports that changes an output (runs/pool_eleventh_run.rst). Control 98 (a dispatch engine's visit-count flag at an early pick) survived that run; the `handover` run's west-slice part (an early pick while the running channel keeps receiving, swept over the pick's phase) now fails on an RTL copy with that mutant (the visit carries 24 words taken up to 134 cycles after the next channel's word, against 64) and passes on the RTL; the full mutant check has not run again | signoff mutant check of both levels |
| slice size | about 23,000 cells | 27,834 cells after synthesis, 4,862.6 um2 of cells routed (tenth run) | make slice-synth, signoff run of the slice |
| spine size | about 60,000 cells (planned), 120,000 at most | 74,049 synthesized cells on the committed RTL (74,002 in the nineteenth run at ca933da, 74,969 in the eighteenth, 64,234 at freeze); the pool comes to about 290,000 placed cells | make pool-synth |
| slice utilization | 54% at floorplan | die 215.892 x 64.8 um, 13,989.8 um2 against the die-area goal of 14,001 (tenth run, sign-off goals check passes); utilization 53.82% of the scan netlist | make checks-utilization |
| spine utilization | 56% at floorplan | 56.15% of the scan netlist on the 105.462 um spine (die 543.780 x 279.720 um, 152,106.1 um2 against the die-area goal of 149,615), eighteenth pool run | make checks-utilization |

The SRAM views are typical-only abstracts, so every timing and power figure
that involves an SRAM is an estimate.

### Slice sign-off

`signoff run signoff/cwa_slice.toml -j 6` on the tenth run, built from the
committed files by `make slice-route` and `make slice-eco-signoff` at
commit e7c1809 (runs/slice_tenth_run.rst; the slice's rows of
runs/signoff.csv are this run's, from its report.json):

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.023772 hold_slack_ns=0.004288 die_area_um2=13990
      cell_area_um2=4862.6 power_mw=30.19

Every check passes, bench, equiv, rtl, gatesim, mutants, lvs, drc, ir,
slack, electrical and clocks among them. Our own checks on its final
database: hold buffers 1.68% of cell area (799 cells, `eco_hold_N`
included), SLVT 12.49% of cells, utilization 53.82% at floorplan.

### Pool sign-off

`signoff run signoff/cwa_pool.toml -j 10` (every check but mutants) on the
eighteenth pool run after its ECO, with the tenth slice run's abstract,
views and GDS, at commit 9e0c916 (runs/pool_eighteenth_run.rst):

    SIGNOFF FAIL cwa_pool (not signed off): 21 passed; failed: routing,
      lvs, clocks, electrical, record; open: ir, slack, goals; not
      applicable: frozen, antenna, rebuilt, faults; not run: mutants
    figures: setup_slack_ns=-0.11056 hold_slack_ns=-0.03134
      cell_area_um2=12756 power_mw=300.24 ir_drop_pct=2.13
      drc_violations=0 router_violations=3

routing and lvs fail on the router's three markers (DRC passed, since its
deck ran on 319 of 1,595 windows and none held them), clocks on port skew
and clock slew, electrical on slew at 74 pins, and record because
runs/signoff.csv held the twelfth run's figures; its pool rows were then
written from this run's report.json, and signoff/pending now lists the
other four with their figures. Our own checks on the same files: flat
timing and the flat clock targets fail as the table gives; hold-buffer
and SLVT shares and utilization pass. The scan shift, four-state and
idle-power runs last ran on the twelfth run's files, where scan shift
(ten chains, 59,244 flops) and idle power (9.40%) passed.

### Status

RTL freeze is declared (doc/specification.rst, RTL freeze): later RTL
changes need a reason from a report, a review finding or a failing test,
and each is listed with its reason in the specification. The
function-mode SDC of the pool holds no setup check on `scan_in`, with its
reason.

The pool's detailed route ends after its 40th iteration
(`FLOW_ROUTE_END_ITER`, mk/flow.mk): in the eighteenth run the router held
the same three markers from its 36th iteration to its 53rd, with single
iterations of 40 minutes. Markers that remain reach the ECO's report and
the sign-off's routing check.

The pool's ECO loads the slow corner alone (`FLOW_ECO_CORNERS = slow`) and
keeps every wire (`FLOW_ECO_NO_ROUTE = 1`): at the pool's size a routed
repair routes the whole block again. The delay cells for hold
(`flow/scripts/eco_hold.tcl`) therefore go in at the end of the global
route, on its estimates, before any wire is drawn; `make pool-eco-hold`
runs them on a routed database as a trial outside the rule.

Not run in this state: a `make signoff` from a clean checkout (a full
rebuild of both levels takes longer than a session); the pool's mutant
check on the committed RTL (last run at f3d1d9e); the pool's scan shift,
four-state and idle-power runs on the eighteenth run's files; the
nineteenth run past its global route. `signoff run --release` passes at
the slice (tenth run) and was last run at the pool on its tenth run
(runs/release_1_0.rst).

Known weaknesses of the benches: the pool bench judges the visit handover
at the pool's ports alone, so it places the pick window from the egress of an
undisturbed trial instead of seeing it, it does not check the order of
commands and events at a slice or its free slots, and it has not produced a
cap that reaches past the end of a codeword (Design review of the Izmir-CWA
plan, Review of the visit handover, items 19, 22 and 24). The west-slice
handover part holds the running visit's words to 64 cycles after the next
channel's word, a margin over the scan and grant times rather than a figure
of the specification, and its sweep reaches the pick cycle that control
mutant 98 changes only for the present dispatch and arbiter timing (seen in
a probe of an RTL copy, not at the ports).

Known weaknesses of the pool's flow: the global route's estimates read
setup about 95 ps better than the routed extraction on the eighteenth run
(-16.4 against -110.6 ps on the same paths, part of it the root-line trim
that the nineteenth run's balance no longer makes), and the rule's ECO keeps
every wire, so neither a buffer for slew nor a routed repair of setup or of
the router's last markers is in the rule; at the pool's size a routed round
routes the whole block again (about three hours).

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
| `make pool-cts`, `make pool-groute`, `make pool-route`, `make pool-gds` | the pool's clock trunks and trees with the spine's balance, global route with the balance again (which moves the AXI tap with the root line), detailed route and GDS, every stage on ten threads (the detailed route took 2 h 35 min on six in the tenth run) |
| `make pool-final` | the pool's ECO on its routed database (two rounds of threshold swaps at the slow corner, every wire kept) and its final stage; `make pool-eco-hold` is a trial of delay cells for the hold misses, outside the rule |
| `make clock-table CLOCK_TABLE_RUN='...'`, `make port-budgets PORT_BUDGETS_RUN='...'` | the measured clock table of the clock plan (doc/clock_measured.inc) and the slice port budgets (doc/port_budgets.rst), from the flat timing run |
| `make checks-routing-markers` | checks each place that the pool's sign-off routing check marked again in a window of 1.5 um (a diagnosis, outside checks-signoff) |
| `make checks-signoff` | our own checks on the final files of both levels: flat timing and clock targets, scan shift through every chain, hold-buffer and SLVT shares, utilization, and the pool's idle power |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` of both levels, the pool's idle-power run (`signoff/cwa_pool_idle.toml`) and our own checks (hours); it fails while the pool misses its targets. The pool's third build went from detailed route straight to its final stage (`FLOW_FINAL_SOURCE=route`), without the ECO |

`build/` is scratch and never committed; CI starts with it empty. Its last
run on a clean clone (`.ci/run`, empty HOME) passed in 11 min 36 s at
commit e16b738, beside the nineteenth pool run's global route; the run
before it, at the merge of the counted staged words, failed in the pool's
four-state check, whose Icarus build needs a signal declared before it is
read. Earlier runs, with more beside them, took up to 1,188 s.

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
| `tests/` | our own checks (four-state run, scan shift, targets, floorplan), the workload seed runs (`tests/bench`) and their cases |
| `runs/` | the run table and the records of the runs that decided something |
