ECO 1: error count against a slicer fed back from the path
==========================================================

Release 1.1 compared every symbol with one free-running one-tap slicer, which disagreed with
the trellis on most symbols of a clean stream for A above 28. ECO 1 compares each branch with
a one-tap decision fed back from the branch's own source state, and counts the branch only when
its metric is larger than the smallest from that source. It is the first change to the signed-off
block, so release 1.1's RTL, tests, constraints and flow stay as they were and still build
release 1.1's databases. The RTL, model, specification and test changes are ``eco/eco1.patch``,
which ``make`` applies to a copy under ``build/eco1``. The layout change is the scripted stage
``flow/tile/eco1.tcl`` on release 1.1's routed tile.

Patch
-----

* ``mlse_slicer`` registers one flag a branch, ``nearest(s, t)``, set when no target from s has
  a smaller metric (16 flags an engine from six compares a source, in the compare stage). The
  old slicer's two registers and its feedback mux are gone.
* ``mlse_exchange`` adds one to the error count of t when ``nearest(s*(t), t)`` is clear. Count
  width, window steps, the top's sum into ERROR_COUNT and every port are unchanged.
* The model keeps release 1.1's rule only as an option for the comparison test. Every case file
  was written again by its generator. Only error counts and ERROR_COUNT changed, and the tile's
  stimulus files change where they carry results passed in from other tiles.
* New tile case ``clean``: 100 noiseless windows at A = 115.

Synthesized size of the patched tile, from ``make eco1-tile``:

==========================  ================  ================
figure                      release 1.1       ECO 1
==========================  ================  ================
cells                       81,924            82,795
registers                   8,736             8,806
size check (at most)        84,000            84,000
==========================  ================  ================

Cones
-----

``scripts/eco_cones.py`` takes the fan-in cones of the changed registers from the patched
synthesis, cut at registers and ports. The targets are the 100 error-count registers and the
80 new nearest registers. In release 1.1's synthesis the same error counts and the old slicer
registers had 1,820 cone cells at 950 cut nets.

==========================  ================
figure                      ECO 1
==========================  ================
target registers            180 (80 new)
removed registers           10
cone cells                  2,885
cut nets                    1,015
==========================  ================

The stage deletes the 10 old slicer registers, takes the D inputs of the kept error-count
registers off their old cones, and sweeps every gate left driving nothing (1,343). It then adds
the cone cells (``eco1_c*``) and their nets (``eco1_n*``), the 80 new scan registers, and one
leaf buffer a engine for them (``eco1_clkbuf_*``). New cells start at the mean of their placed
neighbours and are legalized with every start cell locked. Each engine's 16 new registers take
the two chain slots of its removed registers, 8 each, in order of distance from the slot's
entry, as the chain script orders by location. Only the 5,539 nets that gained or lost a pin
lose their wires. Repair at global route may size the patch's cells and buffer the patch's nets
and the nets whose pins changed, nothing else, and moves no cell (84 repair cells, renamed
``eco1_*``). Detailed routing ended with no violation. On the extracted wires that follow, the
stage gives 2,581 gates on paths near the tile's worst the SLVT flavour, in place
("Threshold swap" below).

