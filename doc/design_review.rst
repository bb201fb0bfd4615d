Design review of the Izmir-CWA plan
===================================

Before design work the plan was reviewed by reviewers who had no part in it and
worked from the requirements and the plan alone. They worked concrete cases
through it and reported only faults that they could show. The first review
found twelve faults in three passes, looking in turn at ordinary operation, at
limits and mode changes, and at budgets. A second review of the revised plan
found six more. Later changes to the architecture were reviewed in the same
way: the changes after the first full pass (six faults) and the visit handover
that followed them (eleven). Every fault is fixed or answered with the reason
why no fix is needed, none by easing a requirement, and each is covered by the
test or run named below. A row marked open names a run that still fails or a
case that is not written yet.

Test names give the bench and its ``+test=`` run. The pool bench is
``cwa_pool_tb`` and the slice bench ``cwa_slice_tb``. Flow runs are named by
their make target, our own checks by their folder under ``tests/``, and
sign-off checks by their name. The cases of the pool bench's ``handover`` run
are named by their kind.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the fill level kept in the table SRAM, the ingress needs one
       update a cycle and dispatch up to 1.5 more, against one write port.
       The ingress falls to about 60 bits a cycle, and the arbiter cannot read
       64 fill levels through one read port.
     - high
     - Write and read pointers of every channel in flops. The table keeps
       only per-visit state.
     - pool bench, run ``workload``, all 64 channels (figure
       ``ingress_bits_per_cycle``). Open, since the run misses 128 bits a
       cycle under short runs.
   * - 2
     - A grant on one staged word gives 5 fold cycles against up to 20 of park
       and restore. Twenty such channels take every slice at 40 bits a cycle,
       and the rest fill their areas and hold ``in_ready`` low.
     - high
     - Eligible at 12 staged words, or with the rest of the codeword, or
       with an urgent deadline. Budget derived in the specification.
     - * pool bench, run ``workload`` (figure ``ingress_bits_per_cycle``),
         open as in item 1
       * pool bench, run ``deadlines`` (an urgent channel below 12 words is
         served)
   * - 3
     - Strict EDF gives a freed slice a channel parked in another slice 7
       times in 8. Most restores become migrations of about 32 cycles, and
       the rate falls to 122.6 bits a cycle.
     - medium
     - A parked channel is granted only in its own slice. Migration only
       rebalances an idle slice or one short of slots.
     - * pool bench, runs ``workload`` (rate open as in item 1) and
         ``credits``
       * slice bench, run ``migrate``
   * - 4
     - Channel 5 parks in slice 0 with words 198 to 200 waiting for credits.
       Slice 1 restores it and sends word 201 first, and a later grant to a
       west slice sends the rest to the wrong mappers.
     - high
     - Each channel has a side (``SIDE``) and runs only on that side. It is
       not granted while another slice still holds its queued words.
     - * pool bench, run ``credits`` (withheld credits and a forced move,
         order per channel and side)
       * ownership model
   * - 5
     - At W = 24 a word is five chunks and 8 bits, so a park can leave up to
       23 unfolded bits and a part-filled egress word. The context held
       neither.
     - medium
     - Both residues and their counts join the 2,048-bit context.
     - slice bench, run ``parks`` (visits of every word count mod 3)
   * - 6
     - From an all-ones start, channel 0 reads staged payload and a park in
       slice 7 slot 15. After a core reset alone, channel 3 resumes a slot
       that was reset.
     - high
     - All 64 table entries written empty after every core reset before
       ``in_ready`` rises. Free-slot masks in reset flops. Our SRAM models
       start unknown.
     - * pool bench, run ``core_reset``
       * four-state Icarus run (``tests/xprop``)
       * channel-table model
       * sign-off check ``gatesim`` (random and all-ones starts), which
         needs the final netlists
   * - 7
     - Channel 7 is disabled with 30 words queued. Its area fills, the 17th
       word waits and holds ``in_ready`` low for every channel. An AXI reset
       does this to all 64.
     - high
     - Words for a disabled channel are accepted, dropped and counted. The
       interface document states the longest run for one channel at full
       rate and what an AXI reset does.
     - pool bench, runs ``disable`` and ``axi_reset`` (the other channels
       keep their rate)
   * - 8
     - After a core reset every deadline reads 0. For half of each 2^20 wrap
       a channel without an event beats every real one, and deadlines spread
       over more than 2^19 make the compare intransitive.
     - medium
     - Deadline valid bit above the key, set by an event, cleared by reset,
       by disable and at 2^18 ticks behind the newest event.
     - pool bench, run ``deadlines`` (time wrap, channels without events, a
       channel whose events stop)
   * - 9
     - With scan flops in the divider, ``axi_clk`` follows the scan data. The
       last synchronizer stage resets its domain in mid-shift.
     - medium
     - Test mode feeds the AXI tree from ``clk`` and bypasses the
       synchronizers. Both are kept off the chains, with case analysis in
       the shift constraints and crossing entries per mode.
     - * scan shift through every chain (``tests/scan``)
       * sign-off check ``crossings`` in both modes
   * - 10
     - A credit pulse during a core reset is lost. A counter reset to full
       overruns the mapper, and one reset to 0 leaks credits and keeps
       ``st_clk_req`` high, so the slice tree never stops.
     - medium
     - Counter resets to the mapper depth of 16, and the mappers share
       ``rst_n`` (integration notes).
     - * pool bench, runs ``core_reset`` (credits and slice clock stop) and
         ``idle``
       * slice bench, run ``reset``
   * - 11
     - A 52 um spine is 14,456 um2. At 56% it leaves 2,243 um2 for cells after
       5,852 um2 of macros, 4,807 flops take 1,752 um2 of that, and the other
       11,000 cells would average 0.044 um2.
     - medium
     - Spine widened to about 58 um. Outlines set from measured areas at RTL
       freeze.
     - * flow run ``pool-place`` (area report)
       * utilization per region (``tests/floorplan`` and ``tests/targets``)
   * - 12
     - If W = 24 lands above 23,300 cells, "nearest 23,000" picks W = 20,
       whose 777-cycle codeword misses 675 and gives 126.9 bits a cycle.
     - medium
     - W is chosen from 24, 30, 36 and 40 only.
     - * trial synthesis run record, at W = 24 only, since a wider W only
         adds cells
       * slice bench, run ``latency`` (codeword period)

