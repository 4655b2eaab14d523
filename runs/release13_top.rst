Release 1.3: the top's feed straps, clock gate slew and sign-off
================================================================

Release 1.3's first top layout failed sign-off on static IR (3.17% on VDD at the north row's
tiles) and on setup (-3.7 ps at SS on the drop flag's wire to a reassembly slot gate). This
record covers the second layout of the top, from its grid stage on, and the sign-off runs of
both levels on it. The tile's layout is the one of ``runs/maxlog.rst``, unchanged.

Feed straps
-----------

Sign-off's drop check feeds each tile's current at one node on the middle line of its M7 pins.
The grid stage put a pair of 0.48 um M8 straps there, one of each net, and filled the rest of
M8 with 2 um pairs, 1.05 um clear of the entry pair. In the north row a band strap moved up by
12 nm onto the manufacturing grid, stood 1.038 um from the VDD entry strap, and pdngen dropped
the entry strap without a message. The north row's tiles then drew their current through their
own M7 pins from straps 3 to 5 um away, which gave the 22.2 mV at tiles 5 and 7.

``make grid-drop`` (``scripts/grid_drop.tcl``) runs the same kind of analysis on the grid stage
alone, with each tile at the 84.7 mW of the tile's sign-off run and the bumps as feeds. It runs
in OpenROAD, whose drop analysis also feeds a tile at one node (``tools/README.rst``). The
variants below were copies of ``flow/top/pdn.tcl`` run in a scratch folder and put through a
copy of that script before it was committed. The first row equals sign-off's figure.

==========================================================  ==========  ==========
grid                                                        VDD         VSS
==========================================================  ==========  ==========
first layout (north VDD entry strap missing)                3.17%       not run
entry strap restored, 100 nm more clearance                 1.59%       1.62%
VDD entry strap on the middle line, VSS 0.52 um off it      1.62%       1.96%
11 pairs of 0.48 um straps at 1.04 um around each line      1.34%       1.36%
21 pairs around each line                                   1.33%       1.33%
0.48 um pairs at 1.04 um over the whole die, no 2 um pairs  1.47%       not run
11 pairs, bands 1.1 um clear (``make grid-drop``)           1.34%       1.35%
==========================================================  ==========  ==========

Zeroing the M7 resistance on the restored grid left 0.63 mV, and zeroing V7 left 9.6 mV, so
almost all of the drop lies in the tiles' M7 pins between the feed node and the nearest
straps of its net. The eleven pairs put a strap of each net on every tile pin every 1.04 um for
5.5 um on either side of the node, and more pairs gain nothing. The grid stage now counts the
entry straps of each net at each line after pdngen, and stops if one is missing. With 0.3 um
less clearance it stopped on ``10 of 11 VDD entry straps``.

Drop flag and clock gates
-------------------------

Every setup miss of the first layout and most of the top's tightest paths end at a clock gate's
enable. The gates' clock pins sit near the trunk, about 320 ps ahead of the registers below
them, so a path into a gate has a period less that much. Three layouts tried to move the drop
and scale delay lines, which end at the reassembly's slot gates, into the east strip, so that
the die would be crossed by a register-to-register hop:

- Every stage after the first in the east strip: the placer put both ends of the hop at the
  north edge, and its buffers and wire ran along that edge over the tiles, where no track is
  free. Global routing stopped with 2,048 overflowing edges, on a scan chain that the split by
  count now took across the die as well, and with 1,024 once the chains were split at the
  middle of the die, on the data hop alone.
- Both ends of the hop held within 40 um of the channel between the rows: routing closed, but
  the distributor's launch logic spread into the south strip and a column channel, and setup
  after the ECO stage's repair was -167.6 ps.

Both were dropped. The delay lines stay in the west strip, where the layout of the restored grid
put the drop flag's worst path at +19.2 ps in sign-off's timing.

That layout's sign-off slack check (``--only slack,ir``, folder ``build/signoff/top-quick``)
missed by 5.2 ps on the distributor's launch gate:

::

    fail setup/func/SS: -0.005209 ns (at least 0), u_win_dist.end_position[0]$_SDFFE_PP1P_/QN
    to u_win_dist.g_row[0].u_launch_gate.u_icg/ENA
        lane_clk_delay20014/Y (BUFx2_ASAP7_75t_L)   22.1 fF   slew 0.147 ns
        u_win_dist.g_row[0].u_launch_gate.u_icg/CLK          slew 0.160 ns
        library setup time                                   -0.0781 ns

The head of each clock gate's delay chain is placed in the channel between the rows and drives
the long wire into the gate. A ``BUFx2`` there left 160 ps of slew at the gate, whose setup time
then rose to 78 ps. The clock-tree stage now makes the first buffer of a chain a ``BUFx6f``
and puts later ones beside it, ahead of its input. The same run read paths into tile pins up to
24 ps slower than the layout's own extraction (``scan_in[28]`` to tile 7 at +6.0 ps, where the
layout's worst was +29.9 ps), so the ECO stage repairs setup to 45 ps instead of 30. The
router's repair stopped at +16.8 ps with 30 ps, because a further step cost more area than
it was worth by the router's default price. A hook in ``tools/pnr_hooks.tcl`` raises that price
for the top's ECO stage, and the repair then reached +45.6 ps.

Layout
------

The layout stages of the top ran with ``make gds-top`` at 8 threads from the grid stage on, on
the sources of commit 4d8a127, in about 11 minutes.

=====================================  ======================  ======================
figure                                 first layout            this layout
=====================================  ======================  ======================
router violations                      0                       0
setup SS, flow's own                   +13.9 ps                +43.2 ps
ECO setup repair at SS                 -81.2 to +24.5 ps       -65.5 to +45.6 ps
flat setup SS / hold FF                +13.0 / +12.0 ps        +27.1 / +12.0 ps
flat insertion SS / FF                 724.7 / 484.3 ps        718.8 / 485.5 ps
flat skew SS / FF                      88.2 / 69.9 ps          47.4 / 64.3 ps
grid drop, VDD / VSS (tiles only)      3.17% / not run         1.34% / 1.35%
=====================================  ======================  ======================

``make flat-timing`` still fails on the insertion delay alone, and ``make check-top`` passes
(floorplan, and 3,235 of 3,235 scan flops of the top on its chains).

Sign-off
--------

The tile's run (``signoff run signoff/mlse_tile.toml -j 4 --record``, commit 4d8a127's tree)
passed 25 checks and was OPEN on its size check and die area goal, both pending rows. Its
figures equal those recorded for commit 842f8df, so ``runs/signoff.csv`` did not change. A
first run had been killed by the kernel's out-of-memory killer in its routing check, while four
grid drop runs of 4.3 GB each ran beside it, and was started again alone.