Frozen check of the ECO'd tile against release 1.1's routed tile, from its whole sign-off run
(``signoff run signoff/mlse_tile_eco1.toml``), before the threshold swap (commit ee81ca1,
release 1.2's first build) and with it (working build of commit d673f0f):

==========================  ================  ================  ================
figure                      bound             first build       with the swap
==========================  ================  ================  ================
cells_added                 3,262             3,073             3,073
cells_removed               1,830             1,353             1,353
cells_resized               none              0                 2,581
cells_moved                 0                 0                 0
nets_rerouted               6,750             5,941             5,941
==========================  ================  ================  ================

The bounds follow from the synthesis: 2,965 new cone cells and registers with a tenth for
repair, the 1,830 cells and registers of the old cones, and the nets that the new and old cones
drive or read. Pins, pin order and outline are unchanged. The tile's abstract was byte for byte
release 1.1's in the first build. With the swap it gains two obstruction rectangles, one on
each SLVT implant layer over the whole tile, as it has on the LVT and RVT layers; its pins and
the rest are unchanged, and the top needs nothing for it.

Tile sign-off
-------------

Both runs gave SIGNOFF PASS with nothing open (28 checks in the first build's run with
``--record``, 29 in the working build's run, which counts the record check too). Against
release 1.1's tile run:

==================================  ================  ================  ================
figure                              release 1.1       ECO 1, first      ECO 1 with the
                                                      build (872395f)   swap (d673f0f)
==================================  ================  ================  ================
setup at SS                         +43.9 ps          +39.9 ps          +52.4 ps
hold at FF                          +10.8 ps          +10.9 ps          +10.9 ps
power on the virus run (TT)         33.87 mW          34.63 mW          34.79 mW
leakage in that figure              n/a               n/a               0.057 mW
static IR, worst rail               0.116%            0.116%            0.117%
synthesized cells                   81,924            82,795            82,795
registers                           8,736             8,806             8,806
SLVT share of cells                 0%                0%                2.8%
mutants caught (all / control)      29 of 30 / 20     29 of 30 / 20     29 of 30 / 20
RTL coverage (lines / branches)     100% / 100%       100% / 100%       100% / 100%
==================================  ================  ================  ================

In the first build the worst setup path is the same as release 1.1's, ``acs_first`` to
``u_acs.loser_delta[40]`` in engine 1, and it is not one of the patch's paths. It lost 4.0 ps: the data arrive 6.4 ps
later (1.1245 to 1.1309 ns) and the capture clock 2.2 ps later. Nine endpoints fall below
release 1.1's worst slack (+43.9 ps), all of them ``u_acs.loser_delta`` bits launched by
``acs_first`` in engines 0, 1 and 4. ``scripts/path_compare.py`` pairs the path of both
sign-off runs stage by stage with the nets' routes in both DEFs. Every net on the path, the
launch clock's included, keeps its pins and its routed wiring byte for byte. Its load still
rose, by up to 0.885 fF on the engine's gated clock and 0.15 to 0.23 fF on four data nets,
which is coupling to new or rerouted wires beside them:

.. code-block:: text

   stage                                                 load    delay  arrival  net
   g_engine[1].u_engine.u_engine_gate.u_icg/GCLK     +0.885fF   +0.9ps   +1.3ps  pins 4 -> 4, route same
   clkbuf_2_1__f_g_engine_1__u_engine__01653_/Y      +0.065fF   +0.8ps   +2.1ps  pins 8 -> 8, route same
   clkbuf_leaf_13_g_engine_1__u_engine__01653_/Y     +0.247fF   +0.4ps   +2.4ps  pins 18 -> 18, route same
   rebuffer9358/Y                                    +0.194fF   +0.6ps   +3.3ps  pins 8 -> 8, route same
   g_engine[1].u_engine._16386_/Y                    +0.226fF   +0.9ps   +4.2ps  pins 8 -> 8, route same
   g_engine[1].u_engine._17106_/Y                    +0.154fF   +0.5ps   +5.2ps  pins 4 -> 4, route same
   g_engine[1].u_engine._30013_/Y                    +0.008fF   +0.0ps   +6.3ps  pins 2 -> 2, route same

(an excerpt of 7 of the path's 27 stages; the other 20 change by 0.3 ps or less each). An
earlier version of this record said that the path's nets had lost the old slicer's pins and
been routed again. That was wrong: this comparison shows both pins and wiring unchanged.
That was a miss against the ECO's aim that no path outside the patch gets worse. The
threshold swap below closes it.

One remedy was tried on a scratch copy of the ECO stage: the 2,965 new nets of the patch got a
non-default rule of twice the layers' spacing on M2 to M6 before the incremental route. Repair
at global route then added 315 cells in place of 103 and left 249 endpoints under its 20 ps
margin, and the detailed route stopped after 13 rounds with 9,772 violations ("the count falls
too slowly to reach 0"). The tile has no room for the wider spacing on every new net, so that
remedy was dropped.

The surviving mutant is the same as release 1.1's (``runs/mutants.rst``), the ACS final-copy
loser select in ``mlse_acs.sv``. ``runs/mutants.rst`` settles it with the final-copy proof,
which on the patched RTL first gave no answer (see "Not run or undecided") and now proves with
property-directed reachability (``make proofs-eco1``, below).

Routing again after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second trial (``make -j 3 eco1-reroute-trial``, four threads a run, on the databases of the
working build of commit 4c98cc9; a trial, not a stage of the flow) looked at the loss with the
router's own timing on its own extraction, the figures that the tile's route stage prints,
which sit about 12 ps below sign-off's. There the worst setup slack at SS stays where it was
(+31.17 ps in release 1.1, +31.24 ps after the ECO), but 119 endpoints outside the patch that
lie within 15 ps of release 1.1's worst lost 0.5 ps or more (``scripts/endpoint_drops.py``),
up to 12.9 ps (engine 1, ``u_acs.loser_delta[7]``). All of them are ``u_acs`` registers.

Much of that is the launch clock at ``acs_first``: it arrives 4.1 ps later in engine 0, 8.5 ps
in engine 3, 3.3 ps in engine 4 and 1.8 ps in engine 2. On those paths the ECO routed clock
nets again: the five branch nets that now also feed a new leaf buffer (``eco1_clkbuf_N``) and
the five leaves that lost the two removed registers of their engine. In engine 3 the wire
from the branch buffer to ``acs_first``'s leaf buffer alone got about 7 ps slower. Sign-off's
worst path (engine 1) is launched under a branch that the ECO did not touch and loses by
coupling only, as shown above.

The trial took those paths (launch clock, data and capture clock, 1,269 nets) and listed the
nets that the ECO routed and that couple to them in the ECO'd tile's sign-off extraction
(``scripts/coupling.py``): 18 clock nets, and 319 nets with 0.05 fF or more on one of the
paths (38.2 fF in all). It then routed them again on the ECO's routed database, after
everything else, with a non-default rule of twice the spacing on M2 to M6:

==============================  ==========  ===========  ===========  ==========  ========
run                             nets        worst setup  endpoints    endpoints   worst
                                routed      at SS        below        that lost   hold at
                                again                    +31.17 ps    0.5 ps      FF
==============================  ==========  ===========  ===========  ==========  ========
ECO 1 as routed                 none        +31.24 ps    0            119         +12.0 ps
clocks (18 clock nets)          18          +27.55 ps    3            158         +9.7 ps
coupled (clocks and coupled)    335         +16.91 ps    47           214         +9.2 ps
wide (coupled, clocks twice     335         +19.30 ps    56           226         +7.5 ps
as wide on M3 to M6)
==============================  ==========  ===========  ===========  ==========  ========

All three routed without a violation, and all three are worse. Nets routed again after the
rest find longer ways round the wires that are already there: the clock nets on their own lose
up to 15 ps at ``loser_delta`` in place of 13, and the coupled nets, many of which carry the
ACS's own path metrics, cost up to 43 ps on ``u_acs.path_metric[1]`` of engine 1. The hold
figure of the first row is the route stage's, on the database with fill.

A remedy has to sit in the ECO's structure, not after it: clock the new registers so that no
net of an engine's gated tree changes its pins (a clock gate of their own on the lane clock's
leaf, the removed registers' cells used again in place), and keep the critical nets clear when
the new nets are first routed. A trial of the first half is in "Threshold swap" below: it made
the tile worse.

Threshold swap
~~~~~~~~~~~~~~

After release 1.2's first build, three more trials looked for the 4.0 ps on the working build
of commit 0ec1abd, timed first on the router's own extraction (``scripts/endpoint_drops.py``
against release 1.1's endpoints) and then by sign-off's timing and frozen checks
(``signoff run ... --only timing,frozen`` with a folder of its own):

* Clocking without touching a branch. Each engine's first two new registers took the removed
  slicer registers' master, site and clock, scan-enable and scan-input pins, so that those
  nets kept their wires, and the other 14 hung from a new leaf buffer fed by the engine's
  leaf with the most setup slack (52.6 to 89.2 ps on the router's extraction), not from a
  branch net. Worst setup on the router's extraction fell to +28.8 ps (release 1.1 +31.2):
  the patch's new loads on ``branch_metric`` outputs were left unbuffered by repair at
  global route, and ``loser_delta[34]`` of engine 1 lost 20.4 ps. Sign-off's timing gave
  setup +38.7 ps at SS, hold +9.1 ps at FF, and 22 scan-enable pins over the slew limit.
  Dropped.
* RVT to LVT in place. 213 gates of the regular threshold flavour on paths within 46 ps took
  the LVT cell. Worst setup on the router's extraction stayed at +31.0 ps: every gate of the
  worst path is LVT already. The same swap of the 85 RVT registers that capture such paths
  gave +31.1 ps as well, and hold at FF fell from +12.0 to +10.7 ps. Dropped.
* SLVT in place, now in the stage. After detailed routing, on extracted wires, each gate
  whose output lies on a path with less than 46 ps of setup slack at SS (release 1.1's worst
  on the router's extraction, +31.2 ps, and the 15 ps window of the comparisons above) and
  has at least 20 ps of hold slack takes the SLVT cell of the same function and drive. The
  three flavours' cells differ only in their implant layers, so no cell moves and no wire
  changes. 2,581 gates, 2.8% of the tile's 92,190 cells; the specification allows SLVT on up
  to 25% (``build/mlse_tile_eco1/final.check``). The list is ``swapped.txt`` in the ECO's
  build folder.

The third gave, on the working build of commit d673f0f:

==================================  ================  ================  ================
figure                              release 1.1       ECO 1, first      ECO 1 with the
                                                      build             swap
==================================  ================  ================  ================
worst setup, router's extraction    +31.2 ps          +31.2 ps          +40.1 ps
setup at SS, tile sign-off          +43.9 ps          +39.9 ps          +52.4 ps
hold at FF, tile sign-off           +10.8 ps          +10.9 ps          +10.9 ps
tile sign-off verdict               PASS              PASS              PASS, 29 checks
==================================  ================  ================  ================

.. image:: ../doc/img/mlse_tile_eco1.png
   :width: 300
   :alt: The ECO'd tile's placed cells: the patch's 3,073 cells in red at the west side of each
         engine, the 2,581 SLVT gates in blue beside them and along the east edge, the rest grey.

The picture (``make eco1-map``, ``scripts/eco_map.py`` on the routed DEF of the fresh-clone
build of ed4a7e1) shows the patch's cells in red, the ``eco1_`` cells and the 80 new
registers, and the swapped gates in blue: most sit beside the patch in each engine's ACS, and
a column runs along the east edge, on the lane outputs' paths.

Sign-off's worst path is now ``u_branch_metric.base[18]`` to ``branch_metric[52]`` in engine
0, outside the patch. The swap's cost is in the power on the virus run, 34.79 mW against the
first build's 34.63 mW, of which 0.057 mW is leakage. The ECO's finish and view stages read
the SLVT libraries through their own scripts (``flow/tile/eco1_finish.tcl``,
``flow/tile/eco1_views.tcl``, ``flow/tile/eco1_slvt.tcl``), its GDS streams the SLVT cells,
and the tile's own equivalence script reads the SLVT library, so release 1.1's stage scripts
stay as they are and still build release 1.1's tile.

Top sign-off
------------

The top keeps release 1.1's netlist and layout. Its DEF for sign-off is a copy of release 1.1's,
its GDS is streamed again with the ECO'd tile in every copy, and it is timed with the ECO'd
tile's views, whose pins and outline are unchanged. The whole run
(``signoff run signoff/mlse_top_eco1.toml --record``, commit 6d568e7, 57 minutes) gave SIGNOFF
OPEN: 29 checks passed and the frozen check stays open. So did the run of the fresh-clone build
of commit ed4a7e1, with the threshold swap in the tile (``runs/release.rst``, "Release 1.2,
second build"), and three runs of the frozen check alone on 2026-12-25, all with sign-off
1.6d. Sign-off refuses the start
(``frozen.start is the final layout itself``) because the ECO leaves the top's layout exactly
as it was, so ``signoff/pending`` lists it as a tool row and ``make eco1-top-unchanged`` (a byte
comparison of the two DEFs) stands in. That comparison passes, and it failed on a copy with one
byte changed.

==================================  ================  ================  ================
figure                              release 1.1       ECO 1, first      ECO 1 with the
                                                      build             swap (ed4a7e1)
==================================  ================  ================  ================
top setup at SS (tile views)        +25.4 ps          +25.4 ps          +25.4 ps
top hold at FF (tile views)         +12.9 ps          +12.9 ps          +12.9 ps
power on the virus run (TT)         285.4 mW          291.3 mW          292.6 mW
each tile's power in that figure    33.87 mW          34.63 mW          34.79 mW
static IR of the top, worst rail    1.098%            1.123%            1.128%
sum at 1.25 times (tile + top)      1.51%             1.55%             1.56%
mutants caught (all / control)      28 of 30 / 19     28 of 30 / 19     28 of 30 / 19
RTL coverage (lines / branches)     100% / 100%       100% / 100%       100% / 100%
DRC (default draw, 422 windows)     clean             clean             clean
==================================  ================  ================  ================

The top's drop rises with the tiles' power (+2.2% in the first build, +2.7% with the swap),
since every tile draws the ECO'd tile's measured power. The sum adds the worst rail of each
level. The surviving mutants are the two of release 1.1, settled in
``runs/mutants.rst`` (the reassembly slot clock gate and the snapshot handshake's state).

Checks of the project's own on the ECO'd tile (commit ee81ca1 unless named). The fresh-clone
build of commit ed4a7e1, with the threshold swap, gave every figure below again to the printed
digit, except the final check's SLVT count:

* ``make eco1-scan``: ``SCAN PASS: 4 chains, 8806 flops``, lengths 2,247, 2,191, 2,184 and
  2,184.
* ``make eco1-equiv`` (the tile's own equivalence script, ECO'd netlist against the patched
  RTL): passed.
* ``make eco1-xcheck``: ``XCHECK PASS: control outputs known for 440 lane cycles from reset``.
* ``make eco1-flat-timing`` (release 1.1's top with the ECO'd tile in every copy), functional
  mode: setup +29.9 ps at SS, hold +12.0 ps at FF, insertion delay 554.5 ps (SS) and 343.9 ps
  (FF), skew 33.8 ps (SS) and 27.7 ps (FF). Release 1.1: +29.9, +11.4, 554.3, 343.9, 33.6 and
  27.7.
* ``make eco1-patch-paths`` (added after release 1.2, commit 7a7bb20, run on the working build,
  whose ECO'd tile netlist and SPEF and top netlist and SPEF are byte for byte those of
  release 1.2's fresh-clone build): the same flat design, timed only on the paths into and
  out of the 1,440 registers whose fan-in the patch changed (100 error-count and 80
  nearest-target registers a tile). Functional mode: setup at SS +124.6 ps into them
  (``u_exchange.error_count[4]`` of engine 2, tile 5) and +287.3 ps out of them (into
  ``u_lane_stage.res_out_errors[1]``); hold at FF +21.5 ps into them and +22.1 ps out of them,
  both on scan inputs. The plan asks at least 20 ps and 8 ps. Shift mode: hold the same, setup
  over 8.9 ns. The check failed as it must with an aim of 200 ps, and with a register count
  one too high.
* ``make eco1-scan-top`` (the top's chains with the ECO'd tile in every copy): ``SCAN PASS: 35
  chains, 73603 flops`` (release 1.1: 73,043).
* ``build/mlse_tile_eco1/final.check``: outline 101.844 x 203.688 um, die area 20,744.4 um2,
  no SLVT, utilization 63.1%. With the swap (ed4a7e1): 2,581 SLVT of 92,190 cells, 2.8%, the
  rest the same.

Bench check on a clean stream
-----------------------------

The tile bench's ``clean`` case (A = 115, every expected error count 0) on both RTLs, in the
four-state simulator, with the patched bench:

* release 1.1's RTL fails at the first result::

    ERROR at 49.5 ns: cycle 44: engine result llr d70dcdf0bc26... wraps 3 errors 24, expected llr d70dcdf0bc26... wraps 3 errors 0

* the patched RTL: ``BENCH PASS``.

What failed on the way
----------------------

* The planned rule took the lowest target on a tie. At A = 64 ``bm(s, u)`` equals
  ``bm(s, u + 2)`` for every sample, so every symbol at level +1 or +3 counted on a clean stream
  (about 12 of 24 a window). The plan's review found it, and a tie now never counts.
* A first slicer with three chained compares missed setup by 4.8 ps at global route on
  branch metric to slicer paths. The pairwise flags take one compare.
* The patched benches first took their case folder from a plusarg, which renamed every bench
  run, and the tile's power and IR checks stopped because the locked power workload
  ``test=virus`` named none of them. The benches now find the case files beside their own
  tree, and the runs keep release 1.1's names.
* The first repair padded hold on paths outside the patch, among them a lane output port
  (setup at ``res_out_llr[84]`` fell from +51.2 to +22.5 ps). Start cells and their untouched
  nets are now off limits to repair.
* Repair moved 5 start cells off sagging rails, which the frozen placement check failed. The
  stage's repair now moves no cell. After that the legalization that follows repair still
  moved four inverters by one to five sites (frozen check of the second sign-off run). Start
  cells now stay locked through repair and legalization, and the stage stops if any of them
  has moved. That check was run once on a copy of the stage without the lock, and stopped it::

    eco1: start cell g_engine\[0\].u_engine._17160_ moved from 17928 194130 to 17982 194130
    ...
    Error: eco1_nolock.tcl, 448 eco1: 4 start cells moved
* With the new registers spread over the old leaves (at most two a leaf), engine 4's leaf was
  2.8 ps later and the tile's setup at SS fell from +31.2 to +27.2 ps on a branch metric path
  that the patch does not touch. One new leaf buffer a engine left it at +31.7 ps.

Not run or undecided
--------------------

* Nothing now. Up to release 1.2 (commit 872395f) this list held the final-copy proof of the
  exchange on the patched RTL (``tb/final_copy_proof.sby``, task ``exchange``): its k-induction
  with an SMT solver was stopped by its time-out after 40 minutes, and a second run on
  2026-12-24, at low priority beside the sign-off runs, after 3 hours, with the base case
  passed and the induction step still waiting for its solver. The proof's slicer input had
  been widened to the new flags, and nothing else was changed. The patch now runs that task
  with property-directed reachability, which is a complete proof, not a bounded one, and
  needs no induction depth. ``make proofs-eco1`` (all proof files on the patched copy, with the
  files of commit fdd9106, run on 2026-12-24) ended with every task as its file expects:

  .. code-block:: text

     final_copy_proof_order                PASS  0:00:10
     final_copy_proof_exchange             PASS  0:21:33
     final_copy_proof_exchange_fault       FAIL  0:01:12  (expected fail)
     final_copy_proof_order_fault          FAIL  0:05:59  (expected fail)
     reasm_depth_proof_depth               PASS  0:00:04
     reasm_depth_proof_depth_fault         FAIL  0:00:06  (expected fail)
     reasm_depth_proof_traffic             PASS  0:00:17
     snapshot_send_proof_idle_match        PASS  0:00:01
     snapshot_send_proof_idle_match_fault  FAIL  0:00:03  (expected fail)
     window_want_proof_pair_term           PASS  0:03:27
     window_want_proof_pair_term_fault     FAIL  0:00:03  (expected fail)

  The exchange's fault task, which changes the selects of state 0 too, still fails at step
  31, so the proof does see a final copy that matters. The first run of the same engine, on a
  scratch copy of the patched files, proved all 198 properties in 22 min 31 s.

  With the files of commit 7d405af, whose reassembly depth proof takes the tiles' reset one
  edge late and has a fault task with one-cycle resets, ``make proofs-eco1`` ran again on
  2026-12-25 beside ``make proofs``. Every task ended as its file expects: the exchange
  passed in 19 min 11 s, the depth proof in 4 s, and its two fault tasks failed at steps 54
  and 49.

The runs above are on working builds of this machine, made stage by stage. A fresh clone of
commit 872395f then ran ``make signoff``, ``signoff run --release`` on both ECO configurations and
release 1.1's configurations on the base databases, with the same figures and the same bytes
(``runs/release.rst``, section "Release 1.2"). A fresh clone of commit ed4a7e1, with the
threshold swap, did the same again (section "Release 1.2, second build"), and its ECO'd tile's
routed DEF and GDS are those of the working build of commit d673f0f byte for byte.
