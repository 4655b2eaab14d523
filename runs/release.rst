Release 1.0 run
===============

Release 1.0 is commit 3136cb0. A fresh clone of it, with the locked limits beside it and an
empty ``build/`` (a link to a new folder on the build machine's scratch disk), ran ``make signoff`` without
a break, and then ``signoff run --release`` at both levels on the same build. Every run gave
SIGNOFF PASS. Nothing was running beside them on the machine.

Runs
----

============================================================  ===========  ===================================
step                                                          wall time    result
============================================================  ===========  ===================================
synthesis and layout of both levels to GDS, with the top's    4.7 min      tile and top GDS written, router
clock ECO stage                                                            violations 0
``signoff run signoff/mlse_tile.toml -j 4 --record``          33.3 min     SIGNOFF PASS mlse_tile, 27 passed
``signoff run signoff/mlse_top.toml -j 8 --record``           42.2 min     SIGNOFF PASS mlse_top, 29 passed
floorplan, scan and final checks, scan shift, flat timing,    2.3 min      every check passed, 32 files with
equivalence, four-state reset run, IR maps, hand-off                       a manifest
whole ``make signoff``                                        82.5 min     exit 0 (``Elapsed 1:22:30``)
``signoff run signoff/mlse_tile.toml --release -j 4``         32.3 min     SIGNOFF PASS mlse_tile, 28 passed
``signoff run signoff/mlse_top.toml --release -j 8``          41.3 min     SIGNOFF PASS mlse_top, 30 passed
============================================================  ===========  ===================================

The ``lock`` check compared the project's limits files with the locked ones and passed at
both levels, which the closure runs could not do. The release runs also judged ``record``:
every figure of each level lay within 2% of ``runs/signoff.csv``, and all of them equal the
recorded ones. The largest process of ``make signoff`` held 16.5 GB.

The layout is the one signed off before. The routed top after the ECO stage (``10_eco.def``),
its netlist and its SPEF have the same bytes as those of the ECO run in ``runs/top_eco.rst``,
and the tile's routed DEF and SPEF equal the closure build's, so the flow repeats exactly at
pinned thread counts. The hand-off's top GDS is the file that the top's run read (SHA-256
starting 9fe157d7efec32e5).

Sign-off lines
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1930 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2000 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  power        4 of 4 items passed, 520 s
           note: each mlse_tile counts with the 33.87 mW of its own run
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 2524 s
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   release runs
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

=======================================  ==============================  ==============================
figure                                   mlse_tile                       mlse_top
=======================================  ==============================  ==============================
setup, func, SS                          +40.0 ps                        +24.0 ps (tile views)
hold, func, FF                           +9.9 ps                         +8.8 ps (tile views)
static IR, VDD / VSS                     0.143% / 0.140% (0.8%)          1.098% / 1.002% (1.6%)
worst drop, VDD / VSS                    0.998 / 0.983 mV                7.689 / 7.012 mV
power on the virus run, TT               33.87 mW                        285.3 mW
DRC, LVS, routing                        clean, 47 of 231 windows        clean, 422 of 2,107 windows
die area                                 20,744.4 um2 (goal 20,745)      206,782.0 um2 (goal 206,782)
utilization, routed                      62.2%                           9.6% outside the tiles
mutants caught, all / control            29 of 30 / 19 of 20             28 of 30 / 18 of 20
RTL coverage, lines / branches           100% / 100%                     100% / 100%
cells                                    81,909 logic cells              670,706 in all levels
=======================================  ==============================  ==============================

The sum of both levels' drops at 1.25 times the virus power is 1.55% on VDD and 1.43% on VSS,
against 3%.

Flat timing of the top with all eight tile copies (``make flat-timing``):

.. code-block:: text

   pass  func slow setup WNS 24.9 ps
   pass  func fast hold WNS 7.2 ps
   pass  func slow insertion delay 560.8 ps (under 595)
   pass  func slow skew across tiles and top 35.8 ps (at most 100)
   pass  func fast insertion delay 358.3 ps (under 595)
   pass  func fast skew across tiles and top 41.6 ps (at most 100)
   pass  shift slow setup WNS 4316.7 ps
   pass  shift fast hold WNS 7.2 ps

The final check reads SLVT at 0% of the tile's cells and 16.2% of the top's, and both
outlines equal the frozen ones. The scan shift passes through all 4 tile chains and all 35
top chains (73,043 flops), the placed tile is equal to its RTL, and the four-state run leaves
no control output unknown for 440 lane cycles after reset.

Notes
-----

- ``make signoff`` draws the IR maps into ``doc/img`` of the checkout, so the hand-off's
  manifest calls the tree "3136cb0 with local changes". The tile's maps came out with the
  same bytes. The top's two maps differ from the committed ones in their pixels although
  every figure printed on them is the same, and the maps of this run are committed.
- The DRC deck reads 47 of the tile's 231 windows and 422 of the top's 2,107, as in every
  earlier run.
- Mutants 5, 11, 96 and 100 of the top's draw and 21 and 106 of the tile's survive. What
  settles each is in ``runs/mutants.rst``.

Release 1.1 builds
==================

Release 1.1 is not signed off. Two clean builds ran, each in a fresh clone with
an empty ``build/`` link. The ``--release`` runs have not run on the second.

==============================================================  ===========  ====================================
step                                                            wall time    result
==============================================================  ===========  ====================================
commit 4957648, ``make signoff``                                49.3 min     tile SIGNOFF PASS (27); the top's run
                                                                             ended by the kernel for lack of memory
commit 4957648, ``signoff run signoff/mlse_top.toml -j 8``      58.5 min     SIGNOFF FAIL, ``drc``: 18,334 markers
``--record`` on the same build                                               of ``M5.W.3`` under the west strip's
                                                                             narrow M7 straps
commit ea61744, ``make signoff``                                93.3 min     tile SIGNOFF PASS (27), top SIGNOFF
                                                                             PASS (29), every project script,
                                                                             hand-off of 32 files
==============================================================  ===========  ====================================

The first build's top run was ended because four DRC draws of the top ran beside it, and the
kernel chose the sign-off run. The draws were then marked as the kernel's first choice, and
the top's run was repeated on the same build, which found the ``M5.W.3`` markers. The straps
were taken out (commit ea61744) and the block was built again from a fresh clone. The tile's
GDS is the same in both builds (SHA-256 starting c9ec07e2b4381007).

Lines of the second build's runs:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=285.37 period_ns=0.94118 setup_slack_ns=0.038454 hold_slack_ns=0.012284 ...
   pass  func slow setup WNS 31.2 ps
   pass  func fast hold WNS 11.4 ps
   pass  func slow insertion delay 554.4 ps (under 595)
   pass  func slow skew across tiles and top 39.7 ps (at most 100)
   EXIT 0 WALL 5600 s

The README's section "Towards release 1.1" compares these figures with release 1.0's. The
``--release`` runs at both levels and the top's extra DRC draws ran on a later commit,
3191b18 (section "Release 1.1").

Release 1.1
===========

Release 1.1 is commit 3191b18. A fresh clone with an empty ``build/`` link ran
``make signoff`` at eight threads, and then ``signoff run --release`` at both levels on the
same build. Its GDS files are byte for byte those of the builds in which the changes were
judged (SHA-256 of the top's ``final.gds`` starting 56778eefccb4c074, of the tile's
``9_route.gds`` starting c9ec07e2b4381007, the tile unchanged since commit 4957648).

==============================================================  ===========  ====================================
step                                                            wall time    result
==============================================================  ===========  ====================================
``make signoff`` (layouts, both sign-off runs with              90.9 min     tile SIGNOFF PASS (27), top SIGNOFF
``--record``, project scripts, hand-off)                                     PASS (29), every project script,
                                                                             hand-off
``signoff run signoff/mlse_tile.toml --release -j 4``           31.0 min     SIGNOFF PASS mlse_tile, 28 passed
``signoff run signoff/mlse_top.toml --release -j 8``            53.4 min     SIGNOFF PASS mlse_top, 30 passed
==============================================================  ===========  ====================================

The DRC deck then ran with four more seeds at each level on the same GDS files, each draw in a
run of its own, and all ten draws are clean (``drc_draws.rst``): 151 of the tile's 231 windows
and 1,233 of the top's 2,107 were checked at least once.


Lines of the runs:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=285.38 period_ns=0.94118 setup_slack_ns=0.025422 hold_slack_ns=0.01294 ...
   pass  func slow setup WNS 29.9 ps
   pass  func fast hold WNS 11.4 ps
   pass  func slow insertion delay 554.3 ps (under 595)
   pass  func slow skew across tiles and top 33.6 ps (at most 100)
   pass  func fast skew across tiles and top 27.7 ps (at most 100)
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_top: 30 passed (--release)

The corner and strip figures come from ``scripts/ir_areas.py`` on the top's run and the clock
cells from ``scripts/corner_clock.py`` with that run's ``power/instances.tsv``:

.. code-block:: text

   area (worst node, mV)           VDD      VSS
   west strip (x < 21.6 um)       2.55     3.75
   corner (60 um of lane_clk)     0.99     1.69
   whole level                    7.69     7.01
   clock cells within 60 um: 18
   peak per 20 um square: 6 at x 0, y 0 um
   power of those cells: 0.258 mW

Notes
-----

- ``make signoff`` records the figures into ``runs/signoff.csv`` and draws the IR maps into
  ``doc/img`` of the clone, so the hand-off's manifest calls the tree "3191b18 with local
  changes". Those files were committed afterwards (commit b05be21). The tile's maps came out
  with the same bytes.
- Two DRC draws of the top ran beside the top's sign-off run in ``make signoff`` and were ended
  by the kernel for lack of memory at about 300 of 422 windows, although their processes were
  its first choice. The sign-off run went on. Its own DRC then took 54 minutes.
- The screening IR runs of ``runs/ir_grid.rst`` and this run agree on the corner and strip
  figures to the printed digit, because the screening build's layout differs only in the
  routed pass's setup repair.

Release 1.2
===========

Release 1.2 is commit 872395f: release 1.1 with ECO 1 (``runs/eco1.rst``). A fresh clone with
an empty ``build/`` link ran ``make signoff`` at pinned thread counts, then
``signoff run --release`` on both ECO configurations on the same build, and then release 1.1's
own configurations on the base databases of that build (the commands of ``make
signoff-base``, see the notes).

==============================================================  ===========  ====================================
step                                                            wall time    result
==============================================================  ===========  ====================================
``make signoff``: release 1.1's layouts, the patched copy, the  97.5 min     tile SIGNOFF PASS (28, frozen
ECO at both levels and the top's GDS (7.4 min), both ECO                     included), top SIGNOFF OPEN (29
sign-off runs with ``--record``, project scripts, hand-off                   passed, frozen open on its tool
                                                                             row), every project script,
                                                                             hand-off of 32 files
