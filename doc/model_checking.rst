Model checking notes
====================

Two Murphi models check the parts of the pool where a channel's context and
its table entry can be lost, copied or reordered: the messages between the
spine and the slices, and the channel-table read-modify-write pipeline. Both
are in ``model/murphi`` and run with ``make model`` (Rumur, verifier compiled
with ``cc -O2 -mcx16``, two threads). The model as committed must report no
error. Each rule that a finding added can be undone by a change of the
model's constants, and each such flawed variant must report its own
counterexample, with the error text that ``mk/model.mk`` names for it, so
every run shows that each check can fail. A verifier that does not finish within 300 s fails the target.

The bit-exact reference model is in ``model/cwa_code.py`` and
``model/cwa_stream.py``, and ``make model-test`` runs its tests.

Results
-------

These figures come from one run of ``make model`` on this machine with two
verifier threads, while other jobs held the load average at 11 to 16 on its
15 cores. The whole target took 7 min 14 s, compiling included.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``ownership.m``
     - no error
     - 2,328,993
     - 21,030,766
     - 240 s
   * - ``ownership.m``, migration without the drain rule
     - order invariant fails
     - 28,710
     - 164,297
     - 1 s
   * - ``ownership.m``, a picked channel not busy
     - early-pick invariant fails
     - 87,055
     - 540,431
     - 4 s
   * - ``ownership.m``, a disabled pick aborted at once
     - no-abort-lost invariant fails
     - 121,100
     - 769,830
     - 7 s
   * - ``ownership.m``, one slot, a new channel picked with one free slot
     - START meets a full slice
     - 7,763
     - 38,808
     - 1 s
   * - ``channel_table.m``
     - no error
     - 473,740
     - 9,322,512
     - 29 s
   * - ``channel_table.m``, write presented from S3
     - data check fails
     - 1,265
     - 1,971
     - below 1 s
   * - ``channel_table.m``, pick read from the register file directly
     - pick check fails
     - 247
     - 416
     - below 1 s

State counts of a failing run vary between runs because the two threads
race to the first error. The ownership model runs at 80% of the 300 s limit
on a loaded machine, so any growth of it must come with a cut elsewhere.

Ownership model
---------------

The model holds the spine, two slices of one side and two channels, with the
slice command protocol of the interface. Each slice has a command and
payload path from the spine, kept in order, an ordered status path back
(events and drain pulses), its running visit, its two context slots, a
payload buffer and an egress queue with credits. The spine keeps the state of
each channel as the channel table would (where the context is, how much of the
codeword has been sent), the outstanding command and payload credits of each
slice, its count of used slots, and the drain pulses that each slice still
owes for each channel. A mapper observer takes the words that leave both
egress ports.

Any message that its receiver does not expect in its state is an error: a
START to a slice with a visit or no free slot, a RESTORE or MIGRATE_OUT of an
empty slot, a DISCARD of a slot holding another channel, a MIGRATE_IN with a
visit or payload held, a payload word with no visit, an event that the spine
did not ask for, an ``EV_DONE`` for a channel that the spine does not have
running in that slice, a drain pulse that no event owes, a PARK_RESTORE of
an empty slot and any command that reaches a slice before the restore of a
PARK_RESTORE has finished.

The environment can at any point enable or disable a channel, stage a
payload unit for an enabled channel, return an egress credit, apply an AXI
reset (every enabled channel disabled in one step) and apply a core reset.
The spine's choices are nondeterministic within the rules of the interface:
it may start any eligible channel on any free slice, restore a parked channel
in its own slice, park a running visit when its channel has run dry, and
migrate any parked context to an idle slice with a free slot.

The visit handover of the specification is modelled as follows:

- Early pick. While a slice runs channel A, whose staged units do not
  complete its codeword, the spine may pick channel B as the slice's next
  channel. B must be eligible for that slice as for any grant: parked in that
  slice, or new with a free slot besides the one that A will park into. From
  the pick B is busy, and A's visit is capped at the units staged at the
  pick. Units staged later wait for A's next visit.
