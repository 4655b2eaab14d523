Release 1.3: max-log exchange, free-engine distribution, crossing holds and scan enable
========================================================================================

Release 1.2's LLRs were larger than the max-log value, its distributor dropped windows with
19 engines enabled when the enables changed, a lane reset during an hclk stop left the lane
dead, either side could take a word, snapshot or ready flag from a side that had never been
clocked, and scan_en was timed in no mode. All five need RTL or constraint changes, so the
sources take in ECO 1's patch and both levels are laid out again from RTL.

Exchange
--------

The exchange lowered a reliability only against a loser whose row held the other bit, on
differences quantized to 4 bits, and the final copy lowered nothing. A path that left through
a loser with the same bit, or one that ended in another state, could be closer than every path
it counted. In the model's random tests (192,000 LLRs, random samples and channel streams at
random A), the old rule differed from a separate forward-backward max-log on 20,327 and 22,236
of 96,000 LLRs, always larger. On the reported window at A = 20 it gave -10 where max-log gives
-2.

The ACS now registers each source's difference to the winner at full resolution, saturated at
63, and the exchange takes for each position and bit the smallest of four terms: the difference
where the source's bit differs, the difference plus the source's own 6-bit reliability where it
agrees (Battail's update). In the cycle after the last step the ACS loads the end states'
differences to the best, so the final copy lowers once more. The model and the RTL match the
forward-backward reference bit for bit (model tests; the tile's 13 bench runs against the
regenerated cases).

==============================  ==============  ==============
tile synthesis at SS            release 1.2     release 1.3
==============================  ==============  ==============
cells                           82,795          201,019
registers                       8,806           10,726
cell area (um^2)                11,047          23,132
worst slack, ideal clocks       -90 ps          -136 ps
==============================  ==============  ==============

The first version of the differences formed ``a - b - 1`` and added one for the size, which put
an incrementer behind the compare (-160 ps in synthesis, then -174 ps with the saturation after
the select). Forming both differences side by side and saturating each before the select gave
-136 ps. The routed tile meets setup, so nothing more was done there.

Detection limits
----------------

The specification's table of tie shares had been taken from one run of ``model/limits.py
limits`` (14,016 symbols at each A and beta). It left out A = 31, where 595 of 14,016 symbols
(4.25%) carry a tie at beta 0.9 and none at beta 0.5, and it gave A = 20 as free of ties, which
holds in that run but not in longer ones. The table now comes from 35 runs, seeds 0 to 34
(490,560 symbols at each A and beta):

==========  ======================  ======================
A           beta 0.5                beta 0.9
==========  ======================  ======================
20          16 (0.003%)             72 (0.015%)
31          0                       21,323 (4.35%)
79          4,441 (0.91%)           5,107 (1.04%)
==========  ======================  ======================

No run gave a wrong-sign LLR at any A, and every symbol with a wrong hard decision had a tie
(counted with a scratch copy of the script that adds the second condition). The other rows
keep their ranges of A, with shares from the longer runs. A = 79 joins the row of 75 to 78,
because its share at beta 0.9 reaches 1%.

Outline and clock
-----------------

The tile's outline follows the netlist at 58%: 145.746 x 291.492 um against release 1.2's
101.844 x 203.688 um, and the top's 661.122 x 602.100 um against 485.028 x 426.330 um. Both
miss the die area goals frozen at RTL freeze, and the tile misses the size check.

A first layout of the new tile and top (commit 5c07ca8, before the scan enable and crossing
changes) routed both levels without a violation, and flat timing measured 766.6 ps of insertion
at SS against the 595 ps limit, with the tile's own tree at 435 to 443 ps at its clock-tree
stage. Three trees were then tried on that tile's placement, each a clock-tree stage run on a
copy of the placed database:

===========================================================  ==================  ==========
tree                                                         latency at CTS      setup SS
===========================================================  ==================  ==========
the flow's (clusters of 24 within 40 um)                     434.9 to 442.9 ps   -39.9 ps
wider clock wires on every level, BUFx24 root, BUFx16f tree  441.6 to 458.0 ps   -39.3 ps
clusters of 40 within 60 um, wider clock wires               431.9 to 439.0 ps   -47.4 ps
copies of the clock gates next to their registers            402.5 to 410.7 ps   -25.7 ps
===========================================================  ==================  ==========

The trunk to the farthest tile pin takes about 340 ps on this outline, which leaves the tile's
tree about 250 ps under the limit. No tree came near, so the flow keeps its own and the
insertion delay stays open.

Layout
------

The release build ran the layout stages of both levels with ``make`` in the working checkout
(the tile at 8 threads in 9 min 44 s, the top at 6 threads in 6 min 2 s), on the sources of
commit 24fe60a, whose RTL, constraints and flow scripts are those of the release commit.

=====================================  ======================  ======================
figure                                 tile                    top
=====================================  ======================  ======================
die                                    145.746 x 291.492 um    661.122 x 602.100 um
cells as routed                        221,726                 29,088 of its own
utilization (placed)                   59.5%                   strips 7.7 / 7.5 / 4.6%
router violations                      0                       0
setup SS, flow's own (func / shift)    +18.3 / +2,011 ps       +13.9 / +4,271 ps
hold FF, flow's own (func / shift)     +12.0 / +12.0 ps        +12.5 / +12.5 ps
SLVT cells                             0                       5,229 (18.0%)
=====================================  ======================  ======================

Flat timing on both extracted netlists (``make flat-timing``):

=================================  ====================  ====================  ========
figure                             SS                    FF                    limit
=================================  ====================  ====================  ========
setup, func / shift                +13.0 / +1,523.6 ps   +210.2 / +1,599.1 ps  >= 0
hold, func / shift                 +27.9 / +27.9 ps      +12.0 / +12.0 ps      >= 0
insertion delay, latest register   724.7 ps              484.3 ps              595 ps
skew across tiles and top          88.2 ps               69.9 ps               100 ps
=================================  ====================  ====================  ========

The top's bump checkerboard on the new die has 14 columns and 13 rows, whose edge rows stand
1.05 um from the die's south and north edges. ``scripts/bumps.py`` stopped on them, since no
strap lies wholly under a pad that overhangs the die, and now takes the part of each pad over
the die: 182 bumps and 648 points of each net.

Sign-off
--------

The tile's run (``signoff run signoff/mlse_tile.toml -j 4 --record``) passed 25 checks and
failed two:

::

    FAIL  size         1 of 2 items passed, 51 s
            fail cells: 1.9968e+05 cells (at most 84000), buffers and ties aside; 56000 planned
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 42484 (at most 20745)
    SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: size, goals

Their pending rows were written while the run was going, after it had read the list, so it
reported FAIL. A run of the two checks alone with the list (``--only size,goals``) gives OPEN on
both. A first run of the tile had been stopped by the kernel's out-of-memory killer at about
45 minutes, when the top's function checks ran beside it (the mutants check takes about 15 GB
at the tile and 24 GB at the top), so CI now runs the two levels' function checks one after
the other.

