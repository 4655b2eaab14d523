DRC draws of releases 1.1 and 1.2
=================================

The DRC check of each sign-off run cuts the die into windows of 10 um and runs the kit's deck
on a fifth of them: 47 of the tile's 231 and 422 of the top's 2,107. A seed draws another
fifth. For release 1.1 four more draws ran at each level, each with its own output folder.

.. code-block:: text

   signoff run signoff/mlse_tile.toml --only drc --seed N -j 1 --out build/signoff/drc-tile-seedN
   signoff run signoff/mlse_top.toml --only drc --seed N -j 3 --out build/signoff/drc-top-seedN

The tile's draws ran in a clone of commit 4957648 whose layouts were built by the same make
targets. Its tile GDS is byte for byte that of the ``make signoff`` builds of commits 4957648
and ea61744 (SHA-256 of ``9_route.gds`` starting c9ec07e2b4381007), because no later commit
changes the tile. The release 1.1 build of commit 3191b18 has the same tile GDS, so these draws
were not run again on it.

The reports name no window. Each run keeps the clipped GDS of every window that it checked,
and ``scripts/drc_windows.py`` reads each window's extent from those files and counts the
windows checked at least once over the draws.

Tile
----

.. code-block:: text

   draw      windows    new  markers    stock  verdict
   seed0          47     47        0    28764  pass
   seed1          47     34        0    27512  pass
   seed2          47     27        0    28721  pass
   seed3          47     22        0    28005  pass
   seed4          47     21        0    28503  pass
   windows checked at least once: 151

Each draw took about 35 minutes on one core (2,106 to 2,153 s of the check). Seed 0 is the
default draw of the tile's sign-off run in ``make signoff`` of commit 4957648. Over the five draws the deck
checked 151 of the tile's 231 windows at least once, and every draw was clean. The "stock"
column counts markers in the rules that stock blocks also break, which the check does not
judge.

Top
---

The top's draws ran on the top of commit 3191b18, built by the same make targets in the
working checkout, whose ``final.gds`` is byte for byte that of the release build (SHA-256
starting 56778eefccb4c074). Seed 0 is the default draw of the top's sign-off run in the
release's ``make signoff``.

.. code-block:: text

   draw            windows    new  markers    stock  verdict
   seed0               422    422        0  1095214  pass
   seed1               422    278        0  1049103  pass
   seed2               422    213        0  1076049  pass
   seed3               422    185        0  1045372  pass
   seed4               422    135        0  1097825  pass
   windows checked at least once: 1233

The first draw with seed 4 ran beside the top's release run and was ended by the kernel for
lack of memory at 287 of 422 windows, before it had judged anything. It ran again alone on the
same ``final.gds`` (SHA-256 starting 56778eefccb4c074), at 14 jobs, and passed in 1,742 s:

.. code-block:: text

   signoff run signoff/mlse_top.toml --only drc --seed 4 -j 14 --out build/signoff/drc-top-seed4
   PASS  drc          3 of 3 items passed, 1742 s
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
           note: 1097825 markers lie in 17 rules that stock blocks break too, and are not judged

All five draws of the top are clean, and together they checked 1,233 of its 2,107 windows at
least once. The table is the output of ``scripts/drc_windows.py`` over the five run folders.

The top's window files hold whole the shapes that touch the window, so rails, straps and the
outline run past it. ``scripts/drc_windows.py`` therefore leaves out layers whose shapes span
more than 30 um when it finds a window's box. On the tile's default draw of the release run it
still finds 47 distinct windows, and it fails on a run folder without window files.

Seeds 1 and 2 took 99 minutes each at three jobs and seed 3 77 minutes at four, beside the end
of the top's sign-off run and the tile's release run. Their first attempt, beside the top's
sign-off run in ``make signoff``, was ended by the kernel for lack of memory at about 300 of
422 windows. The draws were set as its first choice, so the sign-off run went on. The earlier
release 1.1 layouts (commits 4957648 and ea61744) got no finished top draw: the first failed
``M5.W.3`` in its own default draw, under the narrow M7 straps that were then withdrawn
(``runs/ir_grid.rst``), and draws beside its sign-off runs ran the machine out of memory.