The first review also checked these and found them sound:

- W = 24 divides 360, 14,232 and 168.
- The 657-cycle codeword, and eight slices at 168.7 bits a cycle at the
  675-cycle limit.
- Tail latency of about 80 cycles, and park and restore in about 12.
- Bank capacity and load, the egress rate, and 128 slots for 64 contexts.
- The macro fit in the slice and the pins per edge.
- Port budgets with registered ports, the rotator path at about 500 ps, and
  the SRAM read path.
- Insertion delay of about 435 to 470 ps, which the second review revised
  for the port registers.
- Hold across the slice boundary at FF with OCV, and the IR split.
- An out-of-phase ``axi_clk_sync`` pulse keeps every AXI edge on a core edge.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With word n of every channel in bank n mod 4, one word to each of the
       64 channels in turn puts 64 writes in a row on one bank and holds it
       for 64 cycles.
     - high
     - Word n of channel c lies in bank (n + c) mod 4. Writes share one
       pipeline and win over reads in their bank.
     - pool bench, run ``workload``, which includes that order (figure
       ``ingress_bits_per_cycle``), open as in first review item 1
   * - 2
     - An AXI reset alone clears the channel settings asynchronously under
       running core logic. A core reset alone does the same to the core
       status that the AXI side reads.
     - high
     - Registers read across the domains are cleared by a reset request
       synchronized into their own domain and change only on clock edges.
       ``in_ready`` and the AXI ready and valid outputs go low at once, the
       egress outputs at the second rising edge of ``clk``.
     - * pool bench, runs ``axi_reset`` and ``core_reset`` (reset alone in
         mid-traffic, access in the first cycle after)
       * sign-off check ``crossings``
   * - 3
     - Where a codeword starts in a channel's stream was undefined, in normal
       running and after a disable.
     - high
     - Packed streams. A codeword is exactly 14,232 bits and the next starts
       on the following bit, and the boundary word goes to the slice twice
       with a start offset. A disable discards staged words and context, the
       first word after enable starts a codeword, and the mapper gets an
       abort word (first and last both high).
     - * pool bench, runs ``workload`` (every codeword checked against the
         packed stream) and ``disable``
       * slice bench, runs ``basic`` (offset 3) and ``abort``
   * - 4
     - With 450 ps of insertion at every flop, the egress output path has
       about 6 ps left against 490 ps of output delay, and ``in_ready`` about
       56 ps.
     - high
     - Insertion derived from the output budgets. Port registers at 300 to
       320 ps, slice clock pins earlier, mean of both levels at 340 ps (clock
       plan).
     - * clock targets (``tests/targets``) and flat timing
         (``make checks-flat-timing checks-flat-clock``)
       * sign-off check ``clocks`` at each level
       * open. The routed slice holds its flops 300.1 ps after its pin on
         average (sixth run, signed off). The flat run on the routed pool
         (third build) reads the latest slice flop at 677.2 ps against the
         595 ps limit and the spine's skew at 465.9 ps
         (``make checks-flat-clock``), so the target is missed.
   * - 5
     - A channel can wait at 11 staged words, leaving 5 of its 16 free, so a
       16-word burst for one channel stalls the ingress.
     - medium
     - An idle slice with no channel at 12 words takes one with fewer. The
       burst rule is at most 5 words in a row for one channel.
     - pool bench, run ``workload`` (runs of up to 5 words, figure
       ``ingress_bits_per_cycle``). Open, since the run misses 128 bits a
       cycle under runs of 1 to 5 words.
   * - 6
     - The urgency clause grants slices to channels with no payload, and the
       urgency margin had no time reference.
     - medium
     - The urgency clause needs at least one staged word. The tick counter
       ``NOW`` (every 5 core cycles, loadable over AXI) is the reference.
     - * pool bench, run ``deadlines`` (an urgent channel without staged
         words is not granted)
       * pool bench, run ``axi`` (``NOW``)

