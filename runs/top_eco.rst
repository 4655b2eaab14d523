Timing ECO on the routed top
============================

The top's lane clock reaches its registers through a trunk, an H-tree and one tap per strip.
Each strip has a tap for its ungated registers and one for its clock gates. During the tree
stage, ``cts.tcl`` brings every tap and gate up to the mean arrival of the tiles' registers by
chains of BUFx2 delay buffers. It measures that balance on placement estimates. The ECO stage
``flow/top/eco.tcl`` runs on the routed top (``10_routed.odb``) and takes one delay buffer out of
two of those chains. It recovers the setup, insertion delay and skew that the grid change gave
back, with no new cells and only two nets routed again.

Cause
-----

The worst setup path runs from ``u_llr_reasm.first_slot[2]`` to ``u_llr_reasm.llr_data[160]``.
Its launch register hangs on the east strip's own tap, behind five delay buffers. Its capture
register is behind ``u_llr_reasm.u_output_gate``, behind six delay buffers on the east gate
tap. The two branches part at ``lane_clk_east``, so only 29.1 ps of the spread comes back as
reconvergence pessimism. OCV then adds about 55 ps to the nominal gap between them.

.. code-block:: text

   596.7  596.7   clock network delay (propagated)      launch, east strip
   496.3 1437.5   clock network delay (propagated)      capture, output gate
    29.1 1438.3   clock reconvergence pessimism
           3.9   slack (MET)

The tree stage balanced every branch to within 10 ps on placement estimates. After routing,
the branches came out up to 25 ps away from those estimates, and in opposite directions. The
table gives the mean arrival at SS, midway between early and late, from the tree stage's log
and from the routed SPEF.

=======================================  ================  ================
branch                                   first grid        final grid
                                         (est. / routed)   (est. / routed)
=======================================  ================  ================
tiles (target of the balance)            548.2             554.6
east strip tap                           550.5 / 538.8     556.1 / 551.2
``u_llr_reasm.u_output_gate``            540.3 / 527.7     558.1 / 533.1
``u_win_dist.g_row[1].u_launch_gate``    544.1 / 543.3     559.8 / 573.2
west strip tap                           541.7 / 529.7     549.7 / 542.5
=======================================  ================  ================

- On the first grid the east strip was 11 ps later than the output registers (routed means).
  On the final grid it is 18 ps later, and the slot selects (``first_slot``, 560.2 ps) are 27 ps
  later. The worst data paths are about as long as before (819 ps before, 820 ps now), so the setup lost
  on this path (+17.4 to +3.9 ps) comes from the clock.
- The tiles' view insertion rose from 248.1 to 254.5 ps, so every top branch was balanced to a
  later target. That accounts for about 6 ps of the 15 ps rise in insertion, and the second
  launch gate for the rest.
- The distributor's second launch gate sets the insertion (568.2 to 576.6 ps). Its ICGx1 drives
  17.8 um of wire to the root buffer of its tree, which was legalized 11 um away, against
  3.5 um on the first grid. Its output slew is 60 ps, and the gate alone is 14 ps slower. The
  placement estimate did not show this, so the branch ended 13 ps later than it was balanced.

Fix
---

``eco.tcl`` takes out the second delay buffer ahead of ``u_win_dist.g_row[1].u_launch_gate``
and ahead of ``lane_clk_east_strip``. The last buffer of each chain stays because it drives
the long wire into the gate or tap. Each removal moves its branch about 19 ps earlier at SS
and 10 ps at FF. These two branches were found by checking the worst slack from and to each
affected group in flat timing before the change.

- Hold from the east strip to other groups was 38.1 ps at FF, and from the second launch gate
  25.7 ps. Hold into the second launch gate improves.
- Setup into the east strip was 104 ps, and into the second launch gate 82 ps.
- The other top branches and the tiles are not touched, so the earliest register (524.9 ps, in
  a tile) stays where it was.

