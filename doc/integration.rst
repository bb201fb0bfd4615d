Integration notes for the Izmir-CWA pool
========================================

The chip holds two pools, one for each half of its 32 downstream ports. Each
pool is one hardened top, ``cwa_pool``, with eight copies of the slice
partition ``cwa_slice`` inside. The pool connects to the MAC on its north
edge, to the timing unit, the control processor's AXI4-Lite and the clock and
reset sources on its south edge, and to the east and west symbol mappers on
its side edges. Port behaviour is fixed in *Interface of the Izmir-CWA
codeword encoder pool*. These notes cover what the chip must provide around
the pool and what it receives.

Every figure below names the run that produced it. The pool's figures come
from its twelfth run after its ECO of threshold swaps, which is routed and
not signed off, and the slice's from its ninth run, which is signed off
(SIGNOFF PASS; runs/pool_twelfth_run.rst, runs/slice_ninth_run.rst).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - die (um)
     - source
   * - ``cwa_pool``
     - 542.862 x 279.72
     - twelfth pool run
   * - ``cwa_slice``
     - 215.892 x 64.8
     - ninth and tenth slice runs

Every signal pin sits on the die edge. The table gives the pins of the
twelfth pool run's final layout, with their layer and their span along the edge
(x from the west edge, y from the south edge).

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 8 26

   * - side
     - ports
     - pins
     - layer
     - span (um)
   * - north
     - ``in_valid``, ``in_channel[5:0]``, ``in_data[127:0]``, ``in_ready``
     - 136
     - M5
     - x 225.7 to 316.4
   * - south
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_clk_sync``, ``test_mode``,
       ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``, ``ev_valid``,
       ``ev_channel[5:0]``, ``ev_time[19:0]`` and the 112 ``s_axi_*`` pins
     - 165
     - M5
     - x 228.0 to 291.0
   * - east
     - ``egK_*`` for K = 0 to 3
     - 168
     - M4
     - see below
   * - west
     - ``egK_*`` for K = 4 to 7
     - 168
     - M4
     - see below

On the south edge the AXI pins lie west of the clock and reset group
(``clk`` at x = 271.4 um; the AXI pins at x 228.0 to 270.6 um, the
timing-event pins at 281.0 to 291.0 um) and the timing-event pins east of it. Each egress
group has 42 pins (``egK_valid``, ``egK_data[31:0]``, ``egK_channel[5:0]``,
``egK_first``, ``egK_last`` and ``egK_credit``) beside its slice: groups 0
and 4 at y = 242.3 to 248.2 um, 1 and 5 at 172.1 to 178.0 um, 2 and 6 at
101.9 to 107.8 um, and 3 and 7 at 31.7 to 37.6 um. Slices 0 to 3 must
connect to the east mappers and slices 4 to 7 to the west ones, since the
``SIDE`` register sends each channel to one side.

Clocks
------

``clk`` is the 1.024 GHz core clock. Every port budget of the pool counts
from the mean clock arrival at the pool's own registers, as sign-off counts
it, and not from the ``clk`` pin. The chip must therefore clock the MAC, the
timing unit, the AXI master and the mappers at that latency behind the
``clk`` pin, or take the difference out of its own budget. If its tree
stopped at the ``clk`` pin, every input would need about that much hold
delay.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - mean register latency behind the ``clk`` pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - source
   * - ``clk`` port registers of the pool
     - 508.5
     - 386.6
     - 318.1
     - sign-off, twelfth pool run after its ECO
   * - ``axi_clk`` port registers of the pool
     - 454.4
     - 321.3
     - 247.8
     - sign-off, twelfth pool run after its ECO

Sign-off takes each port register's latency midway between early and late,
with 5% OCV, and counts the slices as their abstracts, so the means are those
of the spine's port registers. The flat run on the final files of both
levels puts the slices' own registers 548.4 to 628.3 ps behind the ``clk``
pin at SS and the spine's 477.3 to 602.9 ps, the AXI registers among them
and the divider flop at the root apart (*Clock plan of the Izmir-CWA pool*,
Measured).

``axi_clk`` is made inside the pool by dividing ``clk`` by two, and it is
not an output. The AXI master outside the pool must run on the same divided
clock, with the chip's own divider kept in phase with the pool's by
``axi_clk_sync``:

- When ``axi_clk_sync`` is high at a core edge, the pool's divider output is
  high after that edge. The chip pulses it for one core cycle at an edge
  after which its own divided clock is high.
- A pulse in phase changes nothing, and one out of phase stretches a single
  AXI cycle to three core cycles.