``signoff run signoff/mlse_tile_eco1.toml --release -j 4``      30.3 min     SIGNOFF PASS mlse_tile_eco1, 29
                                                                             passed (frozen and record included)
``signoff run signoff/mlse_top_eco1.toml --release -j 8``       55.0 min     SIGNOFF FAIL mlse_top_eco1, 30
                                                                             passed (record included), frozen
                                                                             failed: its tool row is not
                                                                             excused in a release run
``signoff run signoff/mlse_tile.toml -j 4`` (release 1.1's      29.2 min     SIGNOFF PASS mlse_tile, 28 passed
tile on the base database, beside the ECO'd tile's
``--release`` run)
``signoff run signoff/mlse_top.toml -j 8`` (release 1.1's top   53.2 min     SIGNOFF PASS mlse_top, 30 passed
on the base database)                                                         (record included)
==============================================================  ===========  ====================================

Every figure of both ECO runs equals the working build's runs of ``runs/eco1.rst`` to the
printed digit, and the files have the same bytes: the ECO'd tile's routed DEF (SHA-256 starting
48c01866ce50adf7), the hand-off's tile GDS (fe45c706110feea3) and top GDS (6333a4ade529bee1).
Release 1.1's routed tile and top DEF, SPEF and GDS in this build equal those of the working
build. ``make signoff`` left the checkout unchanged: the recorded figures were already in
``runs/signoff.csv`` and the IR maps came out with the committed bytes, so the manifest names
the tree of commit 872395f with no local changes. Its largest process held 16.7 GB. The tile's
equivalence script (``make eco1-equiv``) ended with exit 0 and found the routed tile equal to
the patched RTL.