The top's whole run (``signoff run signoff/mlse_top.toml -j 8 --record``, commit e7cda55 on
commit 4d8a127's layout) took 2 hours 1 minute and ended with ``SIGNOFF FAIL mlse_top (not signed off): 26 passed; failed: electrical; open:
levels, goals``. It failed one check:

::

    FAIL  electrical   11 of 13 items passed, 3656 s
            fail slew/func/SS: 4 pins over; worst _29190_/B1 0.3418 ns (at most 0.32),
            _28950_/A2 0.3418 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 3656 s
    PASS  ir           2 of 2 items passed, 4484 s
    PASS  routing      6 of 6 items passed, 5879 s
    PASS  drc          3 of 3 items passed, 7239 s
            note: the deck ran on 818 of the die's 4087 windows; --seed draws others

The four pins are the loads and output of one hold delay cell (``HB1xp67``) that the ECO
stage's hold repair put on a net with three loads. The layout's own timing read the same
322 ps, but no stage checked slew after that repair. Setup passed at +24.7 ps SS and hold at
+12.2 ps FF (tile views), and IR at 1.34% on VDD (9.40 mV at tile 7's feed node) and 1.35% on
VSS (9.47 mV at tile 2's), the figures of ``make grid-drop``. The mutant draw caught 28 of 30
and 19 of 20; the survivors are 6, 11 and 96, which the formal proofs settle. The check's
search of its survivors for differences that no output uses was stopped by the kernel's
out-of-memory killer (yosys at 17.6 GB), which the check reports as a note. The levels check
is OPEN, because the tile's run is OPEN, and the die area goal is a pending row.

Commit fc7ab82 makes the ECO stage repair slew after its hold repair (one violation, 21 cells
resized, 7 buffers, then 45 padding buffers from the hold repair that followed) and the final
stage stop on any pin over its slew limit, which it does on commit 4d8a127's final database.
The stages from the ECO stage on ran again (``make gds-top``, into a copy of the build folder
while the whole run read the first), and the new layout's electrical and slack checks
(``--only electrical,slack``, a copy of the configuration pointing at that folder) passed:

::

    PASS  electrical   13 of 13 items passed, 1113 s
    PASS  slack        36 of 36 items passed, 1113 s
    figures: setup_slack_ns=0.021898 hold_slack_ns=0.012317

=====================================  ======================  ======================
figure                                 4d8a127                 fc7ab82
=====================================  ======================  ======================
setup SS, flow's own                   +43.2 ps                +43.9 ps
hold FF, flow's own                    +12.9 ps                +12.9 ps
setup SS / hold FF, sign-off           +24.7 / +12.2 ps        +21.9 / +12.3 ps
pins over the slew limit, sign-off     4                       0
flat setup SS / hold FF                +27.1 / +12.0 ps        +27.1 / +12.0 ps
flat insertion SS / FF                 718.8 / 485.5 ps        718.4 / 485.2 ps
flat skew SS / FF                      47.4 / 64.3 ps          47.0 / 63.9 ps
SLVT cells of the top                  not counted             7,277 of 29,275 (24.9%)
=====================================  ======================  ======================

The SLVT share stands just under its 25% cap, because the ECO stage's repair may now spend
more area on slack and takes SLVT cells for it.

A whole run on commit fc7ab82's layout (``-j 8 --record``) was killed by the kernel's
out-of-memory killer about nine minutes in, after its bench and crossings checks had passed: the
sign-off command's own process held 14.8 GB while the mutants check's yosys grew to 25 GB. The
first whole run had come through the same phase only because its 17.6 GB yosys was the one
killed. A whole run of the top needs fewer jobs on this 47 GB machine. The checks that read the
layout then ran with ``--only`` (folder ``build/signoff/top-fc7ab82``, ten jobs):

::

    PASS  structure    7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  grid         7 of 7 items passed, 1068 s
    PASS  lvs          7 of 7 items passed, 1647 s
    PASS  placement    4 of 4 items passed, 1664 s
    PASS  macros       7 of 7 items passed, 2590 s
    PASS  power        4 of 4 items passed, 3040 s
    PASS  clocks       16 of 16 items passed, 3488 s
    PASS  ir           2 of 2 items passed, 4366 s
    PASS  routing      6 of 6 items passed, 4831 s
    PASS  drc          3 of 3 items passed, 5048 s
    SIGNOFF PARTIAL mlse_top (not signed off): 12 passed; not run: lock, design, bench, coverage, m

What was not run
----------------

- One clean ``make signoff`` of a fresh clone, and ``signoff run --release``.
- ``make handoff`` and ``make activity``.
- The grid variants other than the flow's are not kept as files; their figures come from the
  scratch runs named above.
