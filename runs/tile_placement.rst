Tile placement
==============

The tile is placed from its synthesized netlist through the floorplan, the scan flop swap,
pins, taps and grid, global placement, scan stitching, repair and detailed placement
(``make place-tile``). Timing is taken at SS with the functional constraints, 5% OCV, the
3% setup uncertainty and ideal clocks.

Size
----

The synthesized tile has 10,952.8 um2 of cells. Every one of its 8,586 flops becomes its scan
twin after the floorplan (``DFFHQNx1`` at 1.080 um becomes ``SDFHx1`` at 1.350 um), which
brings it to 11,618.8 um2. At 58% that needs a core of 20,032 um2, and at a height of twice
the width the core is 100.1 um wide. Snapped to the sites and rows and with a 1.08 um margin
on each side, the die is 102.276 x 204.552 um, exactly 2:1, and the core holds the scan
netlist at 57.4%. Port buffers, taps and repair bring the placed tile to 60.3% (the floorplan
check allows 57 to 61%).

The 480 lane pin pairs (229 window bits and 251 result bits) are spread over the height less
3 um at each end, one every 0.41 um on the M4 tracks. The clock pin and the 11 reset and scan
pins are on M5 at the middle of the north edge.

Engines stacked or free
-----------------------

Without fences, global placement put the five engines side by side, each in a column the full
height of the tile, with every window buffer at the west edge. That met timing, but it does
not give the lanes the short crossing that the floorplan was drawn for, and it spreads the
exchange arrays over the whole width, where a denser grid column can't follow them.

The flow now fences each engine in a band of 40.4 um, engine 0 at the north, for global placement
only. The lane stage and the capture decode stay in a 6 um strip at the east pins and a
1.08 um strip at the west pins. The fences are removed after global placement, so repair
buffers go where they are needed. This needed the engine's cells to carry its path in their
names, so synthesis now keeps the engine's border and writes the netlist flat with paths
(2.5% fewer cells as well).

In the fenced run the exchange registers of every engine lie between 38% and 89% of the width
(10th to 90th percentile), which is where the second set of M5 and M7 straps now goes
(40% to 90%).

Setup repair
------------

Global placement and ``repair_design`` alone left the branch-metric stage short::

    Startpoint: g_engine[0].u_engine.u_branch_metric.base[36]$_DFF_P_
    Endpoint: g_engine[0].u_engine.u_branch_metric.branch_metric[104]$_DFF_P_
                                 -46.8   slack (VIOLATED)

That is within the -47 ps that the placed tile is allowed, but with nothing to spare for the
clock tree. A pass of ``repair_timing -setup`` after ``repair_design`` closes it. It removes
about 1,300 buffers and adds about 650, and resizes 20,000 cells, most of them from RVT to LVT.
The port buffers are held with ``set_dont_touch``, because the repair otherwise removed five
of them. The worst path is now::

    Startpoint: g_engine[2].u_engine.u_branch_metric.base[46]$_DFF_P_
    Endpoint: g_engine[2].u_engine.u_branch_metric.branch_metric[106]$_DFF_P_
                                 854.9   data arrival time
                                 870.7   data required time
                                  15.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
     - Utilization
   * - unfenced, no setup repair
     - -46.8
     - -735.7
     - not kept
     - not kept
   * - unfenced, setup repair
     - +12.7
     - 0
     - 12,229
     - 60%
   * - fenced, setup repair
     - +15.8
     - 0
     - 12,196
     - 60%

Checks
------

Each check of the flow was seen to fail once on a bad input:

- A constraint on a misspelled port (``win_in_sampels*``) stops global placement with "the
  constraints name objects that the netlist lacks".
- Constraints without the lane output delays stop placement at 480 unconstrained endpoints.
- A cell with its VDD pin cut stops placement with "1 supply pins are not connected".
- The floorplan check fails on a DEF with ``win_in_valid`` moved 10 um down the west edge
  ("lane outputs at the heights of their inputs; unmatched: win_in_valid").

``signoff run --early`` passes on the placed DEF (lock, taps, exceptions, constraints and SDC
in both modes) and on the top's synthesized netlist.

What was not checked
--------------------

- Hold is reported with ideal clocks only. Hold repair, including the scan paths, belongs
  after the clock tree.
- The grid has not been analysed for IR drop yet, so the dense column is placed by the
  exchange registers' spread, not by a drop map.
- Routing was tried only as a global route of the placed tile on M2 to M6, outside the flow:
  no overflow, 28.6% of the resources used and 767 mm of wire (the free placement used 27.7%
  and 753 mm).