The stage reads ``10_routed.odb``, extracts, and prints every branch's arrivals. It then
reconnects the two chains, destroys the wires of the two merged nets, and runs incremental
global routing and detailed routing. It extracts again and writes ``10_eco.odb``.
``finish.tcl`` then reads ``10_eco.odb`` in place of ``10_routed.odb``. The netlist differs from the closure build's
only in the two BUFx2 cells and their output nets, and a comparison of the DEFs shows that only
the two merged nets (``lane_clk_delay17508`` and ``lane_clk_delay17519``) got new routing.

Results
-------

Flat timing is ``scripts/flat_timing.tcl`` over the top and all eight tile copies, each with
its own SPEF, in both modes.

==========================================  ============  ============  ============
figure                                      first grid    closure       after ECO
==========================================  ============  ============  ============
func setup WNS, SS                          +17.4 ps      +3.9 ps       +24.9 ps
func hold WNS, FF                           +6.0 ps       +7.3 ps       +7.2 ps
func hold WNS, SS                           +19.3 ps      +22.7 ps      +22.7 ps
func setup WNS, FF                          +247.7 ps     +246.2 ps     +246.1 ps
shift setup WNS, SS                         not read      +4316.8 ps    +4316.7 ps
shift hold WNS, FF                          not read      +7.3 ps       +7.2 ps
insertion delay, SS (both modes)            561.5 ps      576.6 ps      560.8 ps
skew across tiles and top, SS               43.8 ps       51.7 ps       35.8 ps
insertion delay, FF                         349.6 ps      358.3 ps      358.3 ps
skew across tiles and top, FF               34.0 ps       41.6 ps       41.6 ps
top alone with tile views, setup SS         not read      +3.9 ps       +24.9 ps
top alone with tile views, hold FF          not read      +7.4 ps       +9.2 ps
router violations                           0             0             0
==========================================  ============  ============  ============

The worst setup path is still ``first_slot[2]`` to ``llr_data[160]``. Its launch clock now
arrives at 575.7 ps against a capture at 496.3 ps. The worst hold at FF is a sample input
(``smp_data[27]`` to ``u_smp_in.beat_data[27]``). Its budget counts from the mean lane clock
arrival, which the ECO lowers by 0.1 ps. No slew, capacitance or fanout limit is broken before
or after.

Insertion meets its goal by only 0.7 ps. The latest register after the ECO is in the west
strip (leaf ``clkbuf_leaf_9_lane_clk_west_strip_out``, 560.8 ps), with the first launch gate
next at 560.3 ps. Within the west strip the registers spread from 531.8 to 560.8 ps, because its
tap sits at the middle of the die and the strip's north end lies 200 um away. An ECO that moved
the whole strip earlier would lower the earliest top register as well and break the skew goal.
This spread belongs in ``flow/top/cts.tcl``:

- Balance the branches after a global route, on its parasitics, in place of the placement
  estimate. The estimate misjudged the branches by between -25 and +13 ps.
- Keep each clock gate's tree root beside the gate, or use a larger ICG, so that a gate does not
  drive a long wire with a 60 ps slew.
- Give the west strip a second tap for its north half, or a tighter ``-max_skew`` than 30 ps.
  Either should take its latest leaves below 555 ps, but neither has been tried.

Sign-off
--------

The stage was run on the closure build's routed top, which was then finished, streamed and
signed off again as a whole (``signoff run signoff/mlse_top.toml -j 8 --record``, 50 minutes,
clone of commit 50aef9e with the stage added, the tile's run and GDS unchanged):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  routing      6 of 6 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's own sign-off slack with the tile views went from +5.7 to +24.0 ps at SS and its hold
at FF from +4.0 to +8.8 ps. Static IR (1.098% VDD, 1.002% VSS) and power (285.4 mW) did not
change.

Not checked
-----------

- The ECO was applied to the closure build's routed top, and the top was finished, streamed
  and signed off again from it. The tile was not touched. The release run of commit 3136cb0
  (``runs/release.rst``) later ran the stage inside a clean ``make signoff`` and produced the
  same routed top, byte for byte.
- The equivalence check was not run on the top. The netlist differs only in the two buffers.

Replaced
--------

The routing stage now balances the branches on global routes, and ``eco.tcl`` finds its work
by measuring every branch on the routed SPEF, with no instance named. The two removals above
belong to release 1.0 only. The record "Clock tree balanced on the routes" gives the new
stage and its figures.