- While both resets are low the pool holds its ``axi_clk`` low, and the
  divider starts 2 core cycles after the first reset rises. The chip must
  then bring its own divided clock into phase again with ``axi_clk_sync``.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted at any time, alone or together.
Each is asserted asynchronously, released through a two-stage synchronizer in
its own domain, and must stay low for at least four cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``rst_n``
     - ``in_ready`` falls at once. Staged payload, deadlines, the channel
       table, parked contexts and every slice's state are lost, egress
       outputs go low at the second rising edge of ``clk`` after ``rst_n``
       falls, and every credit counter returns to 16. AXI registers
       keep their values and AXI transfers go on. After release,
       ``in_ready`` rises within 80 core cycles. An event is taken from the
       ninth rising edge of ``clk`` after ``rst_n`` rises, and events at the
       eight edges before it are ignored.
   * - ``axi_rst_n``
     - AXI ready and valid outputs fall at once and no AXI transfer is taken.
       At the second to fourth rising edge of ``axi_clk`` after
       ``axi_rst_n`` falls, every AXI register returns to its reset value, so
       every channel is disabled, and the ingress goes on taking
       words and dropping them. After release, the AXI ready outputs rise
       within 4 AXI cycles, and software must write ``ENABLE`` again.

The symbol mappers must be reset by the pool's ``rst_n``. A credit returned
while ``rst_n`` is low is lost and every slice's credit counter restarts at
16, which matches only an empty mapper. A mapper drops any part of a
codeword that it holds at reset.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - interface
     - ports
     - clock
     - budget outside the pool
   * - ingress
     - ``in_*``
     - ``clk``
     - 440 ps, both directions
   * - timing events
     - ``ev_*``
     - ``clk``
     - 390 ps
   * - egress
     - ``egK_*``
     - ``clk``
     - 490 ps, both directions
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 1,070 ps, both directions
   * - clock phase
     - ``axi_clk_sync``
     - ``clk``
     - 50% of the period
   * - test
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 50% of the 10 ns shift period
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, and
with 30 ps of setup and 8 ps of hold uncertainty. The budgets of the slice
ports inside the pool are in *Slice port budgets*.

Neighbour rules
---------------

