Power grid under the stronger power virus
=========================================

The first grid passed its IR shares on the first power virus, which drew 20.8 mW a tile. That
virus was not the heaviest load (``runs/activity.rst``), and on the stronger one (34 mW a
tile, 288 mW for the block) the first grid's top read 2.28% on VSS against its 1.6% share. The
grid of both levels and the clock tree at the southwest corner then changed, and the block
was rebuilt from a clean checkout with ``make signoff``.

Before and after
----------------

"Before" is the first grid on the stronger virus: the tile's routed database of the first whole
tile run with ``--only power,ir`` (``build/signoff/tilegrid-3``) and the top's routed database
of its first whole run with ``--only power,ir`` (``build/signoff/activity-top-virus``), both on
commit 3fef305's bench. "After" is the clean ``make signoff`` of commit 77004cf
(``build/signoff/mlse_tile`` and ``build/signoff/mlse_top`` of that build), the grid of release
1.0. "Release 1.1" is the release run of commit 3191b18 (``runs/release.rst``), whose tile adds
the clock-buffer stubs and whose top adds the missing rail stacks and the corner's clock
changes. Drops are in percent of 0.7 V, and the maps of each level share one full scale (tile
5.6 mV, top 11.2 mV).

=========================================  ================  ================  ================
figure                                     before            after             release 1.1
=========================================  ================  ================  ================
tile power on the virus (TT)               34.16 mW          33.87 mW          33.87 mW
block power on the virus (TT)              287.5 mW          285.4 mW          285.4 mW
tile worst drop, VDD / VSS                 0.244% / 0.267%   0.143% / 0.140%   0.110% / 0.116%
tile exchange arrays, VDD / VSS            1.46 / 1.64 mV    0.77 / 0.83 mV    not read
top worst drop, VDD / VSS                  2.110% / 2.275%   1.098% / 1.002%   1.098% / 1.001%
top tile entries, worst VDD / VSS          14.8 / 15.9 mV    7.69 / 7.01 mV    7.69 / 7.01 mV
top west strip (x < 21.6 um), VDD / VSS    2.24 / 4.02 mV    3.01 / 3.99 mV    2.55 / 3.75 mV
southwest corner (60 um), VDD / VSS        1.03 / 2.19 mV    1.48 / 1.87 mV    0.99 / 1.69 mV
clock cells within 60 um of the entry      32                24                18
sum of levels, VDD / VSS                   2.354% / 2.542%   1.241% / 1.142%   1.208% / 1.117%
sum at 1.25 times, VDD / VSS (max 3%)      2.94% / 3.18%     1.55% / 1.43%     1.51% / 1.40%
flat setup WNS, SS                         +17.4 ps          +24.9 ps          +29.9 ps
flat hold WNS, FF                          +6.0 ps           +7.2 ps           +11.4 ps
insertion delay, SS                        561.5 ps          560.8 ps          554.3 ps
skew across tiles and top, SS              43.8 ps           35.8 ps           33.6 ps
=========================================  ================  ================  ================

The tile's exchange-array figures of the "after" column come from the same grid in a trial
run (``build/signoff/tilegrid-1``), whose database equals the clean build's. The corner and
strip figures are the worst node within those areas, read from the runs' voltage files. The
timing of the "before" column is the flat timing of the first top against the final first
tile, as recorded in the README of that time.

What changed
------------

- Tile: M5 straps every 2.7 um and M7 straps every 5.4 um over the whole width, in place of
  5.4 um and 10.8 um with a second set over the exchange column. The map showed the drop along
  the 18 nm rails between via stacks and under the large clock buffers, and the exchange column
  was the coolest part of the tile. Five supply pins per net were added and none moved.
- Top: the drop run feeds each tile at one node on the middle line of its M7 pins. The first
  grid's M8 pairs covered that line with VDD in the south row and VSS in the north row, so the
  other net crossed 1.3 um of a 0.288 um M7 pin. A pair of 0.48 um M8 straps, one of each net,
  now runs along both lines, with the 2 um pairs in bands around them.
- Top: the west strip's last M7 strap lies against the first tile column, and the west
  strip's clock tap gets a tree of its own with clusters of up to 40 registers within 60 um.
  Clock cells within 80 um of the entry keep 8 free sites on each side. Routing repairs hold
  with 8 ps of margin.

West strip straps
-----------------

The release grid moved the M7 straps so that the last strap of the west strip lay against the
first tile column. The stripe starts with VSS, so that strap was VSS and the nearest VDD strap
stood 1.63 um from the end of the rows, where the west tap's clock buffers and the
distributor's registers sit. On the release map the VDD drop along the row at y = 337.8 um
climbs from 2.04 mV at x = 17 um to 3.01 mV at the column.

