Top placement with the placed tile's views
==========================================

The top was taken from its synthesized netlist (tiles as black boxes) through floorplan, scan
swap, tile placement, pins, power grid, global placement, chain stitching and placement with
repair, by ``make place-top check-top``. The tiles are represented by the abstract of the
placed tile (``build/mlse_tile/7_placed.odb``) and its timing views, written one corner a
session without input drivers. Timing is at SS with ideal clocks and placement parasitics.
The first runs used the netlist of commit bb07cd6, the later ones that of 02e8b34, whose
reassembly rotates windows as they land. The tile was re-placed twice during this work, and
the final run has it at 101.844 x 203.688 um.

Final floorplan
---------------

=====================  ====================================================
figure                 value
=====================  ====================================================
die                    463.428 x 426.330 um
tile                   101.844 x 203.688 um, north row mirrored about x
strips                 10.8 um west and south, 21.6 um east
channels               7.884 um between columns, 7.992 um between the rows
top cells              18,587 cells, 2,802 um2, 9.6% of the free rows
strip utilization      west 21.6%, east 16.0%, south 6.6%
SLVT share             1,485 of 18,085 logic cells, 8.2%
scan chains            32 and 33: 1,462 and 1,463 flops, 34: 230 flops
bumps                  90 on a 50 um checkerboard, 704 feed points on M9
placed WNS and TNS     +42.1 ps and 0 at SS, hold met at SS
trial global route     6 gcells one track over, all in the west strip
=====================  ====================================================

Free placement against strips
-----------------------------

In the first run the placer was free to put the top's logic anywhere in the strips and
channels. It pulled the counters to the west end of the south strip, next to the crossings
that take their snapshots, and left a third of the reassembly registers in the channel between
the rows. Before repair the worst endpoint was a counter increment (``u_cnt_bank.wrap_step[4]``)
that crossed the block from the result lanes in the east, and 1,600 endpoints failed.

Global placement now gives each strip a placement region and a group with the registers of
its units (distributor and sample input west, reassembly and counters east, register file,
crossings and reset synchronizer at the west end of the south strip). A gate joins a strip when
every register that its fan-out reaches belongs there, or, with no register ahead, every
register of its fan-in. Registers alone were not enough, because the regions keep all other
cells out, which pushed the unnamed logic into the channels and left the worst slack at
-7.2 ns in global placement. The regions are removed after global placement, so repair
buffers can sit next to the cells they serve. The counts below are of the registers and clock
gates of each unit, on the netlist of bb07cd6 and the first outline (457.164 x 430.110 um).

==============================  ================  ================
figure                          free              strips
==============================  ================  ================
placed WNS at SS                -23.9 ps          +9.5 ps
placed TNS at SS                -605.5 ps         0.0 ps
counters in the east strip      0 of 111          106 of 111
reassembly in the east strip    910 of 1,244      1,237 of 1,244
distributor in the west strip   481 of 1,022      1,021 of 1,022
==============================  ================  ================

Tile positions
--------------

The floorplan check then showed that the macro placer had moved every tile but the first by
12 nm across and the north row by 6 nm up, off the site grid, to bring their pins onto the
routing tracks. The site and track grids meet every 0.432 um across and every 2.16 um up. The
channels are therefore derived from the tile's size: the column pitch is the multiple of
0.432 um nearest to the tile width and 8 um, and the channel between the rows the width up to
10 um nearest to 8 um at which the mirrored north row lands on its tracks. Each re-placed tile
has kept its exact position since.

Grid
----

No activity for the power-virus run exists at the top yet, so the static drop was estimated
with the router's own analysis, the bumps as sources and 75 mW at each tile. That figure is
the placed tile's 41 mW at SS with 30% activity on every net, raised for its clock tree and by
the 1.25 margin, and is an estimate only. The first grid had 0.544 um M7 straps every 5.4 um
with their phase taken from the west edge, which left the east strip one full-height VDD
strap, and 1.6 um M8 and M9 straps every 8.6 and 8.33 um. The final grid has M7 straps every
2.7 um, set symmetrically about the middle of the die, 2 um M8 and M9 straps every 6.1 and
6.25 um, and a bump column over each side strip.

=====================================  =============  =============
VDD drop in the estimate               first grid     final grid
=====================================  =============  =============
worst, at the top's own cells          4.45%          2.03%
worst at a tile pin                    2.4%           1.13%
average                                1.17%          0.54%
=====================================  =============  =============

VSS reads 1.48% at worst. The worst VDD point lies at the east edge of the widened east strip,
midway between two VDD bumps, which is above the top's 1.6% share if the estimate holds.

SLVT in repair
--------------

The reassembly's output select and scaling miss the clock by 53 ps in synthesis already. With
LVT and RVT cells alone, repair on the netlist of 02e8b34 ended at -76, +9.5, +6.9 and
-110.4 ps in four placements that differed little. The worst of them:

.. code-block:: text

   u_llr_reasm.first_slot[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)      0.0
   u_llr_reasm.llr_data[25]$_DFF_P_/D                                 993.0 arrival
   library setup time                                                 -30.2
   slack (VIOLATED)                                                  -110.4

Repair at the top may now use SLVT cells as well. The next run gave +14.9 ps and TNS 0 with
12.9% of the top's logic cells in SLVT, within the 25% cap. A register stage
in the reassembly's output path would make the SLVT cells unnecessary.

Routing trial and the east strip
--------------------------------

A trial global route of the placed top with 10.8 um side strips overflowed more than 20,000
gcells, by up to 7 times. Two causes showed in the nets over capacity:

* The inverters between the distributor's launch registers and the tile pins reach no
  register, so they had been left out of every strip and crowded the mouth of the channel
  between the rows. They now join the strip of the register that drives them.
* The east strip carries the result lanes of both rows (502 bits) and the 251 LLR outputs
  along its length, besides the reassembly. With the inverters in place it still overflowed
  6,349 gcells, by up to 3.7 times, at 16.2 um, and routed at 21.6 um.

==============================  ==================  ==================  ==================
figure                          10.8 um, as before  10.8 um, drivers    21.6 um east
==============================  ==================  ==================  ==================
gcells over capacity            over 20,000         10,400              6
worst overflow                  7 times             3.6 times           one track
placed WNS at SS                +14.9 ps            -45.2 ps            +42.1 ps
==============================  ==================  ==================  ==================

The final worst path is again in the reassembly:

.. code-block:: text

   u_llr_reasm.first_slot[3]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)     0.0
   ... output select, scaling adder and saturation ...
   u_llr_reasm.llr_data[210]$_DFF_P_/D                                828.4 arrival
   library setup time                                                 -42.3
   slack (MET)                                                         42.1

Not checked
-----------

* Clock tree, hold repair, detailed routing, extraction and the sign-off IR check have not
  been run at the top. Hold at SS with ideal clocks is met, which says little before the tree.
* The tile views come from the placed tile, without its clock tree, so every tile arc is an
  estimate and the figures above will move when a routed tile replaces them.
* ``make early-top-placed`` (``signoff run signoff/mlse_top.toml --early`` on the placed
  DEF) passes lock, placement, constrained, exceptions and sdc. Everything else is left to
  the whole run.
* The drop estimate rests on an assumed tile power. The east edge may need more grid once the
  power-virus run gives the real figure.