- PARK_RESTORE. When A has sent its capped units and B is parked in the
  slice, the spine sends PARK_RESTORE with B's slot. The slice parks A in a
  slot other than B's, reports ``EV_PARKED`` and then restores B and reports
  ``EV_RESTORED``. The spine sends B's payload only after ``EV_PARKED`` and
  the next command only after ``EV_RESTORED``. Words that reach the slice
  before the restore has finished are held.
- Otherwise A ends with PARK (B new, or no pick) or with ABORT (A disabled),
  and the spine sends B's START or RESTORE when that visit's event arrives.
- A disable or AXI reset of B before PARK_RESTORE has left gives the pick
  back, and B is then discarded or closed like any other disabled channel.
  After PARK_RESTORE has left, the spine waits for ``EV_RESTORED`` and then
  sends ABORT. The migrator and the discard pass over a picked channel.
- An ABORT that names another channel than the running visit is handled as
  the slice behaviour of the specification states. The visit is left alone,
  and only ``EV_ABORTED`` and a drain pulse come back.

Properties:

- Ownership. A channel's context is held in at most one place (a running
  visit, a slot, a MIGRATE_OUT event in flight, the spine's migration buffer
  or a MIGRATE_IN in flight), and a context that the spine has parked is in
  the slot that the spine has recorded.
- Early pick. A context picked for a restore stays in the slot where it was
  picked until the slice restores it, so neither a migration nor a discard
  can take it in the pick window. The same holds from PARK_RESTORE or
  RESTORE to the slice's ``EV_RESTORED``.
- No abort is lost. A channel for which the spine holds no context (closed,
  or picked as a new channel) has no copy of its context anywhere in the
  pool.
- Data. Every payload unit that a slice folds continues its context, a
  parked context holds every unit sent for its codeword, and the mapper sees
  the words of each codeword complete, in order and once, or closed by an
  abort word. Only a disable or a core reset drops a codeword.
- Order. At most one slice holds a visit or queued egress words of a
  channel at any time. When nothing is in flight, every drain count is zero.
- No deadlock. From every reachable state the pool can reach a state with
  no command, message, queued word, pick or owed drain pulse, and a state in
  which every codeword has finished (both as Rumur liveness properties, that
  is, reachability from every state).

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - slices, all on one side
     - 2
     - 4 per side
   * - channels
     - 2
     - 64
   * - context slots per slice
     - 2, the fewest with which PARK_RESTORE can run
     - 16
   * - codeword
     - 2 payload units, one egress word each
     - 112 or 113 words in, 507 out
   * - payload credits per slice
     - 1
     - 2
   * - egress queue, drain markers included
     - 2 entries
     - sized by the slice
   * - egress credits per port
     - 1
     - 16
   * - command and payload path, status path
     - 2 entries each
     - one port register each way
   * - staged payload per channel
     - 1 unit
     - 16 words

What it leaves out
~~~~~~~~~~~~~~~~~~

- Cycle timing: latencies, the command-to-event delays, ``st_clk_req`` and
  clock gating. Messages are ordered but untimed.
- Payload bit packing, the start offset and the boundary word that two
  codewords share. The Python stream model and the benches cover these.
- Deadlines, the 12-word threshold and the urgency margin. A channel is
  eligible when it has a staged unit, which is a superset of the real rule.
- The east and west split. Both slices are on one side, which is the only
  case in which a channel can move between slices.
- The delay between an AXI write of ``ENABLE`` and its effect in the core.
- Abort words of codewords that sent nothing. The model queues an abort word
  only for a codeword that has put a word into the egress queue, and counts
  one that closes nothing as an error, while the RTL queues one at every
  DISCARD and every ABORT of a running visit and the mapper ignores it when
  the channel has no open codeword.
- ``st_free_slots``. The spine counts slots from the events.
- The 16 words of a migration, which travel as one message.
- Codeword identity. ``GENERATIONS`` is 1, so the mapper checks the order of
  units within a codeword but does not tag codewords. Setting it to 2 tags
  them; that configuration was not run.
- Parking a visit whose channel still has staged payload, except after an
  early pick, where the cap makes it part of the rule. A run that allowed
  PARK at any time had not finished after 400 s (11.3 million states
  explored) and was cut down to this rule.
