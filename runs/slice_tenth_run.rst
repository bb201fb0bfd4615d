Slice, tenth run
================

The build folder was lost with the machine, so the slice was built again
from the committed files (``make slice-route``, then ``make
slice-eco-signoff``) on an otherwise idle machine. Its RTL, constraints
and placement scripts are the ninth run's. The one change is in the ECO:
its threshold swaps now keep the flavour of the ECO's own delay cells
(``eco_hold_N``) unless every path through them keeps its hold guard, as
they did for the repair's ``holdN`` cells only.

Synthesis through detailed route repeats the ninth run exactly: 27,834
cells, -141.9 ps at SS before the global route's repair and -60.1 ps after
it, hold +5.3 ps at FF, no overflow, and the same nine passes of the
detailed route (17,469 violations down to 0, 32 minutes on 8 threads,
16.8 GB at its peak).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - ECO round 1 (own extraction)
     - -63.3 to +22.6 ps
     - -3.0 to -0.1 ps
     - 300 setup, 7 slew and 10 hold swaps; 13 nets over the slew limit
       with an SLVT driver and one delay cell, 14 cells and 28 nets routed
       again (37 minutes, no violation)
   * - ECO round 2
     - +21.7 ps
     - +3.4 ps
     - 3 slew and 5 hold swaps, nothing to route
   * - ECO round 3
     - +21.7 ps
     - +3.4 ps
     - nothing to change
   * - final stage (own extraction)
     - +2.7 ps
     - +8.8 ps
     - hold buffers 799 cells, 81.5 um2 (1.7% of cell area)
   * - round on sign-off's extraction
     - +21.7 ps
     - +3.4 ps
     - nothing over a limit, no swap

The ninth run needed three routed rounds, since its first round stopped at
a time-out and its slew buffers stood beside their drivers; here the first
round ended clean on an idle machine, with the midway buffers of
``eco_apply.tcl``.

Sign-off
--------

``signoff run signoff/cwa_slice.toml -j 6`` on the final files, at commit
e7c1809 (7 minutes 30 seconds):

    SIGNOFF PASS cwa_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.023772 hold_slack_ns=0.004288
      die_area_um2=13990 cell_area_um2=4862.6 power_mw=30.19

Every check passes: hold +4.3 ps at FF in both modes and +38.8 ps at SS,
setup +23.8 ps at SS, IR drop 0.54% (3.78 mV), clock latency 327.7 ps,
skew 52.7 ps and port skew 25.0 ps, coverage 99.6% of lines and 99.4% of
branches, mutants 96.7% (control 100%), DRC and LVS clean as the kit's
checks see them. The slice's rows of ``signoff.csv`` are this run's. The
layout picture (``slice_routed.png``) is this run's final stage.
