Top placement with the placed tile's views
==========================================

The top was taken from its synthesized netlist (tiles as black boxes) through floorplan, scan
swap, tile placement, pins, power grid, global placement, chain stitching and placement with
repair, by ``make place-top check-top``. The tiles are represented by the abstract of the
placed tile (``build/mlse_tile/7_placed.odb``) and its timing views, written one corner a
session without input drivers. Timing is at SS with ideal clocks and placement parasitics.
The first runs used the netlist of commit bb07cd6, and the final one that of 02e8b34, whose
reassembly rotates windows as they land.

Final floorplan
---------------

=====================  ====================================================
figure                 value
=====================  ====================================================
die                    457.488 x 429.300 um
tile                   102.816 x 205.632 um, north row mirrored about x
strips                 10.8 um on the west, east and south edges
channels               8.208 um between columns, 7.128 um between the rows
top cells              21,324 cells, 3,070 um2, 12.4% of the free rows
strip utilization      west 22.0%, east 36.2%, south 6.6%
scan chains            32 and 33: 1,462 and 1,463 flops, 34: 230 flops
bumps                  90 on a 50 um checkerboard, 688 feed points on M9
placed WNS and TNS     +6.9 ps and 0 at SS, hold met at SS
=====================  ====================================================

First run: free placement
-------------------------

The first two runs used 8.1 um and 7.938 um channels and a die of 457.164 x 430.110 um. In
the first run the placer was free to put the top's logic anywhere in the strips and
channels. It pulled the counters to the west end of the south strip, next to the crossings
that take their snapshots, and left a third of the reassembly registers in the channel between
the rows. The counter increments then crossed the block from the result lanes in the east:

.. code-block:: text

   Iter | ... |    WNS    |    TNS     | Viol | Worst
      0 | ... | -1607.285 |  -319909.1 | 1600 | u_cnt_bank.wrap_step\[4\]$_SDFF_PP0_/D
   worst slack max -23.9
   tns max -605.5

Fix: strips steer global placement
----------------------------------

Global placement now gives each strip a placement region and a group with the registers of
its units (distributor and sample input west, reassembly and counters east, register file,
crossings and reset synchronizer at the west end of the south strip). A gate joins a strip when
every register that its fan-out reaches belongs there, or, with no register ahead, every
register of its fan-in. Registers alone were not enough, because the regions keep all other
cells out, which pushed the unnamed logic into the channels and left the worst slack at
-7.2 ns in global placement. The regions are removed after global placement, so repair
buffers can sit next to the cells they serve.

The counts below are of the registers and clock gates of each unit.

==============================  ================  ================  ================
figure                          free, bb07cd6     strips, bb07cd6   final, 02e8b34
==============================  ================  ================  ================
placed WNS at SS                -23.9 ps          +9.5 ps           +6.9 ps
placed TNS at SS                -605.5 ps         0.0 ps            0.0 ps
counters in the east strip      0 of 111          106 of 111        111 of 111
reassembly in the east strip    910 of 1,244      1,237 of 1,244    1,270 of 1,270
distributor in the west strip   481 of 1,022      1,021 of 1,022    1,022 of 1,022
==============================  ================  ================  ================

Tile positions
--------------

The floorplan check then showed that the macro placer had moved every tile but the first by
12 nm across and the north row by 6 nm up, off the site grid, to bring their pins onto the
routing tracks. The site and track grids meet every 0.432 um across and every 2.16 um up, and
the mirrored north row lands on its tracks 1.08 um above such a line. The channels became
8.208 um between columns and 7.128 um between the rows, and the tiles now stay exactly where
the floorplan puts them.

Grid
----

No activity for the power-virus run exists at the top yet, so we estimated the static drop
with the router's own analysis, the bumps as sources and 75 mW at each tile. That figure is
the placed tile's 41 mW at SS with 30% activity on every net, raised for its clock tree and by
the 1.25 margin, and is an estimate only. The first grid had 0.544 um M7 straps every 5.4 um
with their phase taken from the west edge, which left the east strip one full-height VDD
strap, and 1.6 um M8 and M9 straps every 8.6 and 8.33 um.

=====================================  =============  =============
VDD drop in the estimate               first grid     final grid
=====================================  =============  =============
worst, at the top's own cells          4.45%          1.74%
worst at a tile pin                    2.4%           1.21%
average                                1.17%          0.61%
=====================================  =============  =============

The final grid has M7 straps every 2.7 um, set symmetrically about the middle so that both
side strips get four pairs, 2 um M8 and M9 straps every 6.13 and 6.25 um, and a bump column
over each side strip. VSS reads 1.68% at worst in the same estimate. The remaining hot spots lie
in the east strip midway between VDD bumps, beside the reassembly's output registers.

Worst path
----------

The worst path runs from the north row's alpha register in the distributor, which sits in the
lower half of the west strip near its source in the crossings, to the window lane pin of tile
4 near the top of the block:

.. code-block:: text

   u_win_dist.g_row[1].alpha[0]$_DFF_P_/CLK                     0.0
   ... buffers up the west strip ...
   _20178_/Y (CKINVDCx20_ASAP7_75t_L)                          502.4
   g_tile[4].u_tile/win_in_alpha[0]          slew 172.2        555.2 arrival
   library setup time                                         -350.8
   slack (MET)                                                   6.9

Not checked
-----------

* Clock tree, hold repair, routing, extraction and the sign-off IR check have not been run at
  the top. Hold at SS with ideal clocks is met, which says little before the tree.
* The tile views come from the placed tile, without its clock tree, so every tile arc is an
  estimate and the figures above will move when a routed tile replaces them.
* The early sign-off run (``signoff run signoff/mlse_top.toml --early``) fails its sdc check,
  because the top's configuration does not yet give the port drivers, loads and scan
  budgets, and names no views for ``mlse_tile``. With those entries and the tile's LEF and
  SS, TT and FF views added in a trial copy, every check of the early run passes.
* The repair's result moves by tens of picoseconds between runs of similar layouts. With
  the reassembly of 02e8b34, one run ended at -76 ps on the reassembly's output select and
  scaling, and the run after the tile positions changed at +9.5 ps.