- The timing of the early pick: the registered staged count, the 2-word
  request threshold, the arbiter's latency, the 32-cycle wait of the visit
  length rule and the wait for the pick's table entry. The pick may come at
  any point of a running visit whose staged units do not complete the
  codeword, and its cap is exactly the units staged then.
- A pick that lands after PARK has left, and a cap one unit below the staged
  count (the read acked in the last three cycles). Both were in a longer run
  of the same model, which found no error in 5,961,779 states and 544 s, and
  were cut to keep the run below 300 s.
- The handover of a pick to the slice after the running visit's
  ``EV_PARKED`` or ``EV_ABORTED`` takes no time in the model. Whatever can
  happen in the cycles between (a disable of the picked channel, an AXI
  reset) is reachable just before the event as well.

Decisions the interface left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An ABORT naming a channel other than the running visit's leaves the visit
  alone, as the slice section of the specification states, and an ABORT that
  arrives after ``EV_DONE`` finds no visit and only answers. Such an ABORT
  closes nothing, so the spine sends ABORT only once the slice runs the
  channel. This is what the no-abort-lost property checks (finding 5).
- The spine does not migrate a context while any slice owes a drain pulse for
  its channel. This is the fix for the counterexample below.
- The migration target is reserved from MIGRATE_OUT to ``EV_MIGRATED_IN``.
  The spine starts and restores nothing there in between, because MIGRATE_IN
  needs no visit, no payload held and a free slot.
- A disable that meets an outstanding command waits for its event. Then a
  running visit gets ABORT and a parked context gets DISCARD. A disable during
  a migration lets the migration finish and then discards the context at the
  target, because only a slice can send the abort word.
- A slice reports its events and drain pulses in the order in which they
  arise, one event per cycle. ``EV_DONE`` is not the answer to a command and
  can fall due in the same cycle as a command's event (a MIGRATE_OUT finishing
  while the visit completes), so the slice delays one of them. A drain pulse
  never reaches the spine before its event.
- The mapper keeps one open codeword per channel across the ports of its
  side, not one per port (see the first finding below).
- An early pick of a new channel needs two free slots in the slice, one for
  the running visit's park and one for the new codeword (finding 4).
- A disable of the picked channel gives the pick back in the step of the
  disable. In the other order, PARK_RESTORE first and the disable one step
  later, the spine waits for ``EV_RESTORED`` and then sends ABORT, as the
  specification gives.
- The model counts a drain pulse as owed at each event that ends a visit,
  not at the grant as the specification does, so a pick that is given back
  owes nothing. The specification does not say that giving a grant back also
  takes its count off again. Without that, the channel keeps one drain pulse
  owed for good, so it could never be migrated or granted in another
  slice.
- A disable of the running channel A after PARK_RESTORE has left parks A.
  The spine discards it once ``EV_RESTORED`` has ended the command.

Findings
~~~~~~~~

1. A codeword can leave on two egress ports. The interface says that the
   words of one codeword leave one egress port and that an abort word closes
   the codeword open on that port. A parked codeword that is migrated resumes
   in the target slice, so its first words leave one port and the rest
   another, and a later abort word can come from a third. The rule that holds
   is per channel and side: a channel's words leave in stream order over the
   ports of its side, and the mappers of a side keep a channel's open
   codeword across their ports.

2. An abort word can overtake the words of its own codeword. The order
   invariant fails when migration is allowed while the old slice still holds
   queued words of the channel. Shortest trace:

   #. Channel A is enabled and staged. The spine starts A on slice 0 and
      sends one payload unit.
   #. A runs dry, the spine sends PARK, and slice 0 folds the unit. Its word
      is queued on egress 0 (no credit), and ``EV_PARKED`` comes back with the
      drain pulse still owed.
   #. The spine migrates A's context to slice 1 (MIGRATE_OUT to slice 0,
      MIGRATE_IN to slice 1).
   #. A is disabled. The spine sends DISCARD to slice 1, which queues an abort
      word for A on egress 1 while A's word still waits on egress 0.

   The abort word can now leave first. The mapper drops nothing, and the
   stray word that follows opens a codeword that never ends. The arbiter rule
   already keeps a restore from starting before the old slice's drain pulse,
   but the migrator and the disable path have no such rule. The fix in the
   model is that a context is migrated only when no slice owes a drain pulse
   for its channel. With it the model passes.

   Bench case: on slice 0, hold ``eg0_credit`` low until its 16 credits are
   spent, run channel A (east) until it parks with words still queued, and
   keep slice 0 busy with channel B while A is eligible, so that the migrator
   would move A to slice 1. Disable A, then release ``eg0_credit``. Every word
   of A's open codeword must leave egress 0 before A's abort word leaves any
   port, and no word of A may follow that abort word.

