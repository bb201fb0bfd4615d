Izmir-CWA specification
=======================

Izmir-CWA is a downstream codeword encoder pool of the CMTS chip. One pool
serves 64 OFDM channels of up to 192 MHz for one half of the chip's downstream
ports. The MAC sends payload as 128-bit words tagged with a channel. We stage
each channel's payload, hand channels to eight identical encoder slices in
order of their next symbol deadline, and each slice sends the coded bits to the
symbol mappers on its side. The pool is built in ASAP7 for a 1.024 GHz core
clock. It was planned at about 200,000 placed cells with 21 SRAMs, and the
synthesized sizes are given under Size.

Ports, registers and the slice command protocol are fixed in the interface
document, *Interface of the Izmir-CWA codeword encoder pool*. This
specification gives the design behind it, the budgets that the design rests
on, and the plan for layout and verification. Sizes that the code fixes are
in ``rtl/cwa_pkg.sv``.

Units and data flow
-------------------

The design has two levels. ``cwa_slice`` is a hardened partition, laid out once
and placed eight times as ``u_slice0`` to ``u_slice7``. The top level,
``cwa_pool``, holds the spine logic, the spine's five SRAMs and the eight
slices. Slices 0 to 3 feed the east mappers and slices 4 to 7 the west ones.

Spine units:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``cwa_ingress``
     - Takes one 128-bit word a cycle into a two-word buffer behind a
       registered ``in_ready``. Words for a disabled channel are accepted,
       dropped and counted.
   * - ``cwa_payload_store``
     - Four 256x128 banks holding 16 words for each channel, with the write
       and read pointers of every channel in flops.
   * - ``cwa_channel_table``
     - Read-modify-write pipeline on the 64x64 two-port register file. It
       holds what changes once per visit or event: the words of the current
       codeword sent, its start offset, and where a parked context lies.
   * - ``cwa_channel_flags``
     - The running and drain-pending state of every channel, in flops, since
       the arbiter reads it for all 64 channels each cycle.
   * - ``cwa_deadline_tracker``
     - Keeps one deadline per channel with a valid bit, and the tick counter
       ``NOW``.
   * - ``cwa_edf_arbiter``
     - Picks, for a free slice, the best eligible channel of its side.
   * - ``cwa_dispatch``
     - One engine per slice (``cwa_dispatch_slice``) that issues slice
       commands, streams payload words and collects events, plus the
       discards of disabled channels and the core counters.
   * - ``cwa_migrator``
     - Moves a parked context between two slices of one side.
   * - ``cwa_axi_regs``
     - AXI4-Lite slave on ``axi_clk`` with the channel settings, the urgency
       margin and the status counters.
   * - ``cwa_clock_root``
     - Clock divider, the eight slice clock gates and the reset
       synchronizers, behind ``cwa_clock_divider``, ``cwa_clock_gate`` and
       ``cwa_reset_sync``.

Slice units:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``cwa_slice_input``
     - Holds at most two payload words and cuts them into W-bit chunks.
   * - ``cwa_bch_encoder``
     - Updates the 168-bit BCH remainder with W payload bits a cycle.
   * - ``cwa_ldpc_encoder``
     - Accumulates each chunk into the 1,800-bit parity register and hands
       the parity to the egress packer in 40-bit groups.
   * - ``cwa_context_store``
     - Parks and restores a 2,048-bit context through two 64x256 SRAMs, 512
       bits a cycle.
   * - ``cwa_egress``
     - Packs coded bits into 32-bit words, queues them and sends them while
       it holds a credit.
   * - ``cwa_slice_control``
     - Runs the commands and raises ``st_clk_req`` while the slice has work.

A payload word travels as follows. The ingress takes it from the MAC and the
payload store writes it into its channel's area. When the arbiter grants the
channel to a free slice on its side, dispatch sends START or RESTORE and then
reads the channel's words from the store, one per payload credit of the
slice. Inside the slice the word is cut into chunks, and each chunk goes to
the BCH encoder and, with the BCH parity after the last payload chunk, to the
LDPC encoder. Systematic bits go to the egress packer as they are folded.
After the last chunk the LDPC parity follows. When the channel runs out of
staged words before its codeword is complete, dispatch parks the context in
one of the slice's 16 slots and the slice is free for another channel.

Every slice port except ``rst_n`` is registered inside the slice, and the
spine registers its side next to the slice. Each crossing therefore costs one
cycle each way.

Code
----

Each codeword is encoded with the outer BCH (14400,14232) code and the inner
LDPC (16200,14400) code of the DVB-S2 short frame at rate 8/9. DOCSIS 3.1 uses
this pair for its downstream OFDM channels (*Data-Over-Cable Service Interface
Specifications DOCSIS 3.1, Physical Layer Specification*, downstream forward
error correction). The definitions are taken from ETSI EN 302 307-1:

- BCH, clause 5.3.1. The code corrects 12 errors (Table 5b). Its generator
  is the product of the minimal polynomials of alpha to alpha^23 over
  GF(2^14) with the primitive polynomial x^14 + x^5 + x^3 + x + 1 (Table 6b),
  of degree 168. The first payload bit in time is the highest-order message
  coefficient.
- LDPC, clause 5.3.2, with q = 5 (Table 7b). Info bit m of table row
  r = m div 360 is accumulated into parity bit
  x = (a + (m mod 360) x q) mod 1800 for each address a of the row, and the
  parity bits are then summed in order, p_i = p_i xor p_(i-1) for i = 1 to
  1799.
- The address table is the rate 8/9 table for nldpc = 16 200 in Annex C. It
  has 40 rows, the first five with four addresses and the rest with three.

The coded word is the 14,232 payload bits as received, the 168 BCH parity bits
and the 1,800 LDPC parity bits in natural order. The pool sends only
full-length codewords.

The Python reference model (``model/cwa_code.py``) computes the generator
itself and checks it through the 24 syndromes, and checks every codeword it
makes against H c = 0 built from the table. The codewords therefore do not rest
on where the table was typed from.

In the RTL the BCH encoder updates the remainder 24 bits a cycle from the
generator, which is typed in as a 169-bit constant. The LDPC address table is
typed in as a case statement and decoded into placements at elaboration.

Folding schedule
----------------

A slice folds W = 24 info bits a cycle (``INFO_BITS_PER_CYCLE``). A codeword is
600 chunks: 593 chunks of payload, then 7 chunks of BCH parity. Because 24
divides 360, 14,232 and 168, no chunk straddles a table row or mixes payload
with BCH parity.

A table row covers 15 chunks. For address a of the row, chunk k of the row
lands in parity block b = a mod 5 at positions (a div 5 + 24k + i) mod 360,
i = 0 to 23. We keep the parity register in a rotating frame. Every fold
cycle each of the five 360-bit blocks rotates by 24 positions, which is
wiring only, and the chunk is added at the fixed offset a div 5. The offset is
then constant for the 15 chunks of a row and can be decoded ahead. After 15
chunks the frame is back in natural order.

The accumulator is a three-stage pipeline:

- Stage A registers the chunk, the fine offset of each address within a
  24-bit slot and a one-hot select of its slot.
- Stage B places up to four copies of the chunk and registers the 1,800-bit
  update vector U. No row of the table has more than two addresses in one
  block, so each block has two placement lanes, and a slot bit is an AND-OR
  of two inputs per lane.
- Stage C is the loop P <= rotate24(P) xor U, one rotation and one XOR.

After the 600th chunk the parity is read out in natural order. Each readout
step rotates the register once more and captures the first 24 positions of
every block, 120 bits, while the vacated positions fill with zeros. The
register is therefore clear for the next codeword without a separate reset.
The captured bits leave in 40-bit groups, each block advancing 8 positions a
group, with the running sum applied on the fly. The reference model contains
the same rotating-frame schedule and shows that it equals the plain encoder.

Choice of W
~~~~~~~~~~~

W must divide 360 so that a chunk never spans two table rows, and 16,200 / W
must not exceed 675, which puts W at 24 or more. That leaves 24, 30, 36 and 40.
Only 24 also divides 14,232 and 168. Any other value needs one mixed chunk
holding the last payload bits and the first BCH parity bits. W is chosen from
these four only, at the value whose slice comes nearest to 23,000 cells in the
trial synthesis.

The trial synthesis (run record *Slice trial synthesis and the choice of W*)
was run at W = 24 only. The flow's synthesis gave 27,874 cells, of which
25,222 are logic cells without buffers and ties, with 5,799 flops and 21
clock gates. A wider W only adds cells (the rotators, the BCH update and the
slice input all widen), so 24 is already the candidate nearest to 23,000, and
W stays at 24. The RTL supports W = 24 only.

Budgets
-------

