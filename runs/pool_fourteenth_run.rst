Pool, fourteenth run: the dense grid, the reset fixes and the hold cells at global route
========================================================================================

A full pool build from synthesis on the committed rules, with three
changes over the twelfth run's files: the grid of the grid study
(runs/pool_grid_study.rst: M8 2.0 um straps every 5.4 um, M9 2.0 um, the
spine's M5 0.216 um every 2.7 um), the RTL that clears the AXI reset
synchronizer's clean copy while the AXI clock is stopped and resets the
dispatch engines' one-hot copies and next word count (specification, RTL
changes after the freeze), and the global route's hold delay cells at the
missing pins (runs/pool_thirteenth_run.rst). The AXI divider's SLVT cells
of the thirteenth run are in its clock tree. It runs on the rules' six
threads, beside the thirteenth run's detailed route for its first stages.

A first start on the frozen RTL with the new grid reached detailed
placement (four threads) and was stopped in its clock tree when the reset
fixes came; its databases were replaced.

Synthesis
---------

75,436 cells and 15,619.0 um2 (the twelfth run's netlist: 73,313 cells,
15,452.1 um2); one flop more takes an asynchronous clear (the AXI copy),
and 1,080 flops of the engines take the synchronous reset.
Synthesis at the rule's six threads gives the same netlist size as a trial
at two.

Power grid
----------

``pdngen`` draws the new grid without an error. ``make pool-bumps`` on the
new power stage writes the same 50 VDD and 55 VSS feed points into the
sign-off configuration as before: each bump still finds an M9 strap of its
rail under its centre.