The next three findings come from the visit handover. Each is a flawed
variant that ``make model`` runs, and each trace is the shortest that the
verifier found.

4. An early pick of a new channel can leave its START without a slot. The
   specification makes a new channel eligible when the slice has a free slot,
   but a slice that runs a visit always keeps one free slot for that visit's
   park. Shortest trace, with one slot per slice:

   #. Channel A starts on slice 1 and is sent its one staged unit.
   #. B, enabled with a staged unit, is picked as slice 1's next channel.
      The slice has one free slot, so B is eligible.
   #. A runs dry and parks, which takes the slot.
   #. The spine sends START for B to a slice with no free slot.

   With 16 slots the same happens to a slice that holds 15 parked contexts
   and runs a sixteenth channel. The model makes a new channel eligible for
   an early pick only when the slice has two free slots. The alternative,
   counting the running visit as holding a slot, is the same rule. The
   specification does not say which it means.

   Bench case: park 15 channels in slice 0, run a sixteenth there, and give a
   new channel 12 staged words while the visit nears its end. No START may
   reach a slice whose ``st_free_slots`` is 0.

5. An ABORT sent for a picked channel is lost (the second race of the
   handover in the design review). Shortest trace:

   #. A starts on slice 1, parks after one unit, and its word leaves.
   #. B starts on slice 1, and A, parked there, is picked as B's next
      channel.
   #. A is disabled. Treating the pick as a running visit, the spine sends
      ABORT naming A.
   #. Slice 1 runs B, so it leaves its visit alone and answers
      ``EV_ABORTED``. The spine closes A while A's context is still in its
      slot, and PARK_RESTORE would later have run a disabled channel.

   The fix is the rule of the specification: the pick is given back while
   its command has not left, and after PARK_RESTORE the ABORT waits for
   ``EV_RESTORED``.

   Bench case: slice 2 runs B and has picked A, parked in slice 2. Disable A
   once in the pick window before PARK_RESTORE, and once after it but before
   ``EV_RESTORED``, and repeat both with an AXI reset. A's abort word must
   leave (when its codeword had sent words), no word of A may follow it, and
   ``st_free_slots`` of slice 2 must count A's slot free again.

6. A migration takes the slot under a picked channel (the first race of the
   same review finding). Shortest trace:

   #. A starts on slice 1, parks after one unit, and its word and drain
      pulse leave.
   #. B starts on slice 1 and A is picked as B's next channel.
   #. The migrator, looking only at the channel table, sends MIGRATE_OUT for
      A. Slice 1 frees A's slot while the spine still holds the pick, and
      PARK_RESTORE would name an empty slot.

   A DISCARD that passed over the pick in the same way frees the slot too.
   The fix is that a picked channel is busy, and the migrator and the discard
   take only channels that are not busy.

   Bench case: slice 1 runs B with A picked, slice 0 idle for 63 cycles or
   more, so that the migrator would pull A. A must stay in slice 1, and
   ``MIGRATE_COUNT`` must not change until A has been restored and parked
   again.

Channel-table model
-------------------

The model follows the pipeline of ``cwa_channel_table`` cycle by cycle with
one rule per clock edge. Each cycle one op (grant, park, done, disable or
pick) on one of two channels can be offered, and it is taken unless init is
running.

- S0 holds the accepted op and presents its read address. The register
  file samples the address on the edge that ends S0.
- S1 receives the read data. The entry that S2 produces this cycle is
  forwarded if S2 holds the same channel, otherwise the entry held in S3.
- S2 modifies the entry and presents the write, which the register file
  takes on the edge that ends S2.