These figures follow from W = 24 and the sizes above. They are the plan's
derivations. The measured figures are under Verification, and the limits
are in the interface document and in the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - figure
     - value
     - derivation
   * - codeword in one slice, fed without gaps
     - 657 cycles
     - 600 fold cycles plus 57 egress words of LDPC parity, against 675
   * - payload rate of eight slices
     - 173.3 bits a cycle
     - 8 x 14,232 / 657 (168.7 at the 675-cycle limit)
   * - longest codeword that still holds 128 bits a cycle
     - 889 cycles
     - 8 x 14,232 / 128 = 889.5
   * - resumption budget per codeword
     - 232 cycles
     - 889 - 657
   * - visits per codeword at 12 words
     - 9.3
     - 14,232 / (12 x 128)
   * - park and restore per codeword
     - 100 cycles
     - 8.3 resumptions at 12 cycles (166 at the 20-cycle limit)
   * - payload rate of one side
     - 64 bits a cycle
     - 4 x 14,232 / 889
   * - burst for one channel at full rate
     - 5 words
     - 16 words of staging less the 11 that can stay staged
   * - tail latency
     - about 80 cycles
     - fold the rest of the last word, 7 BCH chunks, pipeline, 57 read-out
       cycles and the egress registers, against 100
   * - bank load
     - 0.63 accesses a cycle
     - 1 write and up to 1.5 reads a cycle over four single-port banks
   * - egress rate of one slice
     - 0.77 words a cycle
     - 507 words per 657 cycles

Throughput depends on the visit overhead. The plan counted a park and a
restore of about 6 cycles each (2,048 bits at 512 a cycle), the grant latency
of the arbiter and the first payload word's trip from the store. With visits
of 12 words the 232 cycles allow about 25 cycles of overhead per visit. At the
20-cycle park and restore limit, visits of 9 words or more keep inside the
budget and visits of 8 do not. A migration costs about 32 cycles, so migrating
in most grants would also break it. This is why the arbiter waits for 12
words and why a parked channel resumes only in its own slice.

The budget above leaves out the 75 cycles of a codeword that carry no
payload (7 BCH chunks, the parity read-out and the pipeline). A slice must
finish a codeword every 889.5 cycles and encoding takes 668, so the visits may
add at most 221.5 cycles a codeword. A codeword carries 111.2 words of
payload (14,232 / 128), so with visits of v words a visit may cost at most
221.5 v / 111.2 cycles: 14.9 cycles at 7.47 words, 13.2 at 6.61.

We traced one slice handover in the pool bench's ``workload`` run (seed 1) on
the RTL before the handover change, in a copy of the bench that prints the
slice and dispatch events. The table gives the median cycle of each step over
the 541 park handovers in the half of the measured window with runs of 1 to 5
words, counted from the cycle in which dispatch sends PARK for channel A that
is followed by a visit of channel B.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - step
     - cycle
     - note
   * - last payload word of A at the slice
     - -4
     - the slice holds at most one word at the PARK
   * - PARK sent by dispatch
     - 0
     -
   * - PARK at the slice
     - 2
     - spine and slice port registers
   * - grant of B
     - 9
     - requested when PARK is sent, about 8 cycles in the arbiter
   * - last payload chunk of A
     - 7
     - the held word is folded
   * - park done (``EV_PARKED`` at the slice port)
     - 16
     - pipeline drain, then four context writes
   * - ``EV_PARKED`` back at dispatch
     - 17
     -
   * - RESTORE sent by dispatch
     - 18
     -
   * - RESTORE at the slice
     - 20
     -
   * - first payload word of B at the slice
     - 23
     - held until the restore ends
   * - restore done (``EV_RESTORED`` at the slice port)
     - 26
     - four context reads and two cycles of read latency
   * - first payload chunk of B
     - 28
     - one cycle to reload the LDPC position

Over the whole window a visit carried 7.47 words of payload on average (7.35
in the half with runs), and between the last chunk of one visit and the first
chunk of the next the slice issued no payload chunk for 19.8 cycles on average
(median 19). We take this gap as the visit cost. At 7.5 words a visit that is
about 2.6 cycles a payload word against the 2.0 that the 221 cycles allow,
which is why the workload run missed 128 bits a cycle at 120.36. Of the 19
cycles, 4 go to the round trip from ``EV_PARKED`` through dispatch back to the
slice, and the restore cannot start before it. The handover below removes that
round trip and lengthens visits.

We judged each step of the handover by the unchanged workload run, traced in
the same way. The figures are from seed 1 over the whole 10,000-cycle window,
and the last but one column gives the mean ingress figure of seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - RTL
     - bits a cycle
     - visit cost, cycles
     - words a visit
     - seeds 1 to 4
     - kept
   * - frozen RTL
     - 120.36
     - 19.8
     - 7.47
     - 119.87
     -
   * - 1: early pick and PARK_RESTORE
     - 120.60
     - 16.5
     - 6.43
     - 120.49
     - yes
   * - 2: 1 and the 32-cycle wait of idle slices
     - 122.24
     - 16.4
     - 6.59
     - 121.61
     - yes
   * - 3: 2 and a PARK held up to 6 cycles for a pick
     - 121.41
     - 16.0
     - 6.37
     - 120.55
     - no

Attempt 1 removes the round trip. In the attempt 2 run, counted in the same
way from the cycle in which dispatch sends PARK_RESTORE, the pick came at -6,
the command reached the slice at 2, the last chunk of A was folded at 7, the
park was done at 16, B's first word reached the slice at 18, the restore was
done at 22 and B's first chunk followed at 24 (medians). A handover by
PARK_RESTORE therefore costs 16 cycles, and 1,125 of the 1,396 parks in the
window were PARK_RESTORE. The rest went out as PARK because the pick came late or
started a new codeword. The early pick shortens visits, because words that
arrive after the pick wait, so the rate rose only a little. Attempt 2 lengthens
the visits of idle slices and gives the best figure. A first form of it,
which also made early picks wait, fell to 117.31, because most early picks
then found nothing and ended in PARK. Attempt 3 came from the cycle table: the
slice folds its held word for about 9 cycles after a PARK reaches it, so a PARK
can wait that long for a pick without delaying the park. It turned 1,363 parks
into PARK_RESTORE and cut the visit cost to 16.0, but the rate fell, and we
kept attempt 2. A fourth change on top of attempt 2 took the fuller area
first among channels below the threshold and let an early pick start a
codeword when no idle slice of its side could. It reached 123.23, but it broke
the deadline order that the ``deadlines`` run checks, so it was not kept
either. Ending a running visit early, when a channel parked in its slice had
reached 14 words, gave 121.19 (120.96 over seeds 1 to 4) and was not kept.

The pool bench's own figures ``visit_cost_cycles`` and ``visit_words``,
which count the clocked slice cycles that carry no payload, give 16.16 cycles
and 6.61 words a visit for attempt 2 (sign-off's bench check on the RTL as
kept).

The rate that a visit cost of c cycles and visits of v words give is
8 x 14,232 / (668 + 111.2 c / v) bits a cycle. For the frozen RTL (19.8
cycles, 7.47 words) this gives 118.3 against the 120.36 measured, so the
estimate is a little pessimistic. For attempt 2 (16.16 cycles, 6.61 words)
it gives 121.1 against 122.24. At 16.2 cycles a visit, 128 needs visits of
8.1 words, and at 6.6 words it needs 13.2 cycles, below the 16 that a
handover by PARK_RESTORE costs. The combined command alone therefore cannot
reach 128, and visits must also become about a quarter longer. The estimate
counts only handovers. A wait that runs out (Visit length) adds idle cycles
of its own, which the bench does not count. In the workload run the slice
clocks are on in 99.9% of the samples, which suggests that such idle
stretches are rare there.

None of them reaches 128. The table's figures come from the workload run
as it was then, whose round-robin half fell in a stretch that this traffic
does not sustain. The workload run now takes the lowest rate over every
12,000-cycle window of sixteen patterns that keep the traffic rule, three
seeds each, with credits returned 1 to 20 cycles after their words, at
18.39 cycles and 5.33 words a visit over all patterns. Run one seed at a
time from a core reset, a pattern's lowest window falls as seeds are added
up to about 256 and then stands. The lowest found, 96.55 bits a cycle over
1,024 seeds, comes under runs of 1 to 5 words on random channels of
alternate sides with timing events and OFFSETs, every credit returned 20
cycles after its word (Verification). Most stalled cycles wait for a channel whose
area is full while its context is parked in a slice that runs another
visit.

The two payload credits of a slice must cover the credit round trip. A slice
folds a 128-bit word in 5.3 cycles, so two words last about 10.7 cycles. The
round trip from ``st_pl_credit`` through the spine registers, dispatch and the
store's 3-cycle read back to ``pl_`` takes about 8 cycles. It fits only if a
credit comes back when a word starts to fold, so the slice returns it when the
word moves into the bit pool that feeds the chunks, not when its last chunk is
folded. Word-by-word round robin reaches 128.00 bits a cycle from an idle
start until the first codewords complete, so the credit loop does not limit
the rate. Sustained, it gives 120.22.

