Release 1.3: clean sign-off run
===============================

Release 1.3's figures come from one ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of commit
b81e962, with ``build/`` a new folder, in a checkout where sign-off's lock check runs. The run
synthesized both levels, laid them out, ran the tile's sign-off (``-j 4 --record``) and then
the top's (``-j 6 --record``), and then the project's scripts and ``make handoff``. ``make
activity`` ran in the same clone beside it. Both layouts came out byte for byte as in the
trial runs of ``runs/release13_clock.rst``. The whole run took 3 hours 31 minutes, 2 hours 21
minutes of it in the top's sign-off and 57 minutes in the tile's.

Earlier starts of the same run were stopped: one on commit b05f692, whose top then failed
sign-off's slack check in a trial, one on commit 2f64442, and one in a clone where sign-off
found no lock to compare.

Tile
----

::

    SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: size, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
figure                                 this run                    run before (4d8a127 tree)
=====================================  ==========================  ==========================
setup at SS / hold at FF               +34.0 / +11.9 ps            +33.2 / +12.1 ps
static IR, VDD / VSS                   0.145% / 0.157%             0.162% (worst rail)
power on the virus run, TT             82.76 mW                    84.70 mW
mutants, all / control                 30 of 30 / 20 of 20         30 of 30 / 20 of 20
coverage, lines / branches             100% / 100%                 100% / 100%
DRC                                    clean, 90 of 450 windows    clean
=====================================  ==========================  ==========================

The size check and the die area goal are the pending rows of ``signoff/pending``.

Top
---

::

    SIGNOFF OPEN mlse_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 8450 s
            note: the deck ran on 818 of the die's 4087 windows; --seed draws others

=====================================  ==========================  ==========================
figure                                 this run                    run before (4d8a127)
=====================================  ==========================  ==========================
setup at SS / hold at FF (tile views)  +30.0 / +12.2 ps            +24.7 / +12.2 ps
static IR, VDD / VSS                   1.31% / 1.32%               1.34% / 1.35%
power on the virus run, TT             677.1 mW                    693.6 mW
mutants, all / control                 28 of 30 / 19 of 20         28 of 30 / 19 of 20
lane_clk mean at port registers, SS    565.1 ps                    723.2 ps
electrical                             pass                        4 pins over the slew limit
=====================================  ==========================  ==========================

The levels check is OPEN because the tile's run is OPEN, and the die area goal is a pending
row. The mutants check's survivors are 7, 12 and 96, the same three mutants as 6, 11 and 96 in
the run before. Its search of the survivors for differences that no output uses was ended by
the kernel's out-of-memory killer (yosys exited with -9), as in the run before, and the check
passed on its counts. Memory peaked at 46 of 47 GB in that phase at six jobs.

Project scripts
---------------

``make signoff`` ended with exit status 2, because ``make check-final`` fails on the two
outlines (the die area rows). Every other script passed:

- floorplan checks of the tile and the top, the scan chain and scan enable checks, and the
  SLVT shares (tile 580 of 213,377 cells, 0.3%; top 4,559 of 26,234, 17.4%),
- flat timing in both modes: insertion 558.5 ps at SS and 396.5 ps at FF, skew 48.2 and
  43.2 ps, setup +28.4 ps at SS and hold +12.1 ps at FF,
- scan shift of the tile (4 chains, 10,726 flops) and the top (35 chains, 89,043 flops),
- the tile's equivalence with its RTL, the X check, and the crossing timing bench (16 runs),
- ``make handoff`` (32 files, with the virus activity and the IR maps of this run).

Activity
--------

``make activity`` fails. The virus toggles every register group of the tiles more often than
the sustained workload, but the top's own registers less:

.. code-block:: text

   top own  all registers        run                      0.139                  0.130
   top own  all registers        stream                   0.176                  0.154
   LOWER top own all registers run overall: 0.130 below 0.139
   LOWER top own all registers stream overall: 0.154 below 0.176

Release 1.1's virus toggled them at 0.155 against the workload's 0.142 (``runs/activity.rst``).
Both bench cases were regenerated for release 1.3's exchange. The top's own logic is a small
part of the top's power (677.1 mW for the top against 8 x 82.76 = 662.1 mW for its tiles, about 15 mW), so the IR and power figures above are not expected to
move much with it, but no run has measured the workload's power at the top for release 1.3.

Not run
-------

- ``signoff run --release`` at either level. With the size and die area rows open it fails by
  definition.