- S3 keeps the written entry for one cycle, for forwarding only.

These two forwarding paths are the only bypasses, and nothing stalls. When a
read and a write of one entry fall on the same edge, the register file
returns either the old or the new entry, chosen freely in every such cycle.
After a core reset the entries keep their old contents but are marked
unwritten. Init then sends one write of an empty entry per channel through
the same pipeline, and ops are taken from the cycle after the last init op
has entered S0. A core reset can come in any cycle.

An entry is a value that each kind of op changes in its own way. A golden
copy is updated in program order when an op is accepted, and each op carries
the value that it must find.

The early pick is a dispatch engine's read of the picked channel's entry.
It passes the pipeline like any op, with the same forwarding, but presents
no write, and S3 does not keep it. The engine holds the entry that S2 hands
it, and in a later cycle of its choice builds the picked channel's command
from it (PARK_RESTORE, RESTORE or START). It waits for the entry when the
entry has not yet returned. The picked channel is busy from the pick until
then, so no other op on it is offered, while ops on the other channel (the
park of the running channel among them) can fall in any cycle of the window.

Properties:

- Data. The entry that S2 modifies equals the golden value from before the
  op, so the op sees the result of every earlier op on its channel, and no
  op reads an entry that init has not written.
- Order. A channel with no op in flight holds the golden value in the
  register file.
- Init. No op is accepted before the init write of every entry has been
  issued, and ``ready`` rises only with every entry written. Init always
  ends (liveness).
- Pick. The entry from which the engine builds the picked channel's command
  is the golden entry of that channel in that cycle.

The model has 2 entries of 64 and 4 entry values, and leaves out the entry
layout, the request arbitration between requesters and the flags that the
spine keeps beside the table.

Decisions
~~~~~~~~~

- Init writes go through the pipeline like ops, so ops may be accepted while
  the last init writes are still in S1 and S2. The model checks that
  forwarding covers them, which is what "init writes all entries before the
  first op" has to mean for this pipeline.
- The register file's result for a read and a write of one entry on the same
  edge is left open (old or new), because the kit has no usable model of
  the macro and the project's own model must not be relied on for it.
- The specification says that the engine reads the picked entry at once but
  not by which path. The model sends the read through the pipeline (finding
  7) and writes nothing for it, since the channel flags and not the table
  mark a channel busy.
- When the picked channel's entry is written after its restore is not
  stated either. The model leaves it to the ops that follow the command,
  which any later cycle may offer.

Findings
~~~~~~~~

3. The write must be presented in S2. If the modified entry is registered
   once more and written from S3, with the same two bypasses, an op accepted
   exactly three cycles after an earlier op on its channel samples the
   register file on the edge of that op's write, gets the old entry, and
   finds the earlier op in neither S2 nor S3. The shortest trace is the
   first op after reset: init issues the writes of entries 0 and 1 in the
   first two cycles, an op on channel 1 is taken in the third and one on
   channel 0 in the fourth, and the latter reads entry 0 on the edge of its
   init write. The current RTL presents the write in S2, which the model
   passes. A pipeline that writes from S3 needs a third bypass from the
   written entry one cycle later.

   Bench cases for the channel table: after ``ready``, ops on one channel
   spaced 1, 2, 3 and 4 cycles apart, with the register file model returning
   the old entry on a same-edge read and write; and, straight after a core
   reset, an op on channel 62 and one on channel 63 in the first two cycles
   in which requests are taken.

7. The early pick must read through the pipeline. A pick that reads the
   register file directly when it is taken misses every write still in the
   pipeline. The shortest trace is again the first op after reset: init
   issues the writes of entries 0 and 1 in the first two cycles, a pick of
   channel 0 is taken in the third and reads entry 0 before its init write
   has reached the register file, and the engine builds the command from an
   unwritten entry in the fourth. After ``ready`` the same read misses the
   park of a channel that is picked again right after its own park, which a
   short visit in a PARK_RESTORE handover allows.

   Bench case for the channel table: a park op on channel 5 followed by a
   pick of channel 5 one, two and three cycles later, with the register file
   model returning the old entry on a same-edge read and write. The pick must
   return the parked slice and slot.
