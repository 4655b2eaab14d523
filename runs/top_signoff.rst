First sign-off run of the routed top
====================================

The sign-off command ran once on the routed top with the layout, timing, decks, logic and
levels groups (``signoff run signoff/mlse_top.toml --only layout,timing,decks,logic,levels
-j 4``). The bench, coverage, mutant and gate-level groups ran separately for the project,
so they were left out here. The run ended SIGNOFF FAIL on structure, crossings, drc, lvs
and levels, with 17 checks passed.

Results
-------

=============  ==================================================================
check          result
=============  ==================================================================
slack          pass, setup +33.2 ps at SS and hold +5.2 ps at FF in func (36 items)
clocks         pass, with the port registers within the allowed spread of the mean
electrical     pass
routing        pass, no violation, open or short
placement      pass
grid, macros   pass
power          pass, 9.67 mW in the top's own cells on the power-virus run at TT
clock figures  latency 556.1 ps and skew 59.2 ps over the top's own registers at SS
ir             pass, 0.215% on VDD and 0.258% on VSS, tiles drawing nothing
equiv, rtl     pass, with scan_en held at 0
lvs            fail, the tile cell differs from the tile's own GDS
drc            fail, the same stale tile cell, and 8 V0.M1.AUX.3 markers inside it
levels         fail, no run of the tile has judged this GDS
crossings      fail, 156 crossings without an entry
structure      fail, 13 unread AHB inputs without an entry
=============  ==================================================================

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 260 s
           fail gds/cells: 1 cells differ between the GDS and the database: mlse_tile is not drawn as in its library
   FAIL  crossings    1 of 2 items passed, 302 s
           fail unlisted/func: 156 crossings with no [[crossing]] entry: lane_rst_n (asynchronous) to u_lane_rst_sync.first_stage (lane_clk), ...
   FAIL  structure    5 of 6 items passed, 35 s
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[20], ...
   PASS  ir           2 of 2 items passed, 928 s

Causes and fixes
----------------

* The tile was routed again three minutes after the top's GDS was streamed, and its GDS
  changed with it. The top's GDS still held the earlier tile, so LVS stopped at the cell
  comparison. Its tile cell differed from the tile's GDS in the drawn area of most layers
  (M5 by 7%). Streamed again from the new tile GDS, the tile cell has the same area as the tile's own GDS
  on all 30 layers. The tile's pins and outline are
  the same, and flat timing with the new tile's netlist and SPEF still passes (setup +25.8 ps,
  hold +5.6 ps, insertion 566.5 ps, skew 51.8 ps at SS).
* The crossings are the configuration and snapshot handshakes, the reset status bits and
  the lane reset. They are now listed as synchronizers, a reset and two qualified held words.
* No register has a writable bit above 19, and the slave reads only ``htrans[1]``, so
  ``ahb_hwdata[31:20]`` and ``ahb_htrans[0]`` are listed as unread inputs with that reason.
* The 8 DRC markers lie at the same spot of every tile copy, inside the tile, where the
  tile's own first run had found the same rule broken before its re-route.
* The power check counted each tile at what its Liberty view states, which is nothing. Each
  copy now adds the 20.72 mW that the tile's own run measures on the same power-virus run.

IR drop
-------

The grid was not changed. Its drop stays far under the top's share of 1.6% at the virus power,
so no hot spot called for more straps. The maps in ``doc/img/ir_top_*.png`` are from this run,
full scale at 1.6%. The project's own analysis of the same database, with the sign-off's sheet
and via
resistances and bump points, the tiles at 20.72 mW each and the top's cells at the timer's
default activity, is an estimate until the next run:

=====================================  ===========  ===========  ===========  ===========
static drop                            VDD          VSS          VDD x 1.25   VSS x 1.25
=====================================  ===========  ===========  ===========  ===========
this run, tiles at 0 mW                0.215%       0.258%       0.27%        0.32%
tiles at 20.72 mW (estimate)           0.33%        0.35%        0.41%        0.44%
tiles at 75 mW (earlier assumption)    0.91%        1.03%        1.14%        1.29%
=====================================  ===========  ===========  ===========  ===========