Lines of the runs:

.. code-block:: text

   figures: ... power_mw=34.631 period_ns=0.94118 setup_slack_ns=0.039858 hold_slack_ns=0.01086 ...
   SIGNOFF PASS mlse_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 36 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   figures: ... power_mw=291.32 period_ns=0.94118 setup_slack_ns=0.025422 hold_slack_ns=0.01294 ...
   SIGNOFF OPEN mlse_top_eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   top layout unchanged: build/mlse_top_eco1/final.def equals build/mlse_top/final.def
   SCAN PASS: 4 chains, 8806 flops
   SCAN PASS: 35 chains, 73603 flops
   pass  func slow setup WNS 29.9 ps
   pass  func fast hold WNS 12.0 ps
   pass  func slow insertion delay 554.5 ps (under 595)
   pass  func slow skew across tiles and top 33.8 ps (at most 100)
   pass  func fast insertion delay 343.9 ps (under 595)
   pass  func fast skew across tiles and top 27.7 ps (at most 100)
   XCHECK PASS: control outputs known for 440 lane cycles from reset
   manifest: 32 files

   release runs
   PASS  frozen       5 of 5 items passed, 294 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 35 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mlse_top_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

   release 1.1's configurations on the base databases
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Notes
-----

- Release 1.2 is not signed off: the ECO'd top's frozen check stays open on its tool row
  (``signoff/pending``), so the top gives SIGNOFF OPEN in ``make signoff`` and cannot pass
  ``--release``, where nothing may be open. The byte comparison of the two top DEFs stands in
  and passed in this build.
