Tile clock tree, routing and sign-off
=====================================

The placed tile was taken through its clock tree, routing, a hold ECO on extracted wires,
fill, the GDS merge and its views with ``make route-tile gds-tile tile-views``. The whole flow
after placement takes under two minutes on 8 threads and at most 2.3 GB. The first routed
tile went through the full sign-off (``signoff run signoff/mlse_tile.toml -j 4``), which took
47 minutes with up to about 33 GB in use. The final tile was checked again with ``--only``
on the checks that its changes touch.

Clock tree
----------

The tree is built from the clock pin at the middle of the north edge, with clock wire
estimated on M5 and skew bounded at 30 ps. It has 453 buffers in up to six levels over the
8,736 registers and 16 clock gates. The builder reported 289 to 295 ps of insertion at SS on
its estimate. On the first routed tile, sign-off read a mean insertion of 262 ps, 14 ps of
skew and 7 ps of skew between the port registers.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the
port delays count from the mean arrival, and setup and hold are repaired at SS and FF. The
scan enable stays free in the flow, so the scan paths get hold repair, and its net keeps the
buffer tree that repair gave it in placement. Hold takes most of the new cells: 1,179
buffers after the tree, 1,160 at global route and 398 in the ECO, nearly all on scan paths
from one register's QN to the next one's SI.

Routing
-------

On M2 to M6, global routing had 3,868 tracks of overflow on its first routes and none after
the extra passes, with 38% of the resources used. The detailed route ends with no violations,
and so does the ECO's.

The first routed tile used M1 for signals as well. Sign-off's DRC then found one marker that
stock blocks never have::

    FAIL  drc          3 of 4 items passed, 2501 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (34.31, 128.65) in mlse_tile

At that place the router had joined two pins of net ``g_engine[1].u_engine._12022_`` with a
short M1 wire and widened it by a patch beside the cell's V0. The deck reads only 47 of the
231 windows of the die, so more such places may have been missed. Signals now route on M2
to M6, which is also the platform's own choice, and M1 holds only the cells' pins.

Hold after the detailed route
-----------------------------

On M2 to M6 the extracted hold at FF fell to 1.4 ps, against 8.9 ps at global route. The
worst paths run between registers on different clock gate branches, QN straight to SI::

    g_engine[3].u_engine.read_index[0]$_SDFFE_PP0P_/QN -> g_engine[3].u_engine.metric_index[5]$_DFF_P_/SI
     139.3  clock network delay, launch
     163.0  clock network delay, capture
       1.4  slack (MET)

A hold margin of 12 ps at global route only raised it to 2.9 ps, because the routed clock
wires, not the data wires, move. The ECO stage (``flow/tile/eco.tcl``) therefore pads hold on
the extracted detailed route to 6 ps, and routes the changed nets again.

Results
-------

Slacks are sign-off's, on its own extraction, in the functional mode. Shift mode has the same
hold figures and over 2 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - DRC markers
     - Verdict
   * - Signals on M1 to M6
     - +37.2
     - +126.7
     - +17.3
     - +5.2
     - 1
     - FAIL
   * - Signals on M2 to M6, hold ECO
     - +35.3
     - +137.3
     - +31.0
     - +11.2
     - 0
     - PARTIAL

Other figures of the first run: 90,186 placed cells at 62.1% utilization, 12,379 um2 of
cells, 560 mm of wire with no router violation, 20.7 mW in the power-virus run and a static
drop of 0.23% against the tile's 0.8%. LVS, equivalence, the grid and the electrical checks
passed.

What failed or was not checked
------------------------------

- The final tile has not had a whole sign-off run. The runs on it were ``--only
  slack,electrical,structure`` (11 minutes) and ``--only routing,drc,lvs,placement``
  (21 minutes), and all passed. The grid, IR, power, equivalence, gate simulation, clock,
  SDC and constraint checks passed on the first routed tile and were not repeated.
- The record check fails until a whole run writes the tile's row of ``runs/signoff.csv``
  with ``--record``. It stands in ``signoff/pending``.
- Coverage failed on the first run, because the bench's random-start run tripped the tile's
  lane assertions before reset. The bench has been changed since, and coverage was not run
  again.
- The first run also failed the structure check on the unread ``scan_mode`` port. The
  configuration now lists it under ``[[allow]]`` with its reason, and structure passed on
  the final tile.
- Both DRC runs read 47 of the 231 windows of the die.
- The tile keeps 6 ps of hold for itself. Whether that covers the tile in the top's flat
  timing was not checked here.