The park and restore figure of the interface document excludes the folding
of held payload by its definition. Dispatch sends PARK or PARK_RESTORE only
when the visit has no word left to send and the slice holds at most one
payload word, so the command lands while the slice folds and finds at most one
word and a residue. A PARK
that meets two held words takes about 22 cycles, because the slice folds them
first.

Scheduling
----------

Eligibility
~~~~~~~~~~~

Channel c is eligible for a free slice s when all of the following hold:

- c is enabled and its ``SIDE`` bit matches the side of s.
- c is not busy. A grant, the early pick included, makes c busy until the
  table write that follows the event ending its visit, or until the grant is
  given back. A claim of the migrator or of the discard makes c busy until
  the table write that ends the migration or follows ``EV_DISCARDED``. The
  arbiter checks this flag again in the cycle of the grant.
- At most one drain pulse is owed for c, and if one is owed, s is the slice
  that owes it. The slice's own egress queue keeps c's words in order, while
  a different slice would have to wait for the drain pulse. Giving a grant
  back takes its drain pulse off again.
- If c is parked, s is the slice that holds its context and c is not fresh
  (see below). Otherwise s has a free slot besides the one that its running
  visit, if any, will park into.
- c has at least 12 staged words, or staged words that complete its
  codeword, or an urgent deadline and at least one staged word.

A deadline is urgent when its signed distance from ``NOW`` is below
``URGENCY``. A channel with no staged payload is never granted, even when
urgent.

A channel that has been disabled at any time since its last START is
marked fresh. A parked context of a fresh channel is never restored or
migrated. The discard takes it, and the channel is eligible again as a new
codeword once the discard's table write has cleared its parked bit. A new
codeword of a fresh channel starts at offset 0, whatever the table holds.

When no channel of a side qualifies for an idle slice, the slice takes the best
channel that has at least one staged word, after the wait given under Visit
length. Without this rule a side could
stall the ingress with every slice idle while each channel waits at 11 words.

Order
~~~~~

The arbiter ranks the candidates for a slice by these keys, in this order:

#. eligible channels ahead of the rest
#. channels whose area holds 14 or more words
#. channels at the 12-word threshold, or completing their codeword, or urgent
   with a staged word
#. a valid deadline ahead of none
#. the deadline key, the 20-bit distance from ``NOW``
#. the fuller area, in groups of 13 to 16, 9 to 12, 5 to 8 and 1 to 4
   staged words
#. the lower channel number

The 14-word tier and the fuller-area key put a nearly full area ahead of an
earlier deadline, because a full area holds ``in_ready`` low for every
channel. Without the tier the pool bench's ``deadlines`` run fell from 114.7
to 83.7 bits a cycle.

The arbiter serves one request at a time. It scans 16 channels a cycle
through a 16 to 4 to 1 tournament and keeps the best over the four quarters,
then checks the winner again against the current eligibility and slice state
before the grant. A grant takes about 8 cycles from the request.

Deadline tracker
~~~~~~~~~~~~~~~~

``NOW`` advances once every 5 core cycles, at the 204.8 MHz sample rate, and
can be loaded over AXI. The 20-bit time wraps every 5.12 ms. A deadline that
falls more than 2^18 ticks (1.28 ms) behind the newest event time loses its
valid bit, so that an old deadline cannot wrap round and rank as a late
one. The default margin of 1,024 ticks is 5 us, about eight codeword times of
a slice.

- An event on the pins in cycle t is in the arbiter's keys from cycle t + 4
  and in the urgency flags from t + 5. The tracker reads the channel's
  ``OFFSET`` one cycle after the event.
- The newest event time is the wrap-around maximum of the events taken.
- Each channel holds its raw deadline and a valid bit. The arbiter orders
  deadlines by the key {d < NOW xor 2^19, d}, which is exact by signed
  distance from ``NOW`` for every value, so no per-channel subtractor is
  needed.
- The stale rule and the urgency flags are checked by a scan of four
  channels a cycle, so a stale deadline is cleared, and an urgency flag
  follows a change of ``NOW`` or ``URGENCY``, within 20 cycles (4 ticks).
  Urgency is a test against two registered bounds, ``NOW - 2^19`` and
  ``NOW + URGENCY``, and an ``URGENCY`` of 2^19 or more makes every valid
  deadline urgent.
- ``NOW`` is a core register. It restarts at 0 after a core reset and is
  loaded with 0 by an AXI reset.
- A load of ``NOW`` drops every deadline.

Visits and parking
~~~~~~~~~~~~~~~~~~

A visit starts with START, for a new codeword, or RESTORE, for a parked one,
and streams payload words within the slice's two credits. Codewords are packed
in the channel's stream, so the word that holds the end of codeword k also
holds the start of codeword k + 1. That word is sent twice: once as the last
word of codeword k and again as the first word of codeword k + 1, with
``cmd_offset`` = (3 (k + 1)) mod 16 bytes. Every sixteenth codeword ends on
a word boundary, and then no word is sent twice.

When the channel has no staged word left, or the visit has sent the words
that it may take after an early pick (see Visit handover), its codeword is not
complete and the slice holds at most one payload word, dispatch ends the visit.
It sends PARK_RESTORE when the slice's next channel is already picked and is
parked in that slice, and PARK otherwise. The slice saves the context in a
free slot and reports the slot, and the channel table records slice and slot.
A codeword that ends within a visit ends it with ``EV_DONE``.

Dispatch counts the drain pulses owed for each channel. A grant adds one and
each drain pulse takes one off, which gives the drain rule of the eligibility
list above.

A START binds its channel to the slice that starts it, since the channel will
park there. To keep the contexts of a side spread, a START goes only to a
slice that holds at most one context more than every other slice of its side,
counting as held in each slice its running visit, until the visit ends, and a
context on its way to its slot.

Commands leave only when the slice clock is running. The enable of each root
gate (``slice_clk_en``) is a flop in dispatch and is registered once more
beside the gate, so the gate opens for the second edge after ``slice_clk_en``
rises. Dispatch sends a command only after ``slice_clk_en`` has been high for
two cycles, and the spine's port register and the slice's own input register
add two edges more, so the slice has a running clock before the command
reaches it.

Visit handover
~~~~~~~~~~~~~~

Dispatch picks a slice's next channel before the running visit runs dry, and
the slice parks the running channel and restores the next one with one
command. Each engine keeps a registered copy of the staged count of its
visit's channel and asks the arbiter for the next channel when all of these
hold:

- the visit is still taking words and no PARK has been sent
- the registered count is at most 2 words
- those words do not complete the codeword

The copy is counted, not looked up: dispatch selects the staged count of
the channel granted in the previous cycle once for all eight engines, and an
engine then follows the payload store's writes and pops of its next grant's
channel and of its visit's channel, as the store counts them, and clears the
copy while the channel is disabled. The visit takes the next grant's copy
with the grant. Assertions hold each copy equal to the store's count of its
channel in every cycle in which the engine reads it.

The grant that answers this request is the early pick. A slice that asks
while its visit runs (early, at PARK or in the tail) takes a new codeword
only when no slice of its side is idle, so that a channel waiting for its
START is not held for a slice that is still busy. Its START follows the
running visit's park, so the slice must have two free slots, one for that
park and one for the new codeword. The slot rule of the eligibility list
counts the running visit from its START or RESTORE for this reason. An
early pick limited to channels parked in the asking slice lowered the
workload figure to 116.71 bits a cycle (seed 1, 115.51 over seeds 1 to 4),
so it was not kept.

The early pick is a grant in every respect: the channel is busy from that
cycle, owes a drain pulse to the slice and is checked again before the grant
like any other. At the pick the engine caps the running visit at the words
that the registered count shows, less one when a read of the visit has been
acked in the last three cycles and the count may not show its pop yet. The
cap is an upper bound, and the visit also ends when its channel runs dry
first. Words that reach the channel's area after the pick wait for the
channel's next visit, so the handover cannot be put off by a channel that
keeps receiving. The spine therefore parks a channel that may still have
staged words. That channel is at once a candidate for its own slice, and for
migration once its drain pulse has come.

The engine reads the picked channel's table entry at once, and its first
payload word as soon as the running visit has requested its last word. When
the capped words have been sent and the slice holds at most one word, the
engine ends the visit:

- with PARK_RESTORE when the picked channel is parked in the slice. The
  slice parks the running channel and restores the picked one back to back,
  without the round trip of ``EV_PARKED`` through dispatch. The picked channel's first word waits in
  the port register until ``EV_PARKED`` reaches dispatch, so it reaches the
  slice during the restore and never meets the park.