The tile's mutant draw left one survivor, a compare of the exchange's high pair at the last
position of engine 3 with bit 1 of one term inverted. Its error stays inside one quantization
step at the compare and shows only when a later sum crosses a step. The tile case ``maxlog``
(``model/gen_tile_cases.py``) carries 29 windows on engine 3 that a copy of the model with the
fault tells apart, for every row and bit, and the worked window of the model tests on every
engine. The tile's bench, coverage and mutants checks on the commit with it gave 30 of 30 and 20
of 20, the survivor caught by ``maxlog``.

The top's whole run (``-j 4 --record``) was stopped after 26 minutes with 10 checks passed,
because its DRC check had started to cut about 800 windows of the larger die at four jobs,
which would have outlasted the session. It had failed one check:

::

    FAIL  crossings    7 of 8 items passed, 292 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: lane_rst_n
            (asynchronous) to u_lane_rst_sync.first_stage (lane_clk)

With scan_en free in shift mode the check now searches that mode, and the reset entry named the
functional mode only. It now names both. The remaining checks ran as one run of their own
(``--only``, 6 jobs, folder ``build/signoff/top-rest``) and the DRC check as another:

::

    PASS  crossings    8 of 8 items passed, 632 s
    PASS  coverage     4 of 4 items passed, 723 s
    PASS  electrical   13 of 13 items passed, 1481 s
    PASS  parasitics   3 of 3 items passed, 1482 s
    FAIL  slack        35 of 36 items passed, 1482 s
            fail setup/func/SS: -0.003687 ns (at least 0), u_win_dist.u_drop_delay.stages[91]
            to u_llr_reasm.g_row[1].g_slot[0].u_slot_gate.u_icg/ENA; 1 of 9857 endpoints miss
    PASS  corners      11 of 11 items passed, 1483 s
    PASS  grid         7 of 7 items passed, 1749 s
    PASS  power        4 of 4 items passed, 2077 s
    PASS  lvs          7 of 7 items passed, 3263 s
    FAIL  ir           0 of 2 items passed, 4242 s
            fail drop/VDD: 3.1737 % (at most 1.6), 22.2 mV at g_tile[5].u_tile
            fail drop/VSS: 1.6111 % (at most 1.6), 11.3 mV at g_tile[6].u_tile