- ``make signoff-base`` of commit 872395f sent the tile's run to ``build/signoff/base-tile``,
  where the top's levels and power checks do not look for it. The runs above used each
  configuration's default folder, which the target does from commit 2c12f54 on. The release
  1.1 tile configuration also ran once on the working build (SIGNOFF PASS, 28 passed, 31.0
  minutes, 10.0 GB largest process).

Release 1.2, second build
=========================

Release 1.2 is commit ed4a7e1: the first build's tree with the ECO stage's threshold swap
(``runs/eco1.rst``, "Threshold swap"), the ECO's own finish and view scripts that read the
SLVT libraries, and the equivalence hook's flavour list. A fresh clone with an empty ``build/``
link ran ``make signoff`` at pinned thread counts, then ``signoff run --release`` on both ECO
configurations on the same build, and release 1.1's configurations on its base databases, on
2026-12-25. CI ran on another clone during the top's run in ``make signoff``, at a lower
priority, which lengthened it.

==============================================================  ===========  ====================================
step                                                            wall time    result
==============================================================  ===========  ====================================
``make signoff``: release 1.1's layouts, the patched copy, the  108.7 min    tile SIGNOFF PASS (28, frozen
ECO at both levels and the top's GDS, both ECO sign-off runs                 included), top SIGNOFF OPEN (29
with ``--record``, project scripts, hand-off                                 passed, frozen open on its tool
                                                                             row), every project script,
                                                                             hand-off of 32 files
