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
die                    457.488 x 429.300 um
tile                   102.816 x 205.632 um, north row mirrored about x
strips                 10.8 um on the west, east and south edges
channels               8.208 um between columns, 7.128 um between the rows
top cells              21,927 cells, 3,128 um2, 12.7% of the free rows
strip utilization      west 21.9%, east 37.3%, south 6.8%
scan chains            32 and 33: 1,449 and 1,450 flops, 34: 230 flops
bumps                  81 on a 50 um checkerboard, 648 feed points on M9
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

The counts below are of the registers and clock gates of each unit. The last column is the
final geometry, described next.

==============================  ================  ================  ================
figure                          free              strips            strips, final
==============================  ================  ================  ================
placed WNS at SS                -23.9 ps          +9.5 ps           +22.3 ps
placed TNS at SS                -605.5 ps         0.0 ps            0.0 ps
counters in the east strip      0 of 111          106 of 111        111 of 111
reassembly in the east strip    910 of 1,244      1,237 of 1,244    1,243 of 1,244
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

Worst path
----------

The worst path lies inside the reassembly, from the slot pointer through the output select,
the scaling adder and the saturation to the LLR output register, about 25 cells deep. The
placement adds little to it:

.. code-block:: text

   u_llr_reasm.first_slot[1]$_SDFFE_PP0P_/CLK            0.0
   ... AO22, AO221, XOR2, FAx1, OR2, XNOR2 ...
   u_llr_reasm.llr_data[172]$_DFF_P_/D                 847.9 arrival
   library setup time                                  -42.6
   slack (MET)                                          22.3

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