- with PARK when the picked channel starts a new codeword. START follows
  ``EV_PARKED``, because a START has no slot to restore and costs no context
  move.
- with PARK when the pick has not arrived by then, or was given back. The
  next grant follows as before.

If the pick's table entry has not returned when the visit has sent its last
word, the engine waits for it rather than sending PARK alone.

Words that arrive between the request and the pick can make the cap reach
past the end of the codeword. The visit then requests the codeword's last
word and ends with ``EV_DONE``, and the pick is issued after ``EV_DONE`` with
RESTORE or START. Dispatch never sends PARK or PARK_RESTORE once a visit has
requested its codeword's last word.

A visit that has requested its codeword's last word asks for the next grant
56 cycles later, so that the grant lands close to ``EV_DONE``, about 80
cycles after the last word (tail latency in Budgets). This is the tail rule.

Disables are handled by command, not by visit:

- A disable of the picked channel (its ``ENABLE`` bit or an AXI reset) at any
  time from the pick until its command leaves gives the grant back. The
  engine latches the disable, so the grant is given back even when the
  channel is enabled again before the command would have left.
- A disable of the picked channel after PARK_RESTORE has left makes dispatch
  wait for ``EV_RESTORED`` and then end the restored visit with ABORT, which
  sends the abort word and frees nothing else.
- A disable of the running channel before its PARK or PARK_RESTORE leaves
  turns that command into ABORT. The pick is issued after ``EV_ABORTED`` with
  RESTORE or START.
- A disable of the running channel after PARK_RESTORE has left changes
  nothing in flight. The channel is parked by the command and then discarded
  like any parked context of a fresh channel, after ``EV_RESTORED``.

An AXI reset between PARK_RESTORE (park A, restore B) and its ``EV_PARKED``
therefore gives these commands and events at the slice, in this order:

#. ``EV_PARKED`` for A
#. ``EV_RESTORED`` for B
#. ABORT of B, answered by ``EV_ABORTED``, with B's abort word
#. DISCARD of A, answered by ``EV_DISCARDED``, with A's abort word

Every slot that the two channels held is free afterwards.

An engine sends the commands of its own visit first (ABORT, then PARK or
PARK_RESTORE, then the START or RESTORE of its next channel), then MIGRATE_IN,
MIGRATE_OUT and DISCARD. A context that the migrator or the discard has
claimed is busy, so an early pick cannot take it, and a picked channel is
busy, so neither of them can take it.

The arbiter scans one request at a time, 4 cycles each, and takes the
slices in turn. An idle slice in its wait asks again after every miss, so
its scans can delay an early pick past the end of the visit, which then ends
with PARK alone. We tried two remedies in the workload run, and both
lowered the ingress figure from 122.24 bits a cycle (seed 1, 121.61 over
seeds 1 to 4). Serving slices with a running visit ahead of idle ones in
every other scan gave 118.89 (119.61), and scanning a waiting slice only
while its side held a channel at the threshold, completing or urgent gave
120.35 (120.71). Neither was kept.

Visit length
~~~~~~~~~~~~

An idle slice, one with no visit, first looks only for channels at 12 words,
completing their codeword or urgent with a staged word. It takes a channel
with fewer words only after it has asked for 32 cycles without a grant. The
count runs over every cycle in which the slice asks without a grant and
restarts at every grant, so a slice whose early pick or pick at PARK found
nothing has part of its wait behind it when it goes idle. An early pick and
the pick during a PARK do not wait, since their slice is still busy. The
order among the channels that qualify is unchanged, earliest deadline first.
An urgent channel with a staged word qualifies at once, so the wait never
delays an urgent channel.

The wait passes over channels below 12 words, each with room for 5 more, and
a channel that reaches 12 words during the wait qualifies at once. This does
not keep the ingress running under every pattern that the traffic rule
allows. A channel passed over at 11 words can take a run of 5 words and,
after one word of another channel, one more before its grant and first read
land, about 20 cycles after it reached 12 words. That word waits in the
ingress register and stops every channel for up to about 15 cycles. The same
stall arises without the wait when every slice of the side is busy. The
traffic rule promises the rate over 12,000 cycles and not the absence of
stalls, and the workload run measures that rate with the wait in place.

Migration
~~~~~~~~~

The migrator moves one parked context at a time to an idle slice of the same
side. An idle slice pulls a parked context of its side from another slice
when it has had no grant for 63 cycles and the context's channel qualifies
(12 staged words, the words that complete its codeword, or an urgent
deadline and a staged word) while the slice that holds it is busy, or when
the slice that holds it has fewer than 2 free slots. The migrator sends
MIGRATE_IN to the target and MIGRATE_OUT to the source, and forwards the 16
context words from ``mig_`` to ``pl_``, where each word arrives 3 cycles after
it left the source. A context is migrated only when no slice owes a
drain pulse for its channel. The ownership model showed why: without the rule
an abort word from the target overtook a word of the same codeword still
queued in the source (model-checking notes, finding 2). A migrated codeword
continues on the egress port of the target, so one codeword can leave on two
ports of its side.

Disable and resets
~~~~~~~~~~~~~~~~~~

A channel that is disabled, by its ``ENABLE`` bit or by an AXI reset, loses its
staged words, its deadline and its codeword. A running visit is ended with
ABORT and a parked context with DISCARD. The slice sends an abort word
(first and last both high), which tells the mapper to drop the codeword, or
which the mapper ignores when none of its words has left. The payload store holds a disabled channel's area
empty, and the first word taken after the channel is enabled again is word 0
of its area and starts a new codeword at bit 127.

A core reset clears all staging, deadlines, contexts and slice state, after
which the channel table is written empty (see Channel table). An AXI reset
returns every register to its reset value and so disables every channel,
while the ingress keeps taking and dropping words.
What each reset does at the ports is listed in the interface document.
Registers read across the two domains are cleared by a reset request
synchronized into their own domain, so they change only on a clock edge.
``in_ready`` and the AXI ready and valid outputs go low at once, and the
egress outputs at the second rising edge of ``clk`` after ``rst_n`` falls.

A slice clears its context register by shifting zeros through it, 512 bits a
cycle, so ``rst_n`` must stay low for at least 4 cycles, which the interface
already requires.

Channel table
-------------

Each table entry holds the per-visit state of one channel:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [6:0]
     - words of the current codeword sent
   * - [10:7]
     - start byte offset of the current codeword
   * - [11]
     - parked
   * - [14:12]
     - slice holding the parked context
   * - [18:15]
     - slot holding the parked context
   * - [63:19]
     - zero

The pipeline has four stages. S0 presents the read address, S1 receives the
data, S2 modifies the entry and presents the write, and S3 keeps the written
entry for forwarding to S1. The write must be presented in S2. The
channel-table model showed that with a write from S3, an op that follows
another op on its channel by three cycles misses that op's update
(model-checking notes, finding 3). After a core reset the init writes pass
through the same pipeline, and the table is ready 68 cycles after the reset.

The running and drain-pending state of each channel is kept in flops in
``cwa_channel_flags`` and not in the table, because the arbiter reads it for
all 64 channels each cycle.

Payload store
-------------

Word n of channel c lies in bank (n + c) mod 4 at address
4c + (n div 4) mod 4. Each channel owns four words of each bank, and 64
channels fill the 256 words exactly. A burst of single words over many
channels spreads over all four banks.

- Writes go through one shared two-stage pipeline. A write wins over a read
  in its bank, and there is no write queue per bank.
- Each bank grants one read a cycle, round robin.
- ``rd_data`` follows ``rd_ack`` by 3 cycles.
- Each slice has a position cache, so a repeat request for the same channel
  can be granted in the next cycle. The caches are dropped when another
  slice pops the channel and when any channel is disabled or enabled.
- A disabled channel's area is held empty.

A stand-alone smoke run of the store took 1.000 writes and 1.500 reads a
cycle under word-by-word round robin over the 64 channels.

The ingress has a two-word buffer behind its registered ``in_ready``.

Slice behaviour
---------------

The slice keeps its 2,048-bit context in the units' own flops. A park or
restore shifts it 512 bits a cycle through the input flops of the context
SRAMs. The interface gives the field boundaries, and inside the fields the
bits lie as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bits
     - content
   * - 360 b + h, b = 0 to 4, h = 0 to 359
     - block b at held position h, which stands for accumulator
       5 ((h + 24 (p mod 15)) mod 360) + b, where p is the chunks-folded
       count
   * - 1800 + j
     - coefficient of x^j of the BCH remainder
   * - 1984 to 2006
     - unfolded payload bits, bit 2006 first in time
   * - 2007 to 2011
     - their count in bits (0, 8 or 16)
   * - 2012 to 2043
     - part-filled egress word, bit 2043 first in time
   * - 2044 to 2047
     - its byte count (0 to 3)

Events and commands at the slice ports:

