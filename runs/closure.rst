Closure run from a clean checkout
=================================

The block was rebuilt from a clean clone of commit 77004cf with an empty ``build/`` (a link to
a new folder on the build machine's scratch disk) by ``make signoff``. Both levels went to GDS, the tile's
whole sign-off run passed, and the top's whole run was stopped by the kernel's out-of-memory
killer while a second sign-off job (the tile's bench checks for a newer bench, below) ran
beside it on the same machine. The top's whole run was started again on the same build, and
the project's scripts were run on it. Both levels give SIGNOFF PASS.

Runs
----

==============================================  ===========  ======================================
step                                            wall time    result
==============================================  ===========  ======================================
synthesis and layout of both levels to GDS      6.5 min      tile +32.2 ps setup after finishing
``signoff run signoff/mlse_tile.toml -j 4``     about 47     SIGNOFF PASS mlse_tile, 26 passed
--record                                        min
``signoff run signoff/mlse_top.toml -j 8``      killed       out of memory after 8 minutes
--record (first)
``signoff run signoff/mlse_top.toml -j 8``      48.7 min     SIGNOFF PASS mlse_top, 28 passed
--record (again, clone of a9d77f7, same build)
flat timing, final check, floorplan checks,     14 min       every check passed
scan shift, equivalence, four-state reset run
IR maps and hand-off views                      4 min        written
==============================================  ===========  ======================================

The whole sequence would take about 1 h 50 min on this machine without the lost run (8
threads for the layout, 16 GB at most for the top's sign-off, 33 GB for the tile's). The
top's second run started from a clone of commit a9d77f7, which differs from 77004cf only in
the bench (one more run, ``+test=unmerged``), its cases, the records, the hand-off target and
pictures, so its layout inputs are those of the clean build. The tile's bench, coverage,
gate-level and mutant checks were run again on a9d77f7 with ``--only`` and passed (bench 15 of
15, gatesim 24 of 24, mutants 29 of 30 and 19 of 20).

Neither clone had the locked limits beside it, so the ``lock`` check reads N/A in these
runs. The project's limits files equal the locked ones (``signoff lock`` in the project).

Sign-off lines
--------------

.. code-block:: text

   PASS  slack        30 of 30 items passed, 882 s
   PASS  ir           2 of 2 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  mutants      2 of 2 items passed, 2528 s
   SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  power        4 of 4 items passed, 735 s
           note: each mlse_tile counts with the 33.87 mW of its own run
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  mutants      2 of 2 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 2911 s
           note: the deck ran on 422 of the die's 2107 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures
-------

=======================================  ==============================  ==============================
figure                                   mlse_tile                       mlse_top
=======================================  ==============================  ==============================
setup, func, SS                          +40.0 ps                        +5.7 ps (tile views)
hold, func, FF                           +9.9 ps                         +4.0 ps (tile views)
static IR, VDD / VSS                     0.143% / 0.140% (0.8%)          1.098% / 1.002% (1.6%)
power on the virus run, TT               33.87 mW                        285.4 mW
mean lane-clock arrival, port registers  267.4 ps (SS)                   563.7 ps (SS)
DRC, LVS, routing                        clean                           clean, 422 of 2,107 windows
die area                                 20,744.4 um2 (goal 20,745)      206,782.0 um2 (goal 206,782)
mutants caught, all / control            29 of 30 / 19 of 20             28 of 30 / 18 of 20
=======================================  ==============================  ==============================

Flat timing of the top with all eight tile copies (``make flat-timing``), both modes:

.. code-block:: text

   pass  func slow setup WNS 3.9 ps
   pass  func fast hold WNS 7.3 ps
   pass  func slow insertion delay 576.6 ps (under 595)
   pass  func slow skew across tiles and top 51.7 ps (at most 100)
   pass  func fast insertion delay 358.3 ps (under 595)
   pass  func fast skew across tiles and top 41.6 ps (at most 100)
   pass  shift slow setup WNS 4316.8 ps
   pass  shift fast hold WNS 7.3 ps

The final check reads SLVT at 0% of the tile's cells and 16.2% of the top's, and the
outlines equal the frozen ones. The scan shift passes through all 4 tile chains and all 35
top chains (73,043 flops), and the four-state run leaves no control output unknown after
reset.

What is weak
------------

- Flat setup at SS was +3.9 ps in this build (recovered to +24.9 ps by the clock ECO of
  ``runs/top_eco.rst``), and the top's own worst path (``u_llr_reasm.first_slot`` to
  ``u_llr_reasm.llr_data``, in the east strip) launches about 100 ps later than it captures.
  The first grid's top had +17.4 ps, so this layout gives timing back (``runs/ir_grid.rst``).
- The top's hold at FF is +4.0 ps with the tiles' views, against +6.5 ps before.
- The DRC deck samples 422 of the top's 2,107 windows and 47 of the tile's 231, so most of
  each die is not read by it.
- ``make handoff`` of commit e4905c3 on this build wrote all 32 files and the manifest (975
  MB). Make streamed the top's GDS again on the way, because the later clone's scripts were
  newer than the build. The new file has the signed-off file's size (291,387,220 bytes) but not
  its hash, and the signed-off bytes were overwritten. Two further streams of the same DEF
  differed from each other in 1,612 bytes, all in the records' dates, which are taken to be the
  only difference. The GDS is now streamed without dates (commit 7e4ecdf).
