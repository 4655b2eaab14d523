Release 1.3: clean sign-off run
===============================

Release 1.3's figures come from one ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of commit
7ee9f68, with ``build/`` a new folder, in a checkout where sign-off's lock check runs. The run
synthesized both levels, laid them out, ran the tile's sign-off (``-j 4 --record``) and then
the top's (``-j 6 --record``), and then the project's scripts and ``make handoff``. ``make
activity`` ran in the same clone while the tile was laid out. The whole run took 3 hours 53
minutes, 2 hours 22 minutes of it in the top's sign-off, whose DRC deck ended last, and 1 hour
11 minutes in the tile's.

The run before is the same command on commit b81e962. Commit 7ee9f68 changes the power virus
and the activity script (``runs/activity.rst``) and documents, nothing that the layout reads:
both GDS files came out byte for byte as in the run before, and so did every timing figure
below. Power, drop and the function checks ran on the new virus.

Tile
----

::

    SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: size, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
figure                                 this run (7ee9f68)          run before (b81e962)
=====================================  ==========================  ==========================
setup at SS / hold at FF               +34.0 / +11.9 ps            +34.0 / +11.9 ps
static IR, VDD / VSS                   0.145% / 0.157%             0.145% / 0.157%
power on the virus run, TT             82.14 mW                    82.76 mW
mutants, all / control                 30 of 30 / 20 of 20         30 of 30 / 20 of 20
coverage, lines / branches             100% / 100%                 100% / 100%
DRC                                    clean, 90 of 450 windows    clean, 90 of 450 windows
=====================================  ==========================  ==========================

The size check and the die area goal are the pending rows of ``signoff/pending``. The drop's
worst points are two clock buffers, ``clkbuf_2_0__f_g_engine_1__u_engine__02050_`` at (44.172,
206.28) um on VDD and ``clkbuf_4_2__f_lane_clk`` at (55.782, 213.57) um on VSS.

Top
---

::

    SIGNOFF OPEN mlse_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 8521 s
            note: the deck ran on 818 of the die's 4087 windows; --seed draws others

=====================================  ==========================  ==========================
figure                                 this run (7ee9f68)          run before (b81e962)
=====================================  ==========================  ==========================
setup at SS / hold at FF (tile views)  +30.0 / +12.2 ps            +30.0 / +12.2 ps
static IR, VDD / VSS                   1.303% / 1.313%             1.312% / 1.323%
worst drop, VDD / VSS                  9.12 / 9.19 mV              9.18 / 9.26 mV
power on the virus run, TT             673.8 mW                    677.1 mW
mutants, all / control                 28 of 30 / 19 of 20         28 of 30 / 19 of 20
lane_clk mean at port registers, SS    565.1 ps                    565.1 ps
=====================================  ==========================  ==========================

The levels check is OPEN because the tile's run is OPEN, and the die area goal is a pending
row. The worst drop points are the feed nodes of tile 7 (VDD) and tile 2 (VSS). Each tile
counts at its own run's 82.14 mW, so the top's own cells draw 673.8 - 8 x 82.14 = 16.7 mW
(15.0 mW on the old virus).

The mutants check's survivors are 6, 11 and 96 (numbered 7, 12 and 96 in the run before, the
same three mutants): a clock gate's clock inverted in the logic of a reassembly slot gate, a
stuck bit in the snapshot handshake's state, and a stuck compare in the distributor's window
request. Its two searches of the survivors did not run to the end: the equivalence proof's
yosys was ended by the kernel's out-of-memory killer (exit -9), and the search for differences
that no output uses was skipped as too large for the design. The check passed on its counts.
In the run before the second search was the one killed.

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
- ``make handoff`` (32 files, with this run's virus activity and IR maps).

Activity
--------

``make activity`` passes: the virus toggles every register group at least as often as the
sustained workload, the top's own registers at 0.165 against 0.143 over the run and 0.195
against 0.181 while streaming (``runs/activity.rst``). On the old virus of the run before it
failed on the top's own registers.

Not run
-------

- ``signoff run --release`` at either level. With the size and die area rows open it fails by
  definition.
- The workload's power at either level.
