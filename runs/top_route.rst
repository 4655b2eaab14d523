Top clock tree, routing and flat timing
=======================================

The top was taken from placement through its clock tree, routing, fill, extraction and the
GDS merge with ``make route-top gds-top``, against the views of the routed tile. Flat timing
of the whole block (``make flat-timing``) reads the top's and the tile's final netlists with
their own extracted SPEF, one tile SPEF under each of the eight instances.

Clock tree
----------

The lane clock enters at the southwest corner. Its trunk of BUFx12f cells runs east along
the middle of the south strip and north up the channel between the second and third columns
to the middle of the channel between the rows. There a root drives one branch point for each
half of the die, and each branch drives a leaf buffer between the two clock pins of a tile
column and two taps for the top's own logic: one for its registers and one for its clock
gates. The builder grows trees below the taps, below each clock gate and for hclk in the
south strip. The trunk nets, which reach no register or tile pin, are routed on M6 and M7.

The tile's view gives 248.7 ps of insertion at SS (the mean of its early and late tree
paths). The trunk brings the clock to the tile pins at about 300 ps, so the tiles' registers
see it at 548.5 ps on average. Delay buffers ahead of the taps and the clock gates brought the
top's registers to within 10 ps of that in placement. Flat on extracted wires:

=====================================  ====================  ====================
lane clock arrival, flat                SS                    FF
=====================================  ====================  ====================
69,888 tile registers                  518.4 to 546.6 ps     317.0 to 338.6 ps
2,925 top registers                    514.7 to 566.5 ps     315.6 to 353.4 ps
insertion delay (latest register)      566.5 ps              353.4 ps
skew across tiles and top              51.8 ps               37.7 ps
=====================================  ====================  ====================

Routed on M6 and M7, the trunk is about 15 ps faster than its estimate on M5, so the tiles
now come a little ahead of the top's registers.

A stock tree built from the port on the same placement (a trial, not kept) ranged from
246.5 ps at a tile pin to 756.6 ps at the sample history, 510 ps of skew before the tiles'
own insertion. Neither tree crowds the corner: within 60 um of it the stock tree has 23
clock cells and ours 28, four of them above the leaves in both. The leaves there drive the
crossings and the south end of the distributor.

Three things had to change before the tree met its targets:

* Gated registers came up to 250 ps after the ungated ones, since the clock gates sat among
  their enable logic up to 170 um from their registers and hung at the bottom of the taps'
  trees. Each gate now moves to the middle of its registers, the gates have taps of their own,
  and each gate is balanced by itself.
* With RVT buffers below the taps, groups balanced within 10 ps at SS were 35 ps apart at FF.
  The whole clock network is LVT now, and the groups stay within 16 ps at FF.
* The scan enable is free in the flow, so that shift paths get hold repair. At the functional
  period its paths into the register file failed by 200 ps and took thousands of repair
  buffers. Its setup paths are now left to the shift mode in the flow scripts. The sign-off
  modes hold it by case analysis, as before.

Hold repair added 1,851 buffers. Most sit on the 151 sample inputs, whose hold budget counts
from the mean arrival: the timer takes the reference register's early latency against the
input register's late one, which costs about 45 ps at FF. Hold repair may therefore use the
kit's delay cells, which cut the buffers after the tree from 1,037 to 725 in one trial.

Routing and the strips
----------------------

With the 10.8 um west and 21.6 um east strips of the placement, the global route ended with
67 to 125 gcell edges one track over. The detailed route then stood at over 62,000 violations
after its first two passes, nearly all in the middle third of the two side strips:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63068.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short             1630      0   6648      0   1005      0   6823      0   1199      0  33386

That is where the sample bus and the LLR bus, spread along the full height of their edges,
meet their registers, under the via stacks of the M7 straps every 2.7 um. Both side strips
were widened by 10.8 um (21.6 um west, 32.4 um east), which makes the die 485.028 x 426.330 um.
The global route then closed with no overflow and the detailed route with no violation.

======================================  ====================  ====================
figure                                  10.8 / 21.6 um        21.6 / 32.4 um
======================================  ====================  ====================
gcell edges over capacity               67 to 125             0
detailed route violations               63,068 (unfinished)   0
placed WNS at SS                        +26.1 ps              +26.1 ps
west and east strip utilization         21.1% and 16.0%       10.5% and 10.6%
======================================  ====================  ====================

Timing
------

Extracted, the routed top meets setup by 25.3 ps (lane_clk) and 18.2 ps (hclk) at SS and
hold by 9.1 ps and 5.0 ps at FF, against the tiles' views. The worst setup path is again the
reassembly's output select (``u_llr_reasm.first_slot[0]`` to ``llr_data[5]``). Flat:

================  =========  =========  =========  =========
mode and corner   setup WNS  hold WNS   insertion  skew
================  =========  =========  =========  =========
func, SS          +24.2 ps   +18.8 ps   566.5 ps   51.8 ps
func, FF          +250.5 ps  +5.6 ps    353.4 ps   37.7 ps
shift, SS         +4329 ps   +18.8 ps   566.5 ps   51.8 ps
shift, FF         +4508 ps   +5.6 ps    353.4 ps   37.7 ps
================  =========  =========  =========  =========

The flat script was seen to fail on the placed top, whose clock has no tree: insertion
8,110 ps, skew 7,794 ps and setup -9,035 ps at SS, eight checks failed.

Not checked
-----------

* The insertion delay leaves 28.5 ps to the limit at SS, set by a top register. The latest
  top registers are 20 ps after the tiles' latest, because the balance is made on estimates
  that take M5 for the trunk, which is routed on M6 and M7.
