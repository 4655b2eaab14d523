Top placement with the placed tile's views
==========================================

The top was taken from its synthesized netlist (tiles as black boxes, commit bb07cd6) through
floorplan, scan swap, tile placement, pins, power grid, global placement, chain stitching and
placement with repair, by ``make place-top``. The tiles are represented by the abstract of the
placed tile (``build/mlse_tile/7_placed.odb``) and its timing views, written one corner a
session without input drivers. Timing is at SS with ideal clocks and placement parasitics.

Floorplan
---------

=====================  ====================================================
figure                 value
=====================  ====================================================
die                    457.164 x 430.110 um
tile                   102.816 x 205.632 um, north row mirrored about x
strips                 10.8 um on the west, east and south edges
channels               8.1 um between columns, 7.938 um between the rows
top cells              21,887 cells, 3,066 um2, 12.3% of the free rows
strip utilization      west 21.9%, east 36.0%, south 6.6%
scan chains            32 and 33: 1,449 and 1,450 flops, 34: 230 flops
bumps                  81 on a 50 um checkerboard, 648 feed points on M9
=====================  ====================================================

First run: free placement
-------------------------

In the first run the placer was free to put the top's logic anywhere in the strips and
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

=================================  ===================  ===================
figure                             free placement       strips
=================================  ===================  ===================
placed WNS at SS                   -23.9 ps             +9.5 ps
placed TNS at SS                   -605.5 ps            0.0 ps
counters in the east strip         0 of 111             106 of 111
reassembly in the east strip       910 of 1,244         1,237 of 1,244
distributor in the west strip      481 of 1,022         1,021 of 1,022
=================================  ===================  ===================

The worst path now runs from the north row's alpha register in the distributor to the window
lane pin of tile 4, which lies near the top of the block:

.. code-block:: text

   u_win_dist.g_row[1].alpha[0]$_DFF_P_/CLK   (x 8.5, y 99.4)
   ... 8 buffers up the west strip ...
   g_tile[4].u_tile/win_in_alpha[0]           (x 10.8, y 426.4)   572.2 arrival
   library setup time                         -331.2
   slack (MET)                                   9.5

Not checked
-----------

* Clock tree, hold repair, routing, extraction and IR drop have not been run at the top.
  Hold at SS with ideal clocks is met, which says little before the tree.
* The tile views come from the placed tile, without its clock tree, so every tile arc is an
  estimate and the figures above will move when a routed tile replaces them.
* The early sign-off run (``signoff run signoff/mlse_top.toml --early``) fails its sdc check,
  because the top's configuration does not yet give the port drivers, loads and scan
  budgets, and names no views for ``mlse_tile``. With those entries and the tile's LEF and
  SS, TT and FF views added in a trial copy, every check of the early run passes.
* The grid passes the connectivity check on both nets. Its static drop against the 1.6% share
  of the top is not known until the power run.