Release 1.2
-----------

Release 1.2 changes the inside of the tile: ECO 1 adds 3,073 cells and removes 1,353, and the
threshold swap gives 2,581 gates the SLVT cell in place (``runs/eco1.rst``). The top's GDS is
streamed again with the ECO'd tile in every copy. The release build's sign-off runs checked
only the default draw at each level, so more draws ran on 2026-12-25 on the working build of
the checkout, whose ECO'd tile GDS (SHA-256 starting a022de8718560392) and top GDS
(073e89c762fe613b) are those of the release 1.2 build of commit ed4a7e1 byte for byte. Seed 0
is the default draw of that build's ``--release`` runs.

.. code-block:: text

   signoff run signoff/mlse_tile_eco1.toml --only drc --seed N -j 1 --out build/signoff/drc-tile-eco1-seedN
   signoff run signoff/mlse_top_eco1.toml --only drc --seed N -j J --out build/signoff/drc-top-eco1-seedN

Tile, twelve more draws, four to six at a time beside one draw of the top, 1,612 to 1,965 s
each:

.. code-block:: text

   draw            windows    new  markers    stock  verdict
   seed0                47     47        0    29890  pass
   seed1                47     35        0    28295  pass
   seed2                47     26        0    30067  pass
   seed3                47     21        0    29361  pass
   seed4                47     20        0    29243  pass
   seed5                47     12        0    28998  pass
   seed6                47     14        0    29139  pass
   seed7                47      9        0    29251  pass
   seed8                47     11        0    29384  pass
   seed9                47      6        0    28798  pass
   seed10               47      7        0    28629  pass
   seed11               47      2        0    30119  pass
   seed12               47      0        0    28183  pass
   windows checked at least once: 210

All thirteen draws of the ECO'd tile are clean, and together they checked 210 of its 231
windows at least once; 21 windows were never drawn. The stock markers of the thirteen draws lie
in twelve rules: ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V2.M3.AUX.2``, ``M1.S.2``, ``LIG.S.4-5``,
``M4.S.5``, ``M5.S.5``, ``M4.S.3``, ``M4.S.4``, ``GATE.S.1``, ``V0.S.1`` and ``LIG.LISD.S.7``.
The default draw of release 1.1's tile in the same release build marks the same rules except
``GATE.S.1``. Its 77 markers lie in two spots at the tile's north edge (x = 29 and 91 um,
y = 202 um). The rule reads the gate and fin layers only, and both layers, merged over the
whole tile, are the same in release 1.1's routed tile GDS and the ECO'd one, so these
markers do not come from the ECO. That comparison was a one-off KLayout script, not one of the
project's checks; on metal 1, which the ECO does change, it finds 23,007 polygons of
difference. The deck's only rule on the threshold layers is
``VT.AUX.2`` (LVT, SLVT and SRAMVT may not overlap), which no draw marks.

Top, seven more draws, one or two at a time at 4 to 10 jobs each, 2,118 to 4,772 s each:

.. code-block:: text

   draw            windows    new  markers    stock  verdict
   seed0               422    422        0  1099425  pass
   seed1               422    278        0  1053082  pass
   seed2               422    213        0  1079337  pass
   seed3               422    185        0  1048640  pass
   seed4               422    135        0  1101968  pass
   seed5               422    134        0  1094154  pass
   seed6               422    103        0  1090704  pass
   seed7               422     93        0  1032264  pass
   windows checked at least once: 1563

All eight draws of release 1.2's top are clean, and together they checked 1,563 of its 2,107
windows at least once. Seeds 0 to 4 draw the windows that release 1.1's five draws did (1,233
at least once), now on the GDS with the ECO'd tile; seeds 5 to 7 add 330 windows that no draw
of either release had checked. The stock markers of all eight draws lie in the same 17 rules as
those of release 1.1's top in its default draw of the same release build.

The tables are the output of ``scripts/drc_windows.py`` over the run folders, with seed 0 the
release build's ``--release`` run folder of each level.