- ``EV_STARTED`` comes two cycles after START at the ports.
- ``st_event_slot`` carries the slot taken for ``EV_PARKED`` and
  ``EV_MIGRATED_IN``, the command's slot for ``EV_RESTORED``,
  ``EV_MIGRATED_OUT`` and ``EV_DISCARDED``, and 0 for every other event.
- ``EV_MIGRATED_OUT`` comes one cycle after the 16th ``mig_`` word, and
  ``EV_MIGRATED_IN`` two cycles after the 16th word on ``pl_``.
- The restore of a PARK_RESTORE starts in the cycle after ``EV_PARKED`` has
  been reported. ``EV_PARKED`` queues a drain marker and waits for room in
  the egress queue, so a full queue delays the restore as well.
- An ABORT with no visit running sends no abort word. An ABORT naming another
  channel than the running visit's leaves the visit alone.
- ABORT returns one ``st_pl_credit`` for each payload word that it drops.
- The egress queue has 8 entries, shared by coded words, abort words and
  drain markers.
- ``st_clk_req`` also stays high while payload credits are owed to the spine
  and while the slice holds payload words.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - command
     - cycles to its event at the ports
     - condition
   * - START
     - 2
     -
   * - PARK
     - 6
     - no payload left to fold
   * - RESTORE
     - 7
     -
   * - DISCARD
     - 4
     -
   * - ABORT
     - 10
     - visit running
   * - MIGRATE_OUT
     - 20
     -
   * - PARK
     - about 22
     - two payload words held, folded first
   * - PARK_RESTORE
     - 6 to ``EV_PARKED``, 12 to ``EV_RESTORED``
     - no payload left to fold, room in the egress queue

These are measured in the slice bench.

AXI registers
-------------

- The slave holds AW and W independently, so either may come first.
- An unaligned or unmapped address answers ``SLVERR``.
- A write to a read-only register answers ``OKAY`` and changes nothing.
  ``DROP_COUNT`` is the exception, since a write clears it.
- A write to ``ENABLE`` or ``SIDE`` reaches the core one core cycle after
  ``s_axi_bvalid`` rises. The core reads both from a copy that it takes on
  ``clk`` in every cycle.
- While both resets are low, ``axi_clk`` is held low. It starts 2 core cycles
  after the first of the two resets rises.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 15 7 20 22

   * - wrapper
     - macro
     - size (um)
     - count
     - placed
     - use
   * - ``cwa_sram_256x128``
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - spine, north, two columns of two
     - payload banks 0 to 3
   * - ``cwa_rf_64x64``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1
     - spine, south
     - channel table (two-port)
   * - ``cwa_sram_64x256``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 16
     - two in each slice, near its two ends
     - 16 context slots of a slice

A context slot s uses words 4s to 4s + 3 of both context SRAMs, so a park or
restore moves 512 bits a cycle for four cycles. The free-slot mask of each
slice is held in flops that reset.

Every signal pin of the three macros lies on the macro's left edge on M4. The
kit gives one typical timing view for each (218 ps clock to output, 50 ps
setup and 50 ps hold at every corner). Sign-off derates them by 10%, and
figures that rest on them are estimates. The register file's write mask is
tied to all ones. The kit has no usable simulation model for these macros,
and our own models (``tb/sram/``) behave as follows. A read returns the old
word, the output is unknown while the enable is low, and the memory starts
unknown. In the two-port register file a read and a write of one address in
the same cycle return the old word.

Floorplan
---------

Payload enters at the north end of the spine and moves outward through the
slices to the mapper pins on the outer edges. AXI, timing events, the clock,
resets and scan enter at the south end.

Utilization counts standard cells, taps and macros over the core area of the
level's own region. It starts at 54% in a slice and 56% in the spine, and the
outlines are set from the measured areas.

Slice, 216.1 um east to west by 64.8 um north to south:

- The plan gave about 182 x 62 um for 23,000 cells. At 54% of the measured
  area, scan flops counted, the slice is 216.1 um wide (213.9 um of core;
  203.7 um in the routed runs up to the fifth, sized before scan).
- The height went from 62.1 to 64.8 um, which still fits four slices and
  their channels into the pool's 279.7 um.
- The two context SRAMs stand on the south edge, one at each end, mirrored
  so that their pin edges face the parity logic between them. SRAM 0 stands
  against the inner edge. Only M2 and M4 run east to west inside a slice and
  both are blocked by the SRAMs, so every net between an end and the middle
  passes the 15.6 um strip north of them. Side by side in the middle they
  block M2 and M4 over the encoder, and global routing overflowed about
  107,000 times (128,000 with their pin edges facing out).
- The 310 pins for the spine (``pl_``, ``cmd_``, ``st_``, ``mig_``, clock,
  reset and scan) take every M4 track of the inner edge in that strip, so
  that their nets run straight east. The clock pin is 57.0 um above the
  south edge. With the pins at the middle of the edge, the nets of those
  beside SRAM 0 overflowed the narrow column west of it. The 42 egress pins
  lie on the outer edge, one every 0.144 um.

Spine, 96.2 um wide and 279.7 um tall:

- The first plan gave about 58 um for 16,000 cells, an estimate that left out
  the spine's 11,300 flops and the 47,000 cells of its 64-way selection,
  staging control and eight dispatch engines. The corrected plan is about
  60,000 cells, and at 56% of its scan netlist the flow sets the spine to
  96.2 um.
- The four banks stand in two columns of two at the north end, with their pin
  edges facing a logic channel between the columns.
- The channel table, deadline tracker, arbiter, AXI registers and clock root
  lie in the south.

Pool, 534.9 um by 279.7 um:

- Four slices stack on each side.
- The width is 2 x 216.1 + 96.2 um plus a strip along the east and west edges
  for the egress port buffers.
- Slice k + 4 is the mirror image (MY) of slice k.

Slices route on M1 to M5 and keep their supply pins on M5. The top routes
signals on M1 to M7 and its power on M8 and M9.

The placed figures below come from the first placement of each level at the
freeze (runs/slice_first_placement.rst, runs/pool_first_placement.rst); the
later runs are in runs/runs.rst. Placement ran with ideal clocks and the SRAM views are typical
only, so every timing figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice
     - pool
   * - worst setup slack at SS
     - +31.1 ps
     - -166.7 ps
   * - total negative slack
     - 0
     - -108.5 ns
   * - failing endpoints
     - 0
     - 1,161
   * - placed utilization
     - 58.4%
     -
   * - SLVT share of cells
     - 15.2%
     -
   * - global route overflows
     - 62
     - 22,715, over the east bank column

At that placement the pool failed setup and overflowed the global route over
the east bank column, even before the clock tree added its skew.

Slice port budgets
------------------

The slice is timed on its own against these budgets, which give the part of
the 976.6 ps period spent outside the slice.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - ports
     - outside
     - inside
     - outside budget made up of
   * - spine side, in and out
     - 300 ps
     - 647 ps
     - spine flop clock to output 50 to 120 ps, up to 60 um of wire with two
       buffers about 80 ps, setup 33 ps, up to 100 ps of skew between levels
   * - ``eg_``, in and out
     - 630 ps
     - 317 ps
     - the pool's egress budget of 490 ps, port buffer and strip 40 ps, skew
       100 ps
   * - ``scan_*``
     - half the period
     -
     -

``rst_n`` is the one slice port that the slice does not register. It goes
straight to the slice's flops, and its spine-side budget absorbs the missing
register.

Clocking
--------

The clock enters at the south end of the spine, where the root holds eight
clock gates, one per slice. A gate stops its whole slice tree when the spine
has no work for that slice and ``st_clk_req`` is low. The enable is forced on
during reset and in test mode. Each gate drives
its own buffered trunk up the spine to the slice's clock pin on its inner
edge, and the trunks are balanced so that all eight pins see the
same latency. The spine's own flops are gated by synthesis. ``axi_clk`` comes
from the divider in the root and runs its own tree, which a mux feeds from
``clk`` in test mode. SRAM clock pins are clocked earlier than the flops
beside them, so that their inputs meet the 50 ps hold without buffer chains.

The clock plan, *Clock plan of the Izmir-CWA pool*, gives the root, the
gates, the trunks and the measured insertion at each slice clock pin and
SRAM clock pin. The derivation of its targets follows here.

Clock budget derivation
~~~~~~~~~~~~~~~~~~~~~~~

The derivation behind the targets of the clock plan. The measured figures
are in the clock plan.

The path that bounds everything is the trunk from the ``clk`` port at the
south edge to the pin of slice 0 (and of its mirror, slice 4): about 272 um
in a straight line and 305 um along the trunk's L, wherever the root stands
along the spine. We budget it first, at SS (0.63 V, 100 C), counted from the
``clk`` port, and derive the rest from it:

- The port's driving cell and the root net bring ``clk`` to the gates in
  about 40 ps, and the gate takes about 30 ps.
- Six repeater stages of about 50 um take about 27 ps each with the tree
  stage's M5 wire estimate, and the last hop into the pin about 20 ps. The
  aim is 200 ps at the pin of slice 0. The stages above add up to about
  250 ps, and that is what the tree stage measures.
- The slice's view puts its latest flop 292.6 ps behind its pin, and its
  flops spread over about 60 ps (58.5 ps in each slice, third build, flat).
  The slice flops therefore stand between the pin plus 233 ps and the pin
  plus 293 ps. The slice tree was planned to come down to about 260 ps from
  its pin to its latest flop. The seventh slice run's BUFx16f and BUFx24
  tree read 241.8 ps from the port at the tree stage but 338.6 ps routed
  (275.9 to 338.6 ps, 62.6 ps of spread), and its view puts the latest flop
  about 297 ps behind the pin, so the plan keeps the present figure.
- The latest ``clk`` flop must stay 25 ps below the 595 ps limit, for
  legalization and routing. With the present view the trunk may take up to
  277 ps, and with the planned slice tree 310 ps.
- The spine's flops are centred on the slice flops by the line at the
  spine's root, which is sized from the slice latency, and never the other
  way round. With 60 ps of spread in the slices and at most 80 ps in the
  spine, all ``clk`` flops then lie within 100 ps of each other.
- The payload banks and the channel table are clocked 110 ps ahead of the
  spine's mean (SRAM clock pins, below).
- The divider flop hangs on the root line's tap that brings the AXI
  registers nearest the spine's mean, with delay buffers in front of it
  where no tap is late enough.

The limits are 595 ps for the core clock and 714 ps for the AXI clock. Skew
must stay within 80 ps among the flops of a slice or of the spine, and within
100 ps across the two levels. SRAM clock pins are left out of the skew, since
they are placed early on purpose and are held to their own targets. The
divider flop is left out too: it starts the AXI tree and sits on the root
line, and it is no longer on a port path.

SRAM clock pins, derivation
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every SRAM input needs 50 ps of hold at every corner, and its inputs come from
a register placed right before the macro. At FF, with 5% derates on the clock
and data paths, 8 ps of hold uncertainty, a clock-to-output of 30 ps and flops
at about 190 ps, the SRAM clock must arrive at least about 45 ps before the
flops beside it. The read side sets the other bound. The SRAM output (218 ps,
less 10% for the typical-only view) must not reach the next flop before that
flop's own hold, which allows the SRAM clock to be up to about 170 ps early at
FF. An early SRAM clock also gives the read path into the parity register more
time.

Inside a slice the SRAM pins cannot be much earlier than the slice pin itself.
We therefore clock the SRAM pins 110 ps ahead of the flops at SS, which scales
to about 60 ps at FF.

Port registers, derivation
^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off counts every port budget from the mean clock arrival at the
registers of the level, and holds each port register within 5% of the period
(48.8 ps for ``clk``, 97.7 ps for ``axi_clk``) of that mean at every corner.
The absolute insertion therefore does not eat the ingress and egress
budgets, and the chip matches it at ``clk`` (integration notes). The first
plan clocked the port registers early (300 ps for egress, 320 ps for
ingress, derived from pin timing), which the 5% rule does not allow. Every
port register stays on the balanced trees instead. ``axi_clk_sync`` goes to
a flop of the spine's tree, not to the divider flop, which stands on the
root line (375.2 ps from the port registers' mean in the third build's
sign-off).

Other constraints on the targets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- About 1,450 register bits (``ENABLE`` and ``SIDE`` into their core copy,
  ``OFFSET``, ``URGENCY``, ``NOW``) cross from ``axi_clk`` to ``clk`` in one
  core cycle. The AXI tree is balanced to the spine's flops, to avoid adding
  hold delay to every one of them.
- The spine-side register of each slice port is kept at the insertion of the
  slice's port register. At FF with 5% OCV on about 170 ps of clock path that
  the two do not share, the hold margin is only the clock-to-output of about
  30 ps.
- Hold buffers must stay under 10% of cell area. Both points above and the
  early SRAM pins serve that limit.

Once the levels are routed, the clock targets check (``tests/targets``) and
sign-off's ``clocks`` check measure insertion at every slice clock pin and
SRAM clock pin and the skew within each level and across levels, from the
flat timing run.


Power
-----

The top's grid is an M8 and M9 mesh fed from the chip's bumps, which we assume
lie on a regular 50 um pitch for each rail, VSS half a pitch from VDD in both
directions, each with a 16 um pad. The sign-off configuration lists their feed
points as the grid's sources (``make pool-bumps`` writes them from the power
stage's grid): a bump feeds each M9 strap of its rail under its pad, at the
pad's centre line, and a bump with none under its pad feeds the nearest one.
The bump grid is taken from the pool's south-west corner, VDD at multiples
of 50 um in both directions and VSS 25 um off in both. The M9 straps, 2.0 um
wide (the layer's widest), alternate between the rails every 5 um, VSS first
at 5 um, so that a strap of each rail runs under the centre of every bump of
that rail. With pairs of straps every 43.2 um (tenth pool run), no VDD strap
lay under the bumps nearest the spine's centre line, and the channel table's
register file at its south end read 9.60% of drop. The M8 straps, 2.0 um
wide, form a pair every 5.4 um, and the spine's M5 straps, 0.216 um wide, a
pair every 2.7 um: on the twelfth pool run's placement and power the drop
was spread over the whole pool (2.6% on average) and was set by M8, and this
grid brings it from 6.08% to 2.08% on VDD and 2.14% on VSS (the grid study,
runs/pool_grid_study.rst). Built in the eighteenth pool run, it reads 2.02%
on VDD and 2.13% on VSS at sign-off, still over the 2% of the top. The mesh reaches the spine's own
grid and each slice's M5 supply pins. A slice has M1 and M2 rails and M4 and M5 straps, and the straps
also cross the M4 supply pins of its SRAMs.

The 3% static drop allowed per rail is split into 1% inside a slice and 2% at
the top, since the drops of the two levels add. Each SRAM is counted at
2 mW at full rate, which is an estimate. Standard-cell power comes from the
activity of the pool bench's workload run.

Idle standard-cell power is measured over the spine and all eight slices
(``make checks-idle-power``). The pool bench runs on the routed netlists, with
the slice's netlist under each slice instance, in Verilator on zero-delay cell
models made from the kit's Liberty. It writes SAIF for every cell pin over two
windows: the idle run's, from its figure ``idle_start_ns`` to ``idle_end_ns``
(about 4,000 cycles), and the workload run's first window, 12,000 cycles of
word-by-word round robin after 4,000 of warm-up.
OpenSTA reads each onto the flat netlist with both levels' SPEF at the typical
corner, and sums the power of the standard cells in the spine and in each
slice. SRAMs are reported apart. The ratio of the two sums must not exceed 15%,
and at least 95% of the cell pins of every part must carry simulated activity.
On the pool's third build and the slice's sixth routed run the check reads
13.07 mW in idle against 176.34 mW in the workload (7.41%). The spine draws
11.83 mW of it, and each slice 0.16 mW of leakage with its clock stopped.

Test
----

The pool has two modes, functional and scan shift. In shift ``test_mode`` and
``scan_en`` are 1 and ``clk`` runs at 100 MHz. With ``test_mode`` high the AXI
tree takes ``clk`` through the test mux, the reset synchronizers pass the
reset pins straight through, and every clock gate is open. The flops of the
reset synchronizers, the divider flop and the eight slice gate enable flops
are on no chain: the scan stage keeps every flop of the clock root off the
chains. The enable flops therefore capture nothing in test, and the logic
that feeds ``slice_clk_en`` is observed only through the slice clocks; this
is a loss of test coverage that the flow's scan report lists (17 flops kept
off the chains in ``pool-place``).

There are 10 chains. Chain k runs through slice k for k = 0 to 7, and chains 8
and 9 run through the spine. All other flops are scan flops. The scan flops of
ASAP7 have only an inverted output, so a chain may invert. In the flow runs
``slice-place`` and ``pool-place`` the scan stage gives each slice chain
5,799 flops and each spine chain 5,451, and every chain inverts.

Size
----

Cell counts after the flow's synthesis (``make slice-synth`` and
``make pool-synth`` on the frozen RTL):

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - level
     - cells
     - flops
     - against
   * - slice
     - 27,861 (25,224 logic without buffers and ties), 21 clock gates;
       3,876 um2 of cells and 3,112 um2 of SRAMs
     - 5,799
     - estimate 23,000
   * - spine
     - 65,990 (60,158 logic without buffers and ties), 331 clock gates;
       8,568 um2 of cells and 5,792 um2 of SRAMs
     - 11,342
     - planned about 60,000 (corrected from 16,000), sign-off bar 120,000

