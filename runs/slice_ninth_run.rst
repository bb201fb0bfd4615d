Slice, ninth run
================

The build folder was lost again, so the slice was built once more from the
committed files (``make slice-eco-signoff``). Its RTL is the eighth run's
with the input check's test-mode term, which synthesis removes; the
placement scripts are those of the tenth pool run, whose scan bands are now
cut across the split coordinate (the slice's single chain is ordered
differently from the eighth run's). The machine was shared with the pool's
eleventh run and a mutant run all along, so the times below are long.

Synthesis gives 27,834 cells (28,009 in the eighth run), and the outline
derived again at 54% is 215.892 x 64.8 um: 13,989.8 um2, under the die-area
goal of 14,001 um2 that the eighth run missed by 2.8 um2. The pending row
stays until a sign-off of this run reads it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - clock tree (``cts_slack.txt``)
     - +0.7 ps
     - +14.5 ps
     - flops 250.2 to 294.6 ps at SS with placement parasitics
   * - global route, before repair
     - -141.9 ps (TNS -88.5 ns)
     - -23.2 ps
     - eighth run: -105.7 ps
   * - global route, after repair
     - -60.1 ps (TNS -0.53 ns)
     - +5.3 ps
     - flops 294.5 to 352.0 ps at SS, skew 57.5 ps; no overflow (M2
       58.7%, M4 64.5%); eighth run: +1.5 ps
   * - detailed route
     -
     -
     - 0 violations after nine passes (17,469, 4,184, 3,617, 274, 60,
       35, 22, 22, 0), 66 minutes on 8 threads, 16.8 GB at its peak
   * - ECO round 1 (own extraction)
     - -63.3 to +22.6 ps
     - -3.0 to -0.1 ps
     - 300 setup, 7 slew and 1 hold swaps; 13 nets over the slew limit
       with an SLVT driver and one delay cell for its routed round
   * - ECO round 2, after the routed round
     - +21.7 ps
     - -1.0 to +0.7 ps
     - 1 slew and 1 hold swap; 6 slew nets to buffer and 2 delay cells,
       routed again
   * - ECO round 3, after the second routed round
     - +23.5 ps
     - +3.6 ps
     - 4 of the 6 buffered nets still over the slew limit (460.8 ps at
       worst against 320), their buffers beside the driver; 2 slew swaps,
       4 buffers midway, routed again: no violation, 61 minutes on 8
       threads
   * - final stage (own extraction)
     - +9.0 ps
     - +9.3 ps
     -
   * - round on sign-off's extraction
     - +27.5 ps
     - +0.7 ps
     - nothing over a limit, no swap; 2 hold endpoints under the 1 ps
       threshold for a delay cell, left out since they need new wires

With placement parasitics the worst path after global route had +31.5 ps
(``u_ldpc.fine_q`` into ``u_ldpc.update_q``); the global route's estimate
reads it 90 ps worse, and the threshold swaps of the ECO's first round take
the routed slice from -63.3 to +22.6 ps.

The first routed round of the ECO was stopped by the stage's one-hour
time-out in the third pass of its detailed route, which routes the whole
slice again from its guides (25 minutes in the eighth run, on an idle
machine). The ECO rule now allows three hours a round, and the ECO was
started again from the routed database; its first routed round ended with
no violation. The second routed round was stopped by the end of a session
and run again from the first round's database. Its buffers for long nets
stood beside their drivers and left four of the six over the slew limit; the
third round places such a buffer midway between the driver and its loads'
centre (``flow/scripts/eco_apply.tcl``), and then the round on sign-off's
extraction found nothing over a limit. Sign-off's own extraction of the
final layout (``signoff run --only parasitics,slack``) read setup +31.0 ps
at SS and hold +1.7 ps at FF in both modes.

Views from the routed database
------------------------------

The pool started on views written from this run's routed database before
its ECO (``SLICE_ABSTRACT_SOURCE = route``). Their clock-tree path read
86.6 to 179.3 ps at SS, against 294.5 to 352.0 ps in the slice's own report
at global route. The abstract script extracted the routed slice but never
read the result into the timer, so the views carried no wire; an extraction
read back as SPEF gives 199.5 to 315.3 ps. The script now writes the SPEF
and reads it, and the views were written again during the pool's tree
stage (the LEF is unchanged, byte for byte). Views from the final database
read the final stage's SPEF and were not affected.

Sign-off
--------

``signoff run signoff/cwa_slice.toml -j 6`` on the final files of this run
(``make slice-eco-signoff``), with the committed files of commit 7f4f4bd
plus the pending row of the die-area goal taken out:

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.031015 hold_slack_ns=0.001735
      die_area_um2=13990 cell_area_um2=4863.7 power_mw=30.205

The first run on the same files failed only its goals check, because the
pending row for ``die_area_um2`` had nothing left to hold: the outline of
13,989.8 um2 lies under the goal of 14,001 um2. With the row removed the
whole run passed, bench, equiv, rtl, gatesim, mutants, lvs, drc, ir
(0.54%, 3.76 mV), slack, electrical and clocks among them. Sign-off's
clock figures: latency 330.7 ps, skew 52.2 ps, port skew 25.2 ps at the
slice's own clock pin. Hold at FF has 1.7 ps; flat timing at the pool,
where hold inside a block can read a few ps worse, has not been run on this
slice.

The views for the pool were written again from the final database, one
corner a session (``make slice-abstract SLICE_ABSTRACT_SOURCE=final``).
The picture ``slice_routed.png`` is this run's final layout.

