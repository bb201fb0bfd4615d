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

The routed slice (fourth routed run): SRAM 0 stands against the
inner edge with the spine-side pins in the strip above it, and SRAM 1 near the
outer edge, both with their pins toward the parity logic between them.

**The design is not signed off.** The slice has been routed and judged by
whole `signoff run`s; in the fourth every check but slew passed (below), and
the fifth, which holds nets to 32 loads, leaves 2 pins of slew at 0.321 ns
but misses setup by 25.8 ps (runs/slice_signoff.rst).
The pool has been placed and its clock structure built, but its setup repair
after the tree did not converge and was stopped, so it has no global or
detailed route, no GDS and no sign-off run beyond its function checks; flat
timing across the levels has not been measured. The table gives what has
been measured and where.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 976.6 ps, slack >= 0 | slice -25.8 ps in the fifth routed run (rst_n into a cloned gate enable), +24.6 ps in the fourth (+15.7, -2.8 and -53.7 ps before); pool spine -512.5 ps after the clock tree before repair, -344.3 ps after the bounded repair | signoff run of the slice, runs/slice_signoff.rst, runs/pool_clock_tree_second.rst |
| hold at FF with OCV | slack >= 0 | slice +8.9 ps (fifth run; +10.5 ps in the fourth); pool -244.4 ps after the clock tree's hold repair | signoff run of the slice |
| insertion delay | 595 ps (clk), 714 ps (axi_clk) | slice flops 267.1 to 328.0 ps from the slice pin, SRAM pins 220.6 and 235.7 ps; pool (before repair) slice pins 306.8 to 326.7 ps, so slice flops about 559 to 579 ps, spine flops up to 589.2 ps, AXI flops 475.9 to 518.9 ps | make checks-clock on the slice's final netlist and SPEF, runs/pool_clock_tree_second.rst |
| skew | 80 ps in a level, 100 ps across | slice 60.9 ps, port registers within 28.5 ps of the mean; spine not read in the second build (the report counts the root's enable flops); across levels not measured | make checks-clock, signoff clocks check, runs/pool_clock_tree_second.rst |
| hold buffers | under 10% of cell area | slice 1.84% (838 cells, 85.5 um2 of 4,641.8 um2) | make checks-hold on the slice's final.odb |
| idle power | at most 15% of the sustained run's | not measured: the idle run (signoff/cwa_pool_idle.toml) needs the routed pool | |
| SLVT share | at most 25% of cells | slice 17.37% routed; pool not measured in the second build | make checks-slvt on the slice's final.odb |
| static IR drop | 3% (1% slice, 2% top) | slice 0.29% (2.01 mV); pool has no routed grid | signoff run of the slice |
| ingress rate | at least 128 bits a cycle | 121.8 bits a cycle (pool bench, run `workload`), judged by sign-off's goal | signoff/pending |
| tail latency | at most 100 cycles | 82 cycles | signoff bench check, slice |
| park and restore | at most 20 cycles | 13 cycles | signoff bench check, slice |
| codeword period | at most 675 cycles | 668 cycles | signoff bench check, slice |
| coverage | 90% of lines and branches | slice 99.7% lines, 99.4% branches; pool 98.8% lines, 98.0% branches; both run in CI | signoff coverage check of both levels (CI run on a clean clone of the frozen RTL) |
| mutants | 26 of 30, 14 of 20 in control | slice passes (2 survivors); pool 26 of 30 and 14 of 20 (10 survivors, of which the bench now catches 7 by hand-applied mutation; 2 change nothing at the ports; 1 is open) | signoff mutant check of both levels |
| slice size | about 23,000 cells | 27,861 cells after synthesis, 4,642 um2 of cells routed | make slice-synth, signoff run of the slice |
| spine size | about 16,000 cells | 65,990 synthesized cells, 5,832 of them buffers and ties | make pool-synth, signoff/pending |
| slice utilization | 54% at floorplan | 53.83% of the scan netlist on the 213.9 x 63.7 um core (die 216.1 x 64.8 um), sixth slice run; the floorplan check reads 53.84% and passes | make checks-utilization, make floorplan-check |
| spine utilization | 56% at floorplan | 56.17% of the scan netlist on the 96.2 um wide spine, third pool build; the floorplan check reads 56.24% and passes | make checks-utilization, make floorplan-check |

The SRAM views are typical-only abstracts, so every timing and power figure
that involves an SRAM is an estimate.

### Slice sign-off

`signoff run signoff/cwa_slice.toml -j 8 --record`, fourth routed run of the
slice (runs/slice_signoff.rst, figures in runs/signoff.csv):

    SIGNOFF OPEN cwa_slice (not signed off): 27 passed; open: electrical
    OPEN  electrical   slew/func/SS: 54 pins over; worst u_ldpc.row_entry[176]$_SDFF_PP0_/SE 0.362 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.024641 hold_slack_ns=0.010481 cell_area_um2=4641.8 power_mw=26.978
    PASS  ir           drop/VSS 0.27814 %, drop/VDD 0.28786 % (at most 1)
    PASS  drc          3 of 3 items (the deck ran on 36 of the die's 147 windows)
    PASS  lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings, clocks, sdc, routing, power

Every setup and hold check passes in both modes at every corner. The slew
misses were at the scan enables of LDPC flops after routing. The fifth run
(the committed flow) took them to 2 pins at 0.321 ns and missed setup by
25.8 ps from `rst_n` into a cloned clock gate's enable; both stand in
signoff/pending, so the slice is not signed off.

### Status

RTL freeze is declared (doc/specification.rst, RTL freeze): later RTL
changes need a reason from a report, a review finding or a failing test, and
coverage of both levels runs in CI. Two such reasons stand: the ingress rate
(121.8 against 128 bits a cycle) and the spine's deep paths at SS, from the
dispatch engines into the payload store's lookup (-558.4 ps on the tree
database, runs/pool_clock_tree_second.rst), which need registers before the
pool's repair can converge. The slice outline at 54% is measured but the
routed runs still use the narrower die.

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
| `make slice-cts`, `make slice-groute`, `make slice-route`, `make slice-eco`, `make slice-gds` | the slice's clock tree, global route, detailed route (about 80 minutes on 8 threads), threshold-swap ECO, and extraction and GDS |
| `make slice-abstract SLICE_ABSTRACT_SOURCE=final` | the slice's LEF and its Liberty views, one corner a session |
| `make pool-cts`, `make pool-groute`, `make pool-route`, `make pool-gds` | the pool's clock trunks and trees, global route, detailed route and GDS (the tree's setup repair does not converge yet) |
| `make checks-signoff` | our own checks on the final files of both levels: flat timing and clock targets, scan shift through every chain, hold-buffer and SLVT shares, utilization, and the pool's idle power |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` of both levels, the pool's idle-power run (`signoff/cwa_pool_idle.toml`) and our own checks (hours); it fails while the pool's clock-tree repair does not converge |

`build/` is scratch and never committed; CI starts with it empty. Its last
run on a clean clone (`.ci/run`, empty HOME) passed in 746 s, with other
flow runs sharing the machine.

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