The first change gave the west strip an M7 stripe of its own in ``flow/top/pdn.tcl``: straps
of 0.416 um,
the next width that the kit allows below 0.544 um, at a 1.8 um pitch for each net, with a VDD
strap against the halo and a VSS strap 0.9 um before it. The rest of the die keeps the wide
straps where they were. The stacks use the same via arrays with five cuts in place of seven.

The area figures are the worst node of each rail, printed by ``scripts/ir_areas.py`` from a
run's voltage files. On the release top it prints the figures of the table above (3.01 / 3.99
mV and 1.48 / 1.87 mV).

.. code-block:: text

   signoff run signoff/mlse_top.toml --only power,ir -j 4 --out build/signoff/top-west1
   python3 scripts/ir_areas.py build/signoff/top-west1 build/mlse_top/final.def

The run took 21 min 25 s: 7 min for power, then 13 min for the two rails.

============================================  ================  ================
figure (mV)                                   release 1.0       west strip straps
============================================  ================  ================
west strip (x < 21.6 um), VDD / VSS           3.01 / 3.99       2.37 / 4.08
southwest corner (60 um), VDD / VSS           1.48 / 1.87       1.39 / 1.83
top worst drop, VDD / VSS                     7.69 / 7.01       7.67 / 7.00
global route overflow / router violations     0 / 0             0 / 0
============================================  ================  ================

VDD in the strip and the corner fell, but neither reached the first grid's 2.24 and 1.03 mV,
and VSS in the strip rose by 0.09 mV. The map shows why the straps alone cannot reach them.
Along the row at y = 338.9 um the VDD drop climbs smoothly from 1.41 mV at the west edge to
2.1 mV near the column, and rows with heavy cells add only 0.2 to 0.3 mV to that. The worst
VSS node (x = 19.3 um, y = 320.2 um) lies 4 um below the north row's supply entry line, on a
slope from 2.5 mV at x = 3 um to 3.9 mV at x = 20 um. Both slopes follow the first column's
tile current, read here as the current that enters along the M8 entry pair, so the upper
grid sets most of the drop there.

A variant with the last VSS strap 0.51 um from the VDD strap at the edge gave 4.19 mV for VSS
in the strip, worse again, with the same solver and the first run's power (VSS only, in
``build/topscreen``). The corner's worst VDD node is a local peak of 0.45 mV beside a
BUFx12f of the west tap (``clkbuf_2_4__f_lane_clk_west_strip_out``, x = 18.3 um, y = 58.3 um),
which sits under a VDD strap, so that peak is set by its rail and stack.