The largest spine parts are the deadline tracker (about 13,900 cells), the
payload store (about 11,500), the dispatch engines (about 8,500), the arbiter
(about 7,200), the slice port registers (about 4,700) and the channel flags
(about 4,400). The first plan's 16,000 left out the flops and the 64-way
selection, staging control and dispatch engines, and the plan is now about
60,000 spine cells. With eight slices of about 28,000 cells and the tree and
repair buffers, the pool comes to about 287,000 placed cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that registers each slice gate's enable
beside the gate (Clocking). Later RTL changes need a reason from a report, a
review finding or a failing test; the ingress rate (Open items) is such a
failing test. Coverage of both levels runs in CI from the freeze on.

The outlines that the utilization targets give come from the scan netlist on
the floorplan, before placement and repair add buffers (``make
checks-utilization`` on ``scan.odb`` of each level):

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - region
     - measured area
     - now
     - outline at the target
   * - slice core
     - 4,180.2 um2 of cells with the scan flops, 41.6 um2 of taps,
       3,112.2 um2 of SRAMs
     - 57.1% of 201.6 x 63.7 um
     - 54%: 13,581 um2, 213.1 um of core at the same 63.7 um height, a die
       of about 215.3 x 64.8 um
   * - spine
     - 9,016.3 um2 of cells, 160.7 um2 of taps, 5,852.0 um2 of SRAMs
     - 53.3% of 102.4 x 275.4 um
     - 56%: 26,838 um2, 97.5 um of width at the same 275.4 um height

Both floorplans now add the area that scan insertion will add to the
synthesized area before they size the outline. In the sixth slice run and
the pool's third build, the slice core is 213.894 x 63.72 um (die 216.054 x
64.8 um) at 53.83%, and the spine is 96.228 um wide at 56.17% (``make
checks-utilization`` on ``scan.odb``); ``make floorplan-check`` passes at
both levels.

RTL changes after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The dispatch engines send a payload read request from flops, a cycle
  after its decision (the reason: the pool's second clock-tree build, whose
  worst path ran from the decision through the payload store's lookup, 20
  cells and 1,453 ps at SS against the 976.6 ps period). The pool bench
  passes; its ingress figure went from 121.83 to 120.36 bits a cycle.
- The slice input's check that the spine never has a third word in flight
  starts once the slice has seen its reset (the reason: the pool's
  gate-level runs failed at their first clock edge, where the spine's reset
  register reads its power-up value). The check's flag is removed with the
  check in synthesis; the slice's sign-off passed again on the changed RTL
  and the same layout, and the pool's gate-level runs pass.
- The same check stops in test mode until the next reset (the reason: the
  pool's gate-level idle runs of the tenth pool run failed at it in four of
  four seeds while the chains shifted, since the spine's port registers
  carry scan data then). ``test_mode`` drives only the check, which
  synthesis removes; the slice's sign-off passed again on the same layout
  and the pool's gate-level runs pass 18 of 18.
- The slice takes PARK_RESTORE on the free command code 7, and the dispatch
  engines pick a slice's next channel early and make idle slices wait before
  short visits (Visit handover and Visit length). The reason is the failing
  ingress goal: the workload run gave 120.36 bits a cycle against 128. The
  change brings it to 122.24 (Budgets), still short of the goal.
- A START granted to a slice whose visit is still running needs two free
  slots, one for the running visit's park and one for the new codeword (the
  reason: a review of the handover change showed an early pick of a new
  codeword in a slice holding 15 contexts, whose START then had no slot).
  The pool bench passed, and the workload run of that time gave 122.24 bits
  a cycle (121.61 over seeds 1 to 4).
- The AXI divider registers ``axi_clk_sync`` before it acts on it, one core
  cycle later (the reason: the pool's third sign-off run, where the divider
  flop that sampled the port sat at the clock root, 375.2 ps from the mean
  of the port registers against a 48.8 ps window). The divider flop starts
  the AXI tree and stays early; the new register is a sink of the spine's
  tree. The interface document gives the new timing.
- The payload store takes the incoming word every cycle and uses it only
  behind its valid flag (the reason: the pool's third sign-off run, whose
  worst setup path, -338.4 ps, ran from the ingress head's slot through 24
  cells into the enable of the clock gate of that register).
- The dispatch engines keep one-hot copies of their visit and next channels,
  written with the binary registers, and look up the channel enables
  through them; the staged counts of the visit's and the next grant's
  channels are counted copies (Visit handover). The visit's
  codeword-end test, the closing visit's zero count and the staged count's
  bounds are flags written together with the registers they test, and a
  read's pop is decided for both candidates before the choice (the reason:
  the pool's fifth build at global route, whose worst spine setup paths after
  the ingress ran from these registers through the 64-way lookups into the
  engines' decisions and clock-gate enables, -65 to -170 ps at SS).
  The copies add 128 flops to each engine, 1,024 in the spine. Assertions
  hold each copy and flag equal to its register. Every port
  behaves as before in every cycle, and the pool bench prints the same
  figures (122.24 bits a cycle).
- The ingress keeps each buffer entry's channel also as a one-hot vector,
  looks up the enable and the full flags of both entries from flops, and
  lets the read slot pick between the two results at the end. The entry at
  the write slot is written in every cycle in which the registered ready is
  high, whether or not a word is taken. That slot is always free then, so
  the pool's ports see the same behaviour in every cycle (the reason: the
  pool's fifth build at global route, whose worst setup paths, -190 ps, ran
  from the read slot through the 64-way lookups into the occupancy and
  ``ready_q``, and a second class, -160 ps, from ``in_valid`` into the
  enable of the clock gate of the entry registers). The pool bench passes
  and prints the same figures as before the change (122.24 bits a cycle).
- The dispatch engines make their command choice for each of the eight
  values of three late terms, the visit's staged-word test and the dead
  flags of the visit and the next grant, which come from the channel
  enables. These terms then select among the eight results in the last
  multiplexers. The read requests are formed in the same way for the dead
  flags and for the issue of the next command, and each request then takes
  its own channel's staged-word flag at the end. A grant's cancel no longer
  waits on the take of its table read, which a dead grant never sends (the
  reason: the pool's eighth run, SS setup with placement parasitics after
  the clock tree, whose spine paths ran from the staged-word counts and the
  AXI channel enables through the lookups and the whole decision into the
  command registers, -54 ps at worst). Assertions hold each reduced term equal to the one it stands
  for. Every port behaves as before in every cycle, and the pool bench
  prints the same figures (122.24 bits a cycle).
- The channel table registers the update that it hands to the channel flags
  (its valid and the modified entry, beside ``s2_new``), and the flags decode
  it once for all channels. A claim reaches the flags as two one-hot vectors,
  the granted channel and the lowest discard candidate, so the late grant
  only selects between them, and each drain count picks among counts
  prepared from its flops. The table's request arbiter picks its port as a
  one-hot vector and selects the request's fields by AND-OR. The reason is
  the pool's eighth run, after its clock tree and setup repair, whose worst
  setup paths ran from the table's update kind through the update decode into
  every channel's ``remaining`` register (-58 ps at SS) and from the AXI
  registers through the grant into the drain counts and the table's S0
  registers (-38 to -15 ps). The registered update adds 16 flops. Assertions
  hold it and the one-hot candidate equal to what they stand for. Every port
  behaves as before in every cycle, and the pool bench prints the same
  figures (122.24 bits a cycle).
- The payload store registers each slice's target bank with the target's
  position, and a bank that writes in a cycle drops its grant after the
  arbitration instead of masking the requests before it (the reason: the
  tenth pool run's sign-off after its ECO, whose worst setup paths, -83.6 ps
  at SS and SLVT from end to end, ran from the placed word's bank and from
  the target positions through the bank adder, the request masks and the
  round-robin pick into ``pop_channel``). The registered bank adds 16 flops,
  and an assertion holds it equal to the bank of the target's channel and
  position while the lookup is valid. Every port behaves as before in every
  cycle: the pool bench's run logs are the same as before the change, line
  for line, with 122.24 bits a cycle.
- The AXI reset synchronizer's clean copy is cleared while the AXI clock
  is held stopped, and the dispatch engines reset their one-hot channel
  copies and their next grant's word count (the reason: the pool's
  four-state run on the twelfth pool run's final netlists, where every
  slice output stayed unknown after reset). The clean copy changes only on
  AXI edges, and the AXI clock stops while both resets are low, so the AXI
  registers took one step out of reset at the first AXI edge after the
  release, and the time base could start from a stale ``NOW`` load. The
  engines' registers are don't-care while their valid flags are low, but
  the gates of the late select and of the word count's next value carried
  their power-up value into the commands. The resets add 1,080 reset terms
  and about 2,100 cells to the spine's synthesis (75,436 cells); the pool
  bench prints the same figures (122.24 bits a cycle). The reset of
  ``next_onehot`` lies on the grant's path into it, the worst at the
  fourteenth pool run's placement (-81.5 ps with ideal clocks, against
  -20.5 ps before); without it the gate-level run takes no word.