- The requirement is 128 payload bits a cycle from the MAC under the
  traffic rule in the ingress section of the interface document; the pool
  holds 96.55 (pending table). Every
  channel sent to stays enabled, at most 5 words go in a row to one channel,
  neither side gets more than 64 bits a cycle over any 1,000 cycles, and no
  channel gets more than 32 words in any 1,000 cycles. The side limit
  follows from four slices per side, the channel limit from one slice
  folding a channel at a time. Under the rule ``in_ready`` can stay low for
  hundreds of cycles at a time (665 at most over the pool bench's seeds), so the MAC must buffer 1,024
  cycles of traffic.
- Each egress port starts with 16 credits, and a mapper must never return
  more credits than words it has received since reset. A slice sends up to
  0.77 words a cycle, so each credit should come back within about 20 cycles
  of its word to keep the slice at full rate.
- The timing unit may send events every cycle, several for one channel in a
  row, with times in 204.8 MHz ticks.

Scan and test
-------------

The pool has two modes. In functional mode ``test_mode`` and ``scan_en`` are
0. Scan shift runs at 100 MHz with both at 1. ``test_mode`` is static: with
it high, the AXI tree runs from ``clk``, the reset pins act directly on the
flops and every clock gate is open. The flops of the clock root (the
divider, the reset synchronizers and the eight slice gate enable flops) are
on no chain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - chain
     - runs through
     - flops
     - inverts
   * - 0 to 7
     - slice K, ``scan_in[K]`` to ``scan_out[K]``
     - 5,800 each
     - no
   * - 8
     - the spine
     - 6,422
     - no
   * - 9
     - the spine
     - 6,422
     - no

The scan flops of ASAP7 have only an inverted output, so a chain may invert.
The lengths and inversions are those of the ninth slice run and the twelfth
pool run (``make checks-scan SCAN_LEVEL=cwa_pool`` shifted all ten chains of
their final netlists, 59,244 flops, without a mismatch), and they change
with the netlist.

Supply and IR drop
------------------

The pool has one supply, VDD and VSS, on an M8 and M9 mesh over the whole
pool, and the chip's bumps land on it. The pool's abstract LEF gives each
supply as one pin with the shapes of its grid, from the M1 rails to the M9
straps, and the chip connects on M9. The specification assumes bumps on a
regular 50 um pitch from the pool's south-west corner, VDD at multiples of
50 um and VSS 25 um off in both directions, which the chip must confirm
against its bump map. The M9 straps alternate every 5 um, VDD on multiples of
10 um and VSS between them, so a bump grid moved by a multiple of 10 um in x
still lands on straps of its rail.

The static drop may be at most 3% per rail in all, of which 1% is the slice's
and 2% the top's, because the drops of the two levels add. Each SRAM is
counted at 2 mW at full rate, which is an estimate. Drop above the bumps is
the chip's.

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - level
     - share
     - measured
     - source
   * - ``cwa_slice``
     - 1%
     - 0.54% (3.76 mV)
     - sign-off, ninth slice run
   * - ``cwa_pool``
     - 2%
     - VDD 6.08% (42.5 mV at the channel table's register file), VSS 4.38%
       (30.7 mV among hold cells in the spine's north-west)
     - sign-off, twelfth pool run

The slice's sign-off fed each rail with ideal supplies at its own pin shapes
(42 on M5); the pool's fed VDD at 50 and VSS at 55 bump points on M9,
and took the SRAM power from their views alone. The 2 mW per SRAM and the
bump pitch are not yet in the sign-off configurations, so both figures are
estimates on that account too.

SRAM views
----------

The pool holds 21 SRAMs: four payload banks (``fakeram_256x128``) and the
channel table (``fakeregfile_64x64``) in the spine, and two context SRAMs
(``fakeram7_64x256``) in each slice. The kit gives each of them one typical
view, which is read at every corner with twice the OCV derate (10%). Every
timing, power and drop figure that involves an SRAM is therefore an
estimate, and so are the timing views handed over.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final files,
one folder a level, with a manifest of the inputs. It ran on the twelfth
pool run after its ECO and the ninth slice run and left eleven files a
level:

- the final database of each level, its GDS and its netlist
- the slice's abstract LEF, and an abstract LEF of the pool
- Liberty views at SS, TT and FF, each written in an openroad session of its
  own, from the functional clocks without drivers or loads
- one SPEF a level, which serves every corner because the kit has one
  extraction rule set
- the SDC of the functional and the shift mode

The pool's Liberty views carry no arcs at the 112 AXI4-Lite ports, nor at
``scan_in[8]`` and ``scan_out[9]``, whose chains start and end at AXI
registers. ``axi_clk`` is generated inside the pool, and OpenROAD's timing
model writer makes arcs only against clocks defined at ports. The manifest
lists these ports for every view. Until the views cover them, the chip must
time the AXI4-Lite interface on the pool's netlist, SPEF and SDC, or hold
the master to the 1,070 ps budget. ``test_mode`` and ``scan_en`` have no
arcs either, since the views are functional and hold both at 0.

The SDC files take their port reference from the sign-off's helper
(``at_mean_arrival``), which picks the register nearest the level's mean
clock arrival. A flow without that helper must name the register's clock
pin as the reference of every port delay. The slice port budgets are in *Slice port budgets*, and the
insertion delay at every slice clock pin and SRAM clock pin is in *Clock plan
of the Izmir-CWA pool*.

Pending items
-------------

The slice is signed off (tenth slice run). The pool is not; every miss
stands on the pending list (signoff/pending) with its figure:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - figure, twelfth pool run after its ECO (sign-off)
   * - setup and hold
     - setup -45.2 ps at SS in mode func (145 of 28,189 endpoints, TNS
       -1.86 ns: the AXI channel enables into the channel flags and the
       dispatch engines); hold -58.6 ps at FF and -22.6 ps at SS in func,
       -33.0 ps at FF and -11.5 ps at SS in shift
   * - IR drop
     - VDD 6.08%, VSS 4.38%, against 2%
   * - ingress rate
     - 96.55 payload bits a cycle against 128, the lowest 12,000-cycle
       window found over 1,024 seeds of the pool bench's lowest traffic
       pattern under the traffic rule (runs of 1 to 5 words on random
       channels of alternate sides, timing events, OFFSETs, every credit
       returned 20 cycles after its word)
   * - die area
     - pool 151,850.4 um2 against 149,615, after the RTL grew

Flat timing across both levels on the same final files reads setup -45.2 ps
in func at SS, hold -58.6 ps in func and -38.4 ps in shift at FF, and a
``clk`` insertion of 628.3 ps against 595 ps at a flop of slice 4.

The pool's eighteenth run, routed from RTL that carries the four-state
and ingress fixes, has a die of 543.780 x 279.720 um (152,106.1 um2) and
keeps every pin's side. Its sign-off reads setup -110.6 ps at SS (the
arbiter's result into the dispatch engines), hold -31.3 ps at FF, IR drop
2.02% on VDD and 2.13% on VSS, and three router markers, one of them a
short (runs/pool_eighteenth_run.rst); its views were not written for
hand-off, so the views and figures above stay those of the twelfth run. The
committed RTL's nineteenth run has not been routed.