The stripe was taken out again (commit ea61744). The top's own sign-off run of the first
release 1.1 build (commit 4957648) failed the DRC deck with 18,334 markers of ``M5.W.3``, an M5
width that is an even multiple of the minimum, along the via stacks under the new straps
(for example at 14.54, 208.41 um). Stock blocks never break this rule, and the deck had not
run on the stripe before. On that build, with the final clock tree and the tile's stubs, the
stripe gave these worst nodes (``scripts/ir_areas.py`` on the run's voltage files):

============================================  ================  ================
figure (mV)                                   release 1.0       build of 4957648
============================================  ================  ================
west strip (x < 21.6 um), VDD / VSS           3.01 / 3.99       2.65 / 3.51
southwest corner (60 um), VDD / VSS           1.48 / 1.87       0.94 / 1.64
top worst drop, VDD / VSS                     7.69 / 7.01       7.67 / 7.00
============================================  ================  ================

A stripe of another width, with via arrays that the deck accepts, would have to meet the deck
before it returns. That was not tried in this round.

Stubs beside the tile's clock buffers
-------------------------------------

The tile's worst nodes sit beside its large clock buffers, which draw 10 to 22 uW each against
a median of 0.075 uW, and whose current the 18 nm rails carry up to 1.35 um to the nearest
stack. A stage after the tree (``flow/tile/stubs.tcl``) now gives every BUFx12f, BUFx16f and
BUFx24 of the tree that stands more than 0.5 um from an M5 strap a VDD and a VSS stub of M5
over its middle. Each stub is 6.1 um long, so that it crosses one M6 strap of its net, and
pdngen puts the grid's own stacks (M2 to M5, M5 to M6) wherever a stub crosses a rail or a
strap of its net. Of the tree's 54 such buffers, 25 got a pair, and the rest stand at a strap
or share a neighbour's pair. The stacks are the via arrays of the grid's straps, and the
router ended with no violation.

.. code-block:: text

   signoff run signoff/mlse_tile.toml --only drc,slack,power,ir -j 4 --out build/signoff/tile-stubs1

The tile was built on commit 3e4b3f4 with the stage added, and the run took 37 min. The DRC
deck ran on the default draw of 47 windows and judged nothing beyond the classes that stock
blocks break. Other seeds have not run on the stubs.

=========================================  ===================  ===================
figure                                     release 1.0          stubs
=========================================  ===================  ===================
tile worst drop, VDD                       0.143% (0.998 mV)    0.110% (0.768 mV)
tile worst drop, VSS                       0.140% (0.983 mV)    0.116% (0.813 mV)
tile setup WNS, SS                         +40.0 ps             +43.9 ps
tile hold WNS, FF                          +9.9 ps              +10.8 ps
tile power on the virus (TT)               33.87 mW             33.88 mW
DRC (47 windows, default draw)             pass                 pass
=========================================  ===================  ===================

The worst nodes are still at tree buffers: VDD at ``clkbuf_2_1__f_lane_clk``, a BUFx24 under
its own pair of stubs, and VSS at ``clkbuf_2_0__f_lane_clk``, a BUFx16f on a VSS strap.

Open
----

- The timing figures of the "after" column include the clock ECO of ``runs/top_eco.rst``.
  The clean build without it had flat setup +3.9 ps at SS, insertion 576.6 ps and skew 51.7
  ps, because routing moved two clock branches away from their balance.
- The west strip and the corner are still above the first grid's VDD figures, and VSS in the
  strip is 0.09 mV above release 1.0 (section "West strip straps"). All stay under a third of
  the top's share. The DRC deck has not run on the narrower straps.
- The tile's stubs have met the DRC deck on one draw of 47 windows only.

Missing rail stacks
-------------------

A screening run of the top of commit d7e7fff (the corner tap of ``runs/top_clock.rst``) read
3.58 mV on VSS within 60 um of the entry, at ``clkbuf_1_0_0_lane_clk_west_corner_out``
(20.03, 25.92 um), a BUFx12f at the east end of its row. The grid generator had left out the
stack from M2 to M7 where that row's VSS rail crosses the west strip's last VSS strap, the one
against the first column's halo. It does so on that strap at every VSS rail under a VDD M8
strap, 150 of its 790 rails, and those rails fed their cells from the previous VSS strap
2.7 um away. The other straps of the strip have all their stacks.

``pdn.tcl`` now copies the nearest complete stack of the same strap to each rail of the west
strip that lacks one, above the south strip. The generator leaves out about 4,000 more on the
short straps that end at the tiles in the south strip, the channel and the north strip. Copied
there too, some stood on the top's pins on the south edge, and extraction stopped on 32 signal
nets touching supply metal, so those stay as the generator left them.

The screening runs use ``--only power,ir`` with each tile copy set to 33.873 mW, the tile's
power on the virus, because the top's own run takes that figure only from a whole tile run that
passed. Figures are the worst node of each area from ``scripts/ir_areas.py``.

============================================  ============  ============  ============  ============
figure (mV)                                   ea61744       d7e7fff       d7e7fff with  with stacks
                                              (sign-off)                  entry cut     (6344f6c)
============================================  ============  ============  ============  ============
west strip (x < 21.6 um), VDD / VSS           2.87 / 3.84   2.61 / 3.78   2.60 / 3.72   2.55 / 3.75
southwest corner (60 um), VDD / VSS           0.98 / 1.81   1.40 / 3.58   1.40 / 3.59   0.99 / 1.69
top worst drop, VDD / VSS                     7.69 / 7.01   7.69 / 7.01   7.70 / 7.01   7.69 / 7.01
============================================  ============  ============  ============  ============

The last column's build had the routed pass's multi-step moves but not yet its setup repair
(``runs/top_clock.rst``). The release build's own figures are in ``runs/release.rst``.

Entry pair cut at the west strip
--------------------------------

The strip's VDD slope follows the first column's current along the entry lines, so a trial cut the
entry pair of M8 straps at the first column's halo and removed its vias and pin shapes west of
there, so that the strip's M7 and M9 straps no longer joined it. The strip's worst VDD node
moved from 2.61 to 2.60 mV and the top's worst node rose from 7.69 to 7.70 mV, so the cut was
dropped. With this, three different changes to the strip's grid (the narrow M7 stripe, its
variant with the last VSS strap 0.51 um from the edge, and the entry cut) have not brought the
strip's VDD to the first grid's 2.24 mV. The strip's VDD fell from 2.87 to 2.61 mV with the
clock change of d7e7fff alone, which left fewer and larger leaves in the strip. The best value
on a layout that also met the deck is the release build's (``runs/release.rst``).