With 1.25 times the virus power the top stays under 1.6% and the tile under 0.8% (0.23% at
the virus power in the tile's own run), so the block is under 3% in sum.

Not run or unchecked
--------------------

* The DRC ran on 422 of the die's 2,107 windows, as the command samples a top of this size.
* The crossings, structure and LVS fixes have not had a sign-off run yet.
* The levels check needs a whole passing run of the tile on the same GDS.

Second run, after the top was rebuilt against the re-routed tile
------------------------------------------------------------------

The top was laid out again from its clock tree onwards (``make route-top gds-top``) against the
views of the final tile, and streamed with the final tile GDS. Flat timing on it passes
(setup +17.4 ps at SS, hold +6.0 ps at FF, insertion 561.5 ps, skew 43.8 ps). Two sign-off
runs in groups followed, ``--only structure,crossings,lvs,slack,clocks,electrical,routing,
placement,grid,macros,power,ir,equiv`` and ``--only drc,gatesim,size,goals``, each with its
own output folder.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 507 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  ir           2 of 2 items passed, 1154 s
           drop/VDD 1.2811 % (at most 1.6), 8.97 mV at g_tile[4].u_tile (75.866, 324.243)
           drop/VSS 1.38 % (at most 1.6), 9.66 mV at g_tile[3].u_tile (404.41, 112.725)
   PASS  routing      6 of 6 items passed, 1228 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  gatesim      22 of 22 items passed, 479 s

Structure, crossings and LVS failed only on their pending rows, because the fixes above had
made them pass. Those rows are removed.

==========================  ==============  ==============
figure                      first run       second run
==========================  ==============  ==============
setup, func, SS             +33.2 ps        +20.2 ps
hold, func, FF              +5.2 ps         +6.5 ps
power on the virus run      9.67 mW         175.4 mW
static IR, VDD / VSS        0.215 / 0.258%  1.281 / 1.380%
==========================  ==============  ==============

The first run counted each tile at the power of its Liberty view, which is none. The second
counts each copy at the 20.7 mW of the tile's own run, so its IR is the real figure. It is
within the top's share of 1.6%, and with the tile's 0.232% the block stays at 2.02% on VSS at
1.25 times the virus power, under 3%. The maps ``doc/img/ir_top_*.png`` are redrawn from this run.
Each worst point is a single node at the middle of a tile, where the run draws that tile's
whole current. The tile's current really enters over its M7 straps, so this reads high. The mean over all
1,227,107 nodes is 0.068% on VDD and 0.095% on VSS.

Whole run on the final top
--------------------------

The first whole run on the final top was ``signoff run signoff/mlse_top.toml -j 8 --record``
on the tree of commit e72f9f7, with the tile's whole run of the same GDS in
``build/signoff/mlse_tile``. It took 71 minutes on a machine shared with other jobs (load 13
to 19 on 15 cores), 17 GB at most. The DRC deck cut the GDS into windows in 7 minutes and ran
its 422 windows in 55 minutes, eight at a time, which is why the top's configuration sets a
patience of 4. Every check passed. The run ended SIGNOFF FAIL only because the three pending
rows of the top no longer failed::

   FAIL  drc          3 of 5 items passed, 4269 s
           fail pending/gds/cells: nothing fails under the pending row mlse_top:drc:gds/cells: remove the row
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row mlse_top:drc:rule/V0.M1.AUX.3: remove the row
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mlse_top:record: remove the row
   SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: drc, record

The 8 V0.M1.AUX.3 markers of the first run are gone on the GDS streamed with the final tile,
which routes signals on M2 to M6 only. The three rows were removed, and the run's figures
are in ``runs/signoff.csv``:

==========================  ==================
figure                      whole run
==========================  ==================
setup, func, SS             +20.2 ps
hold, func, FF              +6.5 ps
power on the virus run      176.0 mW (tiles at 20.79 mW each, from the tile's own run)
static IR, worst rail       1.385% (9.69 mV, VSS)
clock latency / skew        551.1 ps / 59.2 ps (top's own registers, SS)
DRC, LVS, routing           clean
==========================  ==================

The DRC deck samples 422 of the top's 2,107 windows, so most of the die was not checked by
this run.
