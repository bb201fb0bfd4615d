Pool, grid study for static IR drop (fourteenth session)
=======================================================

The twelfth pool run's sign-off read a static drop of 6.08% on VDD (42.5
mV at the channel table's register file, x 271.4, y 16.1 um) and 4.38% on
VSS against 2%. Its voltage file shows that the drop is not local: over
the 189,294 cell supply pins it averages 18.4 mV (2.6%), 81.6% of them lie
over 14 mV (2%), and by rows of 25 um it runs from 28.5 mV on average at the
south edge (no bump row lies below y = 50 um) to 11.5 mV near y = 150 um.
The register file draws 7.65 mW and each slice 30.2 mW of the 300.2 mW.

Method
------

A probe outside the flow (nothing of it is committed) read the twelfth
run's ``final.odb``, removed the supply nets' special wiring and pins, drew
the grid again with ``flow/scripts/cwa_pool/pdn.tcl`` under the settings
of each variant, and solved the static drop with OpenROAD's
``analyze_power_grid``, with the layer resistances, the instance power and
the bump points that the pool's sign-off used for that run (read from its
``ir`` folder). The first variant, the grid as built, gives the sign-off's
figures again (6.08%, 18.2 mV on average), so the variants compare on the
same footing. Routing over the new grids was not tried: the signal wires
stay as they were, and the solver sees the supply nets alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - variant (changes on the grid as built)
     - VDD worst
     - VDD mean
     - VSS worst
   * - as built: M5 0.12 um every 5.4 um, M8 1.6 um every 10.8 um, M9 1.6 um
     - 6.08%
     - 18.2 mV
     - 4.38% (sign-off)
   * - M5 every 2.7 um
     - 5.89%
     - 17.1 mV
     -
   * - M8 every 5.4 um (1.6 um)
     - 3.05%
     - 7.0 mV
     -
   * - M8 2.0 um every 5.4 um, M9 2.0 um
     - 2.46%
     - 5.4 mV
     - 2.16%
   * - and M5 every 2.7 um
     - 2.41%
     - 5.1 mV
     -
   * - M8 and M9 as above, M5 0.216 um every 5.4 um
     - 2.42%
     - 5.1 mV
     -
   * - M8 and M9 as above, M5 0.216 um every 2.7 um, the register file's
       M5 straps 0.216 um
     - 2.08%
     - 4.9 mV
     - 2.14%
   * - and the register file's straps 0.312 um
     - 2.08%
     - 4.9 mV
     -

M8 sets the drop: halving its pitch takes half of it away, and M5 and M9
add little once M8 is dense. M8 and M9 are at the widest that the kit
allows (2.0 um); M8 at a pair every 5.4 um covers 74% of the layer.

What remains
------------

On the last grid one pin lies over 2% on each rail: VDD at the register
file (14.5 mV; the cells beside it at most 12.7 mV) and VSS at slices 4 and
0 in the top row (14.9 and 14.8 mV, read at the slice as one instance).
Both are far from the bumps along the supply's path: no bump row lies
below y = 50 um, where the register file and the clock root stand, and the
slice's own grid carries its 30.2 mW to its M5 pins. What would close the
rest was not tried: moving the register file off the south edge in the
floorplan, or the slice's own grid.

The last grid is in ``flow/cwa_pool.tcl`` for the next pool build. It
takes more of M5 (two 0.216 um straps every 2.7 um, 16% of the layer,
against 4.4%) and four times the stacked vias from M5 to M8 through M6 and
M7; its effect on routing has not been seen, and is to be judged at the
next build's placement and global route before its detailed route.