The setup miss is a single wire across the die: the drop flag's last delay stage in the west
strip drives the enable of a reassembly slot's clock gate in the east strip, 661 um away. The
layout's extraction read +13.9 ps after the ECO stage's repair with a 30 ps margin, so
sign-off's extraction reads that wire about 17 ps slower. It is not mended yet.

The IR miss comes from the current of each tile, 84.7 mW on the virus run (2.4 times release
1.2's), which the run feeds at one node in each tile's middle on the pair of 0.48 um M8 straps
along the row's middle line. The worst nodes are those feed points, of tiles 5 and 6. Away from
them the top's grid stays under 7.4 mV on VDD (1.06%) and 7.0 mV on VSS, so the feed straps,
not the strips and channels, need strengthening (``doc/img/ir_top_VDD.png``).

The run of the rest also passed routing (6 of 6) and gave the levels check OPEN (the tile's run
is not PASS). Its goals check had no figures in a run with ``--only``, and its record check
compared with release 1.2's recorded figures and failed on six (power 692.8 against 285.4 mW,
setup -3.7 against +25.4 ps among them). The DRC check ran alone at ten jobs and passed on 818
of the die's 4,087 windows in 80 minutes (1,771,658 stock markers in 18 rules, not judged).

The top's mutant draw caught 27 of 30 and 17 of 20. Three survivors are those of release 1.1,
which the formal proofs settle (``runs/mutants.rst``), and which pass again on this RTL: the
slot clock gate (6), the snapshot sender's state (11) and the second window of a pair (96).
Three are new: 22 (bit 4 of an end-state difference in tile 3, engine 2, held at 0) and 102
and 108 (the distributor's pointer moved without a launch). With constant enables the pointer
mutants change only which free engine takes a window, which no output of the bench's runs
showed. They do change the drops when a row's enables shrink while windows are in flight: the
top bench's ``shrink`` case catches both, and its ``maxlog`` case catches 22
(``runs/mutants.rst``).

What was not run
----------------

- One clean ``make signoff`` of a fresh clone, and ``signoff run --release``.
- ``make handoff``, ``make activity`` (the virus against the workload's toggle rates) and the
  views of the top at TT and FF.
- A whole ``.ci/run`` of the landing commit. The tile's function checks alone took 7 min 14 s
  at four jobs.
- The final-copy proof of the exchange: property-directed reachability had not ended after
  5 hours. The other proof files end as expected. The proof now runs one position a task and
  ends in about a minute (``runs/mutants.rst``).
