Top placement with the placed tile's views
==========================================

The top was taken from its synthesized netlist (tiles as black boxes) through floorplan, scan
swap, tile placement, pins, power grid, global placement, chain stitching and placement with
repair, by ``make place-top check-top``. The tiles are represented by the abstract of the
placed tile (``build/mlse_tile/7_placed.odb``) and its timing views, written one corner a
session without input drivers. Timing is at SS with ideal clocks and placement parasitics.
The first runs used the netlist of commit bb07cd6, and the later ones that of 02e8b34, whose
reassembly rotates windows as they land. The final run also has the tile as re-placed with its
engines fenced (df1cb57), which is smaller.

Final floorplan
---------------

=====================  ====================================================
figure                 value
=====================  ====================================================
die                    454.356 x 427.140 um
tile                   102.276 x 204.552 um, north row mirrored about x
strips                 10.8 um on the west, east and south edges
channels               7.884 um between columns, 7.128 um between the rows
top cells              20,028 cells, 2,881 um2, 11.9% of the free rows
strip utilization      west 21.7%, east 32.8%, south 6.6%
SLVT share             2,518 of 19,526 logic cells, 12.9%
scan chains            32 and 33: 1,462 and 1,463 flops, 34: 230 flops
bumps                  90 on a 50 um checkerboard, 648 feed points on M9
placed WNS and TNS     +14.9 ps and 0 at SS, hold met at SS
=====================  ====================================================

First run: free placement
-------------------------

The first two runs used 8.1 um and 7.938 um channels and a die of 457.164 x 430.110 um. In
the first run the placer was free to put the top's logic anywhere in the strips and
channels. It pulled the counters to the west end of the south strip, next to the crossings
that take their snapshots, and left a third of the reassembly registers in the channel between
the rows. Before repair, the worst endpoint was a counter increment
(``u_cnt_bank.wrap_step[4]``) that crossed the block from the result lanes in the east, and
1,600 endpoints failed. After repair:

.. code-block:: text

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

The counts below are of the registers and clock gates of each unit. The third column is the
run after the tile positions and grid changed, described next.

==============================  ================  ================  ================
figure                          free, bb07cd6     strips, bb07cd6   strips, 02e8b34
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
8.208 um between columns and 7.128 um between the rows, and the tiles stayed exactly where
the floorplan put them.

The re-placed tile, 102.276 x 204.552 um, broke this again, since its width is no whole
number of 0.432 um steps. The channels are now derived from the tile's size: the column pitch
is the multiple of 0.432 um nearest to the tile width and 8 um, and the channel between the
rows the width up to 10 um nearest to 8 um at which the mirrored row lands on its tracks. For
this tile they are 7.884 um and 7.128 um.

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
worst, at the top's own cells          4.45%          1.36%
worst at a tile pin                    2.4%           1.17%
average                                1.17%          0.60%
=====================================  =============  =============

The final grid has M7 straps every 2.7 um, set symmetrically about the middle so that both
side strips get four pairs, 2 um M8 and M9 straps every 6.1 and 6.25 um, and a bump column
over each side strip. The final column is on the final die. VSS reads 1.57% at worst in the
same estimate. The remaining hot spots lie in the east strip midway between bumps of one net,
beside the reassembly's output registers.

SLVT in repair
--------------

With the re-placed tile's views the same netlist placed at -110.4 ps (TNS -10,233 ps). The
worst path was again the reassembly's output select and scaling, which misses the clock by
53 ps in synthesis already, so repair with LVT and RVT cells alone depends on luck:

.. code-block:: text

   u_llr_reasm.first_slot[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)      0.0
   u_llr_reasm.llr_data[25]$_DFF_P_/D                                 993.0 arrival
   library setup time                                                 -30.2
   slack (VIOLATED)                                                  -110.4

Repair at the top may now use SLVT cells as well. The final run meets timing with 12.9% of the
top's logic cells in SLVT, within the 25% cap:

=====================  ================  ================
figure                 LVT and RVT       with SLVT
=====================  ================  ================
placed WNS at SS       -110.4 ps         +14.9 ps
placed TNS at SS       -10,233 ps        0 ps
SLVT cells             0                 2,518
=====================  ================  ================

The worst path is still that one, about 25 cells deep:

.. code-block:: text

   u_llr_reasm.first_slot[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)     0.0
   ... OA222, OA332, MAJ, 4 x FAx1, AO22, AO32, AO221 ...
   u_llr_reasm.llr_data[170]$_DFF_P_/D                                856.1 arrival
   library setup time                                                 -41.9
   slack (MET)                                                         14.9

A register stage in the reassembly's output path would make the SLVT cells unnecessary.

Not checked
-----------

* Clock tree, hold repair, routing, extraction and the sign-off IR check have not been run at
  the top. Hold at SS with ideal clocks is met, which says little before the tree.
* The tile views come from the placed tile, without its clock tree, so every tile arc is an
  estimate and the figures above will move when a routed tile replaces them.
* ``make early-top-placed`` (``signoff run signoff/mlse_top.toml --early`` on the placed
  DEF) passes lock, placement, constrained, exceptions and sdc. Everything else is left to
  the whole run.
* The repair's result moves by tens of picoseconds between runs of similar layouts. In LVT
  and RVT, runs on the reassembly of 02e8b34 ended at -76, +9.5, +6.9 and -110 ps.