``signoff run signoff/mlse_tile_eco1.toml --release -j 4``      35.9 min     SIGNOFF PASS mlse_tile_eco1, 29
                                                                             passed (frozen and record included)
``signoff run signoff/mlse_tile.toml -j 4`` (release 1.1's      35.9 min     SIGNOFF PASS mlse_tile, 28 passed
tile on the base database, beside the ECO'd tile's
``--release`` run)
``signoff run signoff/mlse_top_eco1.toml --release -j 8``       66.8 min     SIGNOFF FAIL mlse_top_eco1, 30
                                                                             passed (record included), frozen
                                                                             failed: its tool row is not
                                                                             excused in a release run
``signoff run signoff/mlse_top.toml -j 8`` (release 1.1's top   55.7 min     SIGNOFF PASS mlse_top, 30 passed
on the base database)                                                        (record included)
==============================================================  ===========  ====================================

The ECO'd tile's routed DEF (SHA-256 starting 0d4038993bc8ffb1) and GDS (a022de8718560392) are
those of the working build of commit d673f0f, whose runs ``runs/eco1.rst`` records, and the
figures of both builds' tile runs agree to the printed digit. Release 1.1's routed tile GDS
(c9ec07e2b4381007) and top GDS (56778eefccb4c074) are those of release 1.1's own release
build. The hand-off's top GDS (073e89c762fe613b) is the file that the top's runs read.
``make signoff`` rewrote ``runs/signoff.csv`` with the new figures of both ECO runs and drew the
four IR maps of the ECO'd runs into ``doc/img``, so the manifest calls the tree "ed4a7e1 with
local changes"; commit e8d4c4c takes those files in as they came out. Its largest process held
16.9 GB. The tile's equivalence script found the routed tile equal to the patched RTL.

Lines of the runs:

.. code-block:: text

   figures: ... power_mw=34.786 period_ns=0.94118 setup_slack_ns=0.052402 hold_slack_ns=0.01086 ...
   SIGNOFF PASS mlse_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 44 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   figures: ... power_mw=292.56 period_ns=0.94118 setup_slack_ns=0.025422 hold_slack_ns=0.01294 ...
   SIGNOFF OPEN mlse_top_eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   pass  SLVT 2581 of 92190 cells, 2.8% (at most 25%)
   top layout unchanged: build/mlse_top_eco1/final.def equals build/mlse_top/final.def
   SCAN PASS: 4 chains, 8806 flops
   SCAN PASS: 35 chains, 73603 flops
   pass  func slow setup WNS 29.9 ps
   pass  func fast hold WNS 12.0 ps
   pass  func slow insertion delay 554.5 ps (under 595)
   pass  func slow skew across tiles and top 33.8 ps (at most 100)
   pass  func fast insertion delay 343.9 ps (under 595)
   pass  func fast skew across tiles and top 27.7 ps (at most 100)
   pass  func slow setup of paths into the patch's registers: 124.6 ps (at least 20), at ...
   pass  func fast hold of paths into the patch's registers: 21.5 ps (at least 8), at ...
   XCHECK PASS: control outputs known for 440 lane cycles from reset
   manifest: 32 files

   release runs
   PASS  frozen       5 of 5 items passed, 355 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 42 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mlse_top_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

   release 1.1's configurations on the base databases
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Notes on the second build:

- Release 1.2 stays not signed off at the top, for the same reason as in the first build: the
  ECO'd top's frozen check is open on its tool row (``signoff/pending``) and a ``--release``
  run excuses nothing. The byte comparison of the two top DEFs passed in this build as well.
- ``make signoff`` took 11 minutes longer than the first build's, with CI running beside its
  top run. The tile's two runs ran side by side, as in the first build.
