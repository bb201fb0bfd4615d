Pool, twelfth run
=================

The twelfth run starts from the eleventh run's clock tree
(``cts_tree.odb``, ``pool_eleventh_run.rst``): synthesis, floorplan,
placement and the tree itself are that run's. What changed before the
balance, each at a cause that the eleventh run showed (commit 6a9895f):

- AXI lead. The balance aims the AXI registers 50 ps ahead of the spine's
  mean (30 before). At 30 the divider took the root line's first delay
  stage, 13 ps ahead of the repaired spine, and 1,402 of the 1,830 setup
  misses after the tree started at the channel enables (AXI registers). At
  50 it takes the spine root's output: AXI flops 486.7 ps against the
  spine's 536.0 ps at SS.
- Port registers. The balance lifts a leaf that holds registers on port
  paths once the latest of them stands 15 ps after the spine's mean, and
  under a clock gate's own buffer it lifts the gate. On the eleventh tree
  the ingress entry registers stood 39 ps after the mean at SS and 30 ps at
  FF, behind their clock gates, and led the hold misses from the ingress
  inputs. Sign-off holds these registers within 5% of the period (48.8 ps)
  of the mean at every corner; the tenth run missed that by 4.5 ps at the
  same registers.
- Port budgets in the repairs. The SDC counts each port budget from the
  register nearest the mean clock arrival, chosen as it is read. The
  repairs read it before the parasitics, which chose a register about 15 ps
  ahead of the mean at FF once the wires counted. They now read it again
  after the parasitics.
- Hold margin. 10 ps at FF (25 in the eleventh run, 10 in the tenth). At 25
  the repair after the tree met 12,129 endpoints, where 1,152 missed hold
  outright, and printed no iteration in 45 minutes.

Every figure here is the flow's own, at SS for setup and at FF for hold,
with placement parasitics and typical-only SRAM views: they are estimates.

Tree and its repairs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - step
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - balance
     -
     -
     - root line 5 to 3 stages; 37 late leaves lifted, 27 of them with
       port registers; AXI on the spine root's output
   * - tree, before repair
     - -123.2 ps (TNS -62.4 ns)
     -
     - eleventh run: -123.2 ps, TNS -88.3 ns
   * - after setup repair
     - -45.6 ps (TNS -5.9 ns)
     - -88.4 ps before repair (2,247 endpoints under 10 ps)
     - eleventh run: -67.9 ps, TNS -26.4 ns
   * - after hold repair
     - -261.1 ps (TNS -360.0 ns, 2,559 endpoints)
     - +3.7 ps
     - 2,319 hold buffers, 236.7 um2; 12.5 minutes
   * - after the second setup repair
     - -50.7 ps (TNS -5.3 ns)
     -
     - 60 iterations on the worst endpoints

The hold repair runs with the fast corner alone loaded, so it does not see
setup at SS: its delay cells took setup from -45.6 to -261.1 ps, and the
bounded setup repair after it brought back the worst path but not all of
the total (tenth run: -98.1 ps after the hold repair, -9.8 ps after the
second setup repair).

The global-route stage was started once by ``make pool-groute``: since
``flow/cwa_pool.tcl`` had changed, make began the whole pool again from
its floorplan. It was stopped during placement; the floorplan, power and
scan databases it had written again came from inputs whose change does not
reach those stages (their sizes equal the earlier files'; the contents were
not compared), and the stage databases were brought up to date by date
before global route ran from the tree's database.