Review of the changes after the first full pass
-----------------------------------------------

The changes that followed the first full pass (the clock latency, the visit
handover and the spine size) were reviewed in the same way, from the
requirements, the revised plan and the measured figures of that pass. The
review found six faults. Four are fixed in the plan, and two are answered with
the reason why no fix is needed.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Moving the root along the spine does not shorten the path to slice 0,
       whose pin lies about 272 um from the ``clk`` port however the trunk is
       split. The balanced slice pins stay where they were, and slice flops
       land at about 590 to 730 ps.
     - high
     - The root is not moved for this. The path from the port to slice 0 is
       budgeted as a fast trunk of about 200 ps, the other pins are balanced
       up to it, the slice is hardened again with about 260 ps from its pin
       to its latest flop, and the spine tree is built into the slices'
       window.
     - * flat clock script on the final pool (``make checks-flat-clock``),
         every ``clk`` flop at most 595 ps at SS, skew within and across
         levels
       * sign-off check ``clocks`` at each level
   * - 14
     - A mean insertion of 480 ps, counted from the ideal edge at the
       ``clk`` port, leaves the egress outputs and ``in_ready`` 50 to 121 ps
       short of their budgets.
     - not a fault
     - No fix. Port budgets count from the mean clock arrival at the level's
       registers, so what must hold is the offset of the port registers from
       that mean, within 5% of the period. The integration notes give the
       latency that the chip must match at ``clk``.
     - * sign-off checks ``sdc`` and ``clocks`` (port skew) at the pool
       * output paths in the flat timing script (``make
         checks-flat-timing``)
   * - 15
     - The divider flop that samples ``axi_clk_sync`` stays at the root,
       about 390 ps ahead of the mean, and falls outside the window of the
       port registers.
     - low
     - ``axi_clk_sync`` is sampled by a flop on the balanced tree, and the
       divider checks the phase one cycle later.
     - * sign-off check ``clocks`` (port skew) at the pool
       * pool bench, runs ``axi`` (phase pulses in and out of phase) and
         ``axi_reset``
   * - 16
     - The throughput argument leaves out the 75 cycles of a codeword that
       carry no payload. A slice must finish a codeword every 889.5 cycles
       and encoding takes 668, so at about 16 visits a codeword a visit may
       cost at most 13.9 cycles. At 18 cycles the model gives 119.3 bits a
       cycle, close to the measured 120.36, and park plus restore alone
       takes 13.
     - high
     - The visit cost is cut and visits are lengthened. Dispatch picks the
       next channel early and sends one command that parks and restores
       back to back, and an idle slice waits a bounded time before it takes
       a channel below 12 words.
     - * pool bench, run ``workload`` (figures ``ingress_bits_per_cycle``,
         at least 128, and ``visit_cost_cycles``, with runs of up to 5
         words)
       * slice bench, runs ``park_restore`` and ``latency`` (figure
         ``park_restore_cycles`` through the combined command)
   * - 17
     - The early pick races a disable, an AXI reset and a migration. Slice 2
       runs A and is sent PARK A with RESTORE B, then B is disabled. A
       DISCARD frees slot 5 under a B being restored, or an ABORT naming B
       is dropped because A still runs, so B runs on while disabled.
     - high
     - The early pick counts as a grant. B owes a drain pulse and cannot be
       migrated, and a disable or AXI reset of B waits for the restore and
       then aborts it. The ownership model gets the combined command.
     - * ownership model with the combined command (``make model``)
       * pool bench, run ``handover``, kinds 1, 2 and 3 (a disable of the
         picked channel, an AXI reset and a migration pull, each swept over
         the handover with trials inside the pick window)
       * slice bench, run ``park_restore``
   * - 18
     - The corrected spine size relaxes a locked figure, and the stated cause
       (flops for per-channel state) leaves about 47,000 logic cells
       unexplained.
     - low
     - No fix. The requirements give the cell counts as estimates, and the
       function is unchanged after one reduction from 70,570 to 64,758
       cells. The plan now states both parts of the count, and no target is
       eased.
     - * flow run ``pool-synth`` (cell count) and sign-off check ``size``
       * run record *Spine size and path rework*