- The engines' ``next_onehot`` is loaded in a process of its own without
  reset, and a core reset sets ``next_killed`` instead of clearing it (the
  reason: the fourteenth pool run's placement, whose worst setup endpoints,
  -81.5 ps at SS, were all bits of the copy behind the reset gate above).
  The grant now reaches the copy through the load multiplexer alone. The
  copy is written outside the reset branch, because a register that the
  branch only leaves out holds through reset, which puts ``rst_n`` into its
  enable. A grant register that has held no grant since reset counts as
  dead, so ``next_dead`` is 1 there, as it was with the cleared copy, and
  stays known in the gate-level run while the copy holds its power-up value.
  In the spine's synthesis no reset term is left in the copy's input cone,
  and its longest path from the arbiter's ``best_channel`` goes from 20 to
  18 cells (75,510 cells). Every port behaves as before in every cycle: the
  pool bench's run logs are the same, line for line, with 122.24 bits a
  cycle, and the four-state run on the resynthesized spine with the slice's
  final netlist takes 120 words, sends 176 and reads STATUS 0x00000001, with
  only the slices' ``scan_out`` unknown.
- The ingress judges a word's channel enable in the cycle in which the word
  is taken. Each buffer entry keeps a flag, set at the write from the enable
  of ``in_channel`` and cleared in any cycle in which the entry's channel is
  disabled while it waits, and the head is dropped unless the flag and the
  present enable are both set. The enable was looked up when the entry
  reached the read slot, so a word held behind a full area, or taken in the
  core cycle before an ``ENABLE`` write reached the core, joined the
  channel's next stream (the reason: the ``disable`` run's parts ``held
  enable`` and ``enable across a stream``, which failed on the RTL before).
- The START balance counts a slice's running visit until its ``EV_PARKED``,
  and a context that PARK_RESTORE parks until its own ``EV_PARKED``. The
  context being parked was counted nowhere from PARK to ``EV_PARKED``, the
  window in which the slice asks for its next grant, so four STARTs could go
  to one slice while the others of its side held one context each (the
  reason: the ``credits`` run's part ``start spread``). The spine
  synthesizes to 74,381 cells, and the pool bench passes.
- The core reads ``ENABLE`` and ``SIDE`` from a copy on ``clk``, one core
  cycle after the AXI registers, inside the window that the interface gives
  a write to either. From the AXI registers, whose clock passes the
  divider, the channel enables ran through the arbiter's pick into every
  channel's drain counter, 978 ps of logic from the AXI register's clock
  pin in the sixteenth pool run's global route (-25.1 ps at SS). The pool
  bench passes with the copy.
- The dispatch engines count the staged words of their visit's and next
  grant's channels instead of selecting them out of the 64 counts: dispatch
  selects the count of the channel granted in the previous cycle once, and
  each engine follows the payload store's writes and pops of its two
  channels from there (Visit handover). Eight selections of one 5-bit count
  and eight of one staged-word flag out of 64, all fed by the same 320 bits,
  were the densest logic of the spine: the seventeenth and eighteenth pool
  runs' detailed routes kept their last markers among their AND-OR cells
  below the bank columns. The spine synthesizes to 74,049 cells (74,969
  before); the pool bench's run logs are the same, line for line.

Verification
------------

The interface document and this specification come first. The Python
reference model is bit-exact for both codes and writes the test vectors under
``tests/cases/``. Each level has a self-checking testbench written from the
specification by someone other than the RTL's author. Each bench computes the
expected coded bits with its own reference and checks every egress word.

Slice bench runs: ``basic`` (two packed codewords back to back), ``parks``
(every visit length and residue), ``migrate``, ``credits``, ``abort``,
``reset``, ``latency``, ``events`` and ``park_restore`` (contexts written by
PARK_RESTORE against those of a plain PARK, and handovers at every residue).

Pool bench runs: ``workload`` (all 64 channels under sixteen traffic
patterns, each from a reset with 4,000 cycles of warm-up and then 20,000
cycles under each of three seeds, with and without timing events and
OFFSETs, credits returned 1 to 20 cycles after their words, and at least one
codeword from every channel in each; the bench keeps the traffic rule and
fails on a word that breaks it; ``+seeds=N`` runs more seeds, and
``+pattern=P +seed=S +seeds=1`` one pattern under one seed from a core reset,
which ``tests/bench/workload_seeds.py`` runs for many seeds side by side), ``idle``, ``core_reset``, ``axi_reset``, ``disable`` (then every
slice aborting a running visit, and each encoding whole codewords after it,
then a discard in an idle slice whose last visit was aborted in its tail and
whose pick was given back, then a word for a disabled channel held behind a
full area while the channel is enabled, or disabled and enabled again, and
one word a cycle for a channel across the write of its enable), ``deadlines`` (then the order in which channels
of known deadline ranks are served, the tail pick, and a single free slice
that must serve a channel whose earliest deadline was followed by events for
other channels a visit ahead of a channel with a later deadline), ``credits`` (then a channel parked in a
slice held on its egress going on in another slice after migration, a
codeword begun in one slice and finished in another, its parity checked
against the reference encoder, and new codewords of a side offered while
three of its slices are held and the fourth holds two parked contexts), ``axi`` and ``handover`` (a
PARK_RESTORE undisturbed, then with a disable of the picked channel, an AXI reset and a migration request each swept
across the pick window, then an early pick in a west slice while the running channel keeps receiving a word every
6 cycles, swept over the pick's phase, where every word that the running visit carries must have been taken within
64 cycles of the next channel's word).

The slice figures come from the slice bench run through sign-off's bench
check, and the ingress figure from the pool bench. The pool bench prints the
ingress figure and does not fail on it: sign-off's goal holds it to 128.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - bench and run
     - limit
     - measured
   * - ``tail_latency_cycles``
     - slice, ``latency``
     - at most 100
     - 82 (81 to 85 over runs)
   * - ``park_restore_cycles``
     - slice, ``latency``
     - at most 20
     - 13 (park 6, restore 7). PARK_RESTORE takes 12 to its
       ``EV_RESTORED``, with ``EV_PARKED`` at 6
   * - codeword period
     - slice, ``latency``
     - at most 675
     - 668
   * - ``ingress_bits_per_cycle``
     - pool, ``workload``, one seed a run (``tests/bench/workload_seeds.py``)
     - at least 128
     - 96.55, open: the lowest 12,000-cycle window found over 1,024 seeds,
       each from a core reset, of runs of 1 to 5 words on random channels
       of alternate sides, an event every 7 cycles up to 3,000 ticks ahead,
       OFFSETs up to 4,095 and every credit returned 20 cycles after its
       word (pattern 16, seed 237). The next lowest pattern gives 97.51 over
       1,024 seeds; without events the patterns give 108.31 and more
   * - ``visit_cost_cycles``, ``visit_words``
     - pool, ``workload``
     - none, the budget allows 2.0 cycles a word
     - 18.39 cycles and 5.33 words a visit, over every pattern's measured
       cycles

Sign-off's function checks of the slice measure 99.6% line and 99.4% branch
coverage, and the slice bench catches 29 of the 30 mutants over all modules
and all 20 in control logic (tenth slice run). The pool bench caught 28 of
30 and 19 of 20 in control logic in its last mutant run; the survivors are
listed in the README.

The workload run also gives the activity for power, and the idle run gives
the idle power.

Context ownership is model-checked in Murphi (``make model``). One model covers
the messages between the spine and two slices of one side for two channels:
start, park, restore, migration, drain, abort, discard, disable and core
reset. The other follows the channel-table pipeline cycle by cycle with its
forwarding paths. Both check ownership, data, order and deadlock. Their size,
run time, what they leave out and every counterexample are in the
model-checking notes.

Our own scripts add a scan shift through every chain (``tests/scan``), a
four-state Icarus run in which no control output is unknown after reset
(``tests/xprop``), the floorplan check (``tests/floorplan``), and the targets
that sign-off does not measure (``tests/targets``). Every finding of the
design reviews has a test or run, listed in the design review table.

Open items
----------

- The ingress rate misses 128 bits a cycle under every traffic pattern of
  the workload run: 96.55 at the lowest 12,000-cycle window found over
  1,024 seeds, under runs of 1 to 5 words on random channels of alternate
  sides with timing events, OFFSETs and credits returned 20 cycles after
  their words, and 108.31 and more without events. Full channels wait for the busy slices that hold their contexts
  (Budgets).
- The spine is twice the locked plan (Size).
- The sign-off state of each level is kept in the README and in the pending
  list of the sign-off configuration.
