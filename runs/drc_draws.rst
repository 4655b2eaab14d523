DRC draws of release 1.1
========================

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