Review of the visit handover
----------------------------

The visit handover (the early pick, PARK_RESTORE and the bounded wait before
short visits) was reviewed in the same way, from the specification and the
interface document as changed. The review found eleven faults. Ten lay in the
documents and are fixed there, and one (item 24) also lay in the RTL.

Sign-off's design check forbids a bench that reaches inside the design, so
the pool bench arranges and judges these cases at the pool's ports alone. In
the ``handover`` run three east slices are held on their egress, so that
channels A and B both park in the fourth. Each kind sweeps its event over the
handover, in steps of 1 to 4 cycles near the pick, with one trial from a core
reset per step. A trial of kind 1, 2, 5 or 6 repeats the undisturbed one
(kind 0) exactly up to its event, so the undisturbed egress places the pick
window. The window opens 8 cycles after A's 28th egress word of the trial, by
which at most 2 of A's words can still be staged, and closes 5 cycles before
B's first word. Kind 3 takes the same marks from its own trial, because the
freed slice moves them. A trial is judged by the coded bits and the order of
every channel's words, the abort words, the port that each codeword leaves
on, and ``PARK_COUNT``, ``MIGRATE_COUNT`` and ``CODEWORD_COUNT``. Every kind
must meet its case in at least one trial.

Every kind but kind 4 was seen to fail on a broken copy of the RTL that
drops the rule it checks, run with the RTL's own assertions off:

- kinds 1 and 2: a picked channel disabled before its command leaves is
  never given back (no abort word for B, event inside the window)
- kinds 2 and 6: a channel disabled while its PARK_RESTORE is on the way is
  not recorded as parked, so it is never discarded (no abort word for A)
- kind 3: the migrator may take a picked channel (``MIGRATE_COUNT`` above
  the codewords that changed port, also with the copy broken during one
  trial inside the window alone)
- kind 5: the engine neither latches the disable of its picked channel nor
  gives the grant back while its visit runs (B's old context goes on with
  the new stream)
- kind 7: a migration claim does not make the channel busy (B's words on two
  ports in one cycle, wrong coded bits)

Two copies for item 19 were not caught: one that sends PARK or PARK_RESTORE
after a closing visit has taken its codeword's last word, and one whose
closing visit reads on past that word. The ports also do not show the order
of commands and events at a slice, its free slots, or a START with every
slot held, which only a monitor on the slice ports inside the pool could
check. These stay open below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The early request is checked when it is made, but the cap is taken at
       the pick. Words that arrive in between can carry the cap past the end
       of the codeword, and then no rule ended the visit.
     - high
     - The visit completes its codeword and ends with ``EV_DONE``, and the
       pick follows with RESTORE or START. PARK and PARK_RESTORE are never
       sent once the codeword's last word has been requested. The tail rule
       is written down.
     - * pool bench, run ``handover``, kind 4 (the three words that
         complete A's codeword, swept cycle by cycle over the pick. A's
         codeword closes in its visit with no park counted, or A parks
         before its end, and A's next codeword starts on the bit that
         follows.)
       * open: a cap that reaches past the end of the codeword was not
         produced at the ports, and neither broken copy for this item was
         caught
   * - 20
     - The rate arithmetic did not close. PARK_RESTORE alone cannot reach
       128 bits a cycle, and an expired wait costs its cycles from the same
       budget.
     - high
     - The budgets give the allowance a visit and the visits that 128 bits a
       cycle needs. The wait counts from the first unanswered request and
       never delays an early pick or a pick at PARK.
     - pool bench, run ``workload`` (figures ``ingress_bits_per_cycle``,
       ``visit_cost_cycles``, ``visit_words``). Open, since the rate is
       short of 128. The share of PARK_RESTORE handovers and the count of
       expired waits are not reported yet.
   * - 21
     - Channel B is picked, disabled and enabled again before the command
       leaves, then gets new words. B's old context is restored and goes on
       with the new stream, and no abort word is sent.
     - high
     - Any disable from the pick until its command leaves gives the grant
       back. A channel disabled since its last START is fresh: its parked
       context is only discarded, and its next codeword starts at offset 0.
     - * pool bench, run ``handover``, kind 5 (the free slice held on its
         egress so that B's command cannot leave, B disabled and enabled
         again while picked, one abort word, new codeword from bit 127) and
         kind 1 (disable alone, inside the pick window)
       * open: the same case with a pick of a new codeword whose table
         offset is not 0
   * - 22
     - An AXI reset lands between PARK_RESTORE and its ``EV_PARKED``. No rule
       covered the running channel, so its context could stay parked with
       its codeword open and its slot held.
     - medium
     - Disables are ruled by command. After PARK_RESTORE has left, the
       running channel is parked by it and discarded after ``EV_RESTORED``.
       The order under an AXI reset is given: ``EV_PARKED``,
       ``EV_RESTORED``, ABORT of the restored channel, then DISCARD of the
       parked one.
     - * pool bench, run ``handover``, kind 2 (AXI reset swept over the
         PARK_RESTORE, both abort words, every codeword closed) and kind 6
         (``ENABLE`` of A alone, one abort word for A after its whole visit,
         B's visit unharmed)
       * slice bench, run ``park_restore`` (the same commands at the slice)
       * open: the order of events and commands at the slice, and every
         slot free afterwards, which the pool's ports do not show
   * - 23
     - The migrator claims A just after its park, and A reaches 12 words in
       the next visit. The early pick takes A from a table entry that still
       names the old slot, and PARK_RESTORE names an empty slot.
     - medium
     - A grant, an early pick, a migration claim and a discard claim all
       make the channel busy until the table write that ends them. An
       engine sends its own visit's commands first.
     - * pool bench, run ``handover``, kind 7 (a freed slice pulls A while
         A gets 12 more words, coded bits, ``MIGRATE_COUNT`` equal to the
         port changes) and kind 3 (the pull swept over the pick)
       * open: the migration claim as its own step in the ownership model
   * - 24
     - A slice with 15 contexts picks a new codeword early. The running
       visit's park takes the last slot, and START has none.
     - medium
     - A slice whose visit runs takes a new codeword only with two free
       slots (RTL change after the freeze).
     - * assertion ``start_has_slot`` in dispatch, in every pool bench run
       * open: a directed case with one slice at 15 contexts. The ports
         show no free slots, so a START into a full slice shows only by its
         effects.
   * - 25
     - An early pick of a new codeword binds it to a busy slice while
       another slice of its side is idle.
     - medium
     - Not a fault of the RTL. The specification now states the rule: a
       slice that asks while its visit runs takes a new codeword only when
       no slice of its side is idle or waiting. Limiting early picks to
       parked channels lowered the workload figure, so it was not done.
     - open. An idle slice whose wait has run out takes the channel at its
       first word, so the ports show the rule only with a slice held inside
       its wait, which the bench cannot yet arrange.
   * - 26
     - Waiting slices scan again after every miss and can push an early pick
       past the end of its visit.
     - medium
     - No change. The order of requests is stated, and both remedies tried
       lowered the workload figure.
     - * pool bench, run ``workload`` (rate, open as in item 20)
       * open: a count of late picks, and a case with one side waiting
   * - 27
     - A channel passed over at 11 words during the wait takes 5 + 1 + 1
       words and stops the ingress with every slice of its side idle.
     - medium
     - No change. The specification states the stall of up to about 15
       cycles, which also arises without the wait when every slice of a side
       is busy. The traffic rule promises the rate, not the absence of
       stalls.
     - * pool bench, run ``workload`` (rate with the wait in place)
       * open: the 5 + 1 + 1 case
   * - 28
     - The ownership model parked only dry channels, but the cap parks a
       channel that may still have staged words.
     - medium
     - The model parks a visit with staged words after an early pick only.
     - * ownership model (``make model``)
       * open: variant runs that each drop the rule of item 21, 22 or 23
   * - 29
     - The latency figure, the event timing and the port table did not cover
       PARK_RESTORE.
     - low
     - The interface gives the ``cmd_slot`` of PARK_RESTORE, the larger of
       the two park and restore paths as the limit, and the restore after
       ``EV_PARKED``.
     - slice bench, runs ``latency`` (figure ``park_restore_cycles``) and
       ``park_restore``
