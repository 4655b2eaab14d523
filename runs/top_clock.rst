Clock tree balanced on the routes
=================================

The top's lane clock runs from the entry buffer along the south strip to the root, through an
H-tree to the tile columns, and from each branch to one tap per strip for the registers and
one for the clock gates. The tree stage (``flow/top/cts.tcl``) brings every tap and gate to
the tiles' registers with chains of BUFx2 delay buffers, measured on placement estimates.
Release 1.0 held its insertion delay and skew only through an ECO that removed two of those
buffers by name from the routed top (see "Timing ECO on the routed top"). This record covers
the replacement of that ECO by balancing on measured wires, and the spreading of the clock
cells at the southwest corner.

Cause
-----

Placement estimates misjudged the branches by -25 to +13 ps against the routed SPEF, so any
balance made at the tree stage is lost in routing. Global routes are closer but not exact. On
the release 1.0 top they read the branches 7 ps later against the tiles than extraction did,
and branch by branch the error ran from -15 to +4 ps. On this build it ran from -24 to 0 ps,
with the distributor's first launch gate the worst. One delay buffer moves a branch by 17 to
19 ps at SS, which is coarser than either error.

At the corner, about 430 lane clock registers of the distributor and the crossings and the
AHB registers stand within 60 um of the entry. Release 1.0 had 24 clock cells there: 12 leaf
buffers of the west strip's tree, three of its inner cells, three cells of the first launch
gate's tree, five hclk leaves and the entry buffer. Eight of them stood in the first 20 um
square.

Fix
---

- ``route.tcl`` measures every tap and clock gate on global-route parasitics right after the
  global route and before repair, so that setup and hold repair see the final tree. A branch
  whose registers' middle is more than 10 ps off its aim loses or gains one delay buffer.
  The aim is 12.5 ps after the tiles' target, which is the 7 ps of global-route pessimism and
  the 5.5 ps by which flat timing put the tiles' registers after their view's figure.
- ``eco.tcl`` no longer names any instance. It extracts the routed top, measures the same
  branches against an aim 5.5 ps after the tiles' target, and moves one delay buffer on each
  branch that is more than 10 ps off, largest error first. A move that would take hold at FF
  below 8 ps (the margin of the hold repair) is taken back. Only the nets of the moved chains
  lose their wires and are routed again.
- ``cts.tcl`` builds hclk's tree on its own with clusters of up to 48 registers within 60 um,
  which leaves two hclk leaves at the corner in place of five. The entry buffer stands 12 um
  east of the pin, out of the first 20 um square. A tree cell within 60 um of the entry that
  drives only other clock cells moves out to 64 um, if that is at most 15 um from its place.

On this build the global-route pass took one buffer out ahead of the east strip's tap and of
both launch gates (two for the second). The routed pass then found five branches off:

.. code-block:: text

   eco: one buffer in ahead of u_smp_in.u_beat_gate.u_icg (-13.3 ps)
   eco: one buffer out ahead of lane_clk_west_strip (+13.2 ps)
   eco: one buffer in ahead of lane_clk_east_strip (-12.7 ps)
   eco: u_llr_reasm.g_row\[1\].g_slot\[0\].u_slot_gate.u_icg left as it was (+11.6 ps), hold at FF would fall to 2.2 ps
   eco: one buffer in ahead of u_win_dist.g_row\[0\].u_launch_gate.u_icg (-10.1 ps)

Without the hold guard the same stage gave flat hold at FF +2.3 ps, from the second row's
first slot into the first row's first slot of the reassembly.

Results
-------

"Release 1.0" is the release build (``runs/release.rst``). "Release 1.1 candidate" is the
top built with these scripts on the release tile and grid. It was built stage by stage in
``build/cand2`` and copied into ``build/mlse_top`` for the sign-off checks, and a make rebuild of
the top from its placement (``make TOP=build/repro``) gave the same ``final.def``, byte for
byte. Flat timing is ``scripts/flat_timing.tcl``. The top's own slack comes from ``signoff run signoff/mlse_top.toml --only slack -j 4``
(``build/signoff/top_slack``), and the IR figures from
``signoff run signoff/mlse_top.toml --only power,ir -j 4`` (``build/signoff/top_ir``, power
285.3 mW against 285.4 mW), and the corner and strip nodes are read from its voltage files as
the grid record reads them. The clock cell figures come from ``scripts/corner_clock.py`` on
``final.def``, with the power of that run's ``power/instances.tsv``.

==========================================  ================  ======================
figure                                      release 1.0       release 1.1 candidate
==========================================  ================  ======================
flat setup WNS, SS (func)                   +24.9 ps          +27.7 ps
flat hold WNS, FF (func)                    +7.2 ps           +10.2 ps
insertion delay, SS                         560.8 ps          550.5 ps
skew across tiles and top, SS               35.8 ps           34.9 ps
insertion delay, FF                         358.3 ps          347.5 ps
top alone, setup SS / hold FF               +24.0 / +8.8 ps   +31.0 / +7.8 ps
router violations                           0                 0
top IR, VDD / VSS                           1.098% / 1.002%   1.098% / 1.002%
corner (60 um) worst node, VDD / VSS        1.48 / 1.87 mV    1.43 / 2.01 mV
west strip worst node, VDD / VSS            3.01 / 3.99 mV    3.00 / 3.99 mV
clock cells within 60 um of the entry       24                20
peak clock cells per 20 um square           8                 7
power of the clock cells within 60 um       0.308 mW          0.285 mW
==========================================  ================  ======================

The latest register is now in the first launch gate's tree (550.5 ps), and the earliest is in
the west strip's tree (515.6 ps), whose registers still spread over 28 ps. The tiles' registers
run from 523.4 to 547.7 ps. The worst setup path is still ``first_slot`` to ``llr_data`` in the
reassembly.

Cells that stay at the corner
-----------------------------

Fourteen of the 20 are leaf buffers whose registers lie within 60 um of the entry: twelve of
the west strip's tap and two of the first launch gate. They must stand by their registers,
because a leaf moved away lengthens every register wire below it. Two are hclk leaves of the
AHB registers in the south strip. The entry buffer takes the port's net and stays within
12 um of the pin. The other three are inner cells of the west strip's tree and the first
launch gate's tree, which would have to move 27 to 43 um north. Moved that far, they spread the
west strip's registers from 29 to 42 ps after routing and broke the skew goal, so they stay.

Tried and dropped
-----------------

- A shared buffer for the east strip's two taps below ``lane_clk_east``, so that the delay
  chains ahead of it count as common path for ``first_slot`` to ``llr_data``. The delay steps
  below the shared buffer came out 30 to 56 ps in the tree stage, and after routing the east
  strip's tap was 74 ps late with no buffer left to remove (``build/exp2``). The path keeps
  its 29 ps of reconvergence credit. Its setup rose by other means (+24.9 to +27.7 ps).
- Clusters of 64 for the west strip's tree. The corner still held 24 clock cells, and the
  strip's registers spread over 40 ps after routing.
- Moving every inner tree cell out of the 60 um circle, which gave 20 cells but a 42 ps
  spread in the west strip, flat setup -5.1 ps and hold at FF -5.4 ps (``build/ctsA``).

Open
----

- The top's own hold at FF is +7.8 ps against +8.8 ps on release 1.0, on a scan hop inside the
  distributor's drop delay line (``u_win_dist.u_drop_delay.stages[31]`` to ``stages[54]``, SI).
  Both registers hang on the same tree, so no clock move of the routed pass sets this path. The
  hold repair on global routes keeps 8 ps of margin, and extraction left 7.8 ps. Flat hold at FF
  (+10.2 ps) and all other timing figures are better than release 1.0's. Not yet tried:
  a hold repair in the routed pass on the extracted wires.
- The worst VSS node within 60 um of the entry rose from 1.87 to 2.01 mV, at the same node
  (19.9, 20.5 um) beside the west strip's inner cell ``clkbuf_2_3__f_lane_clk_west_strip_out``.
  The cells within 6 um of it draw 0.097 mW against 0.095 mW, so the cause is not local to
  that node and was not found. The VDD node fell from 1.48 to 1.43 mV.
- The routed pass still moves four branches. The global-route pass misjudges a branch by up
  to 24 ps, more than one delay step, so it cannot stand alone.
- The shift mode's flat timing gives the same figures as the functional mode's (hold at FF
  +10.2 ps, against +7.2 ps on release 1.0). The DRC, routing and the rest of the top's
  sign-off were not run on the candidate.

Release build
-------------

Hold repair on the routes
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed pass in ``eco.tcl`` now also repairs hold on the extracted wires, with 10 ps of
margin, before its incremental routing. On the first release 1.1 build (commit 4957648) it
found 11 endpoints under the margin, all scan inputs (SI) of the distributor, and inserted
488 hold buffers and resized 42 cells. The router ended with no violation::

   eco: one buffer in ahead of lane_clk_west_strip (-12.4 ps)
   eco: one buffer out ahead of u_llr_reasm.g_row\[1\].g_slot\[1\].u_slot_gate.u_icg (+10.2 ps)
   eco: hold at FF 6.7 ps before the repair, 13.4 ps after
   eco: 2 of 2 branches off by more than 10 ps moved

The stage now also passes when no branch is off, which had stopped the build on a missing
router line.

Clock cells at the corner
~~~~~~~~~~~~~~~~~~~~~~~~~

On the final tile, whose views carry the stubs of ``flow/tile/stubs.tcl``, the tree builder
gave the west strip's tap 57 buffers for its 733 registers, against 38 on the release tile
with the same script. Most of the extra ones are BUFx6f leaves in the corner, and the corner
count rose instead of falling:

==========================================  ============  ============  ============
figure                                      release 1.0   candidate     build of
                                                          (release      4957648
                                                          tile)
==========================================  ============  ============  ============
clock cells within 60 um of the entry       24            20            32
peak clock cells per 20 um square           8             7             13
power of the clock cells within 60 um       0.308 mW      0.285 mW      0.262 mW
==========================================  ============  ============  ============

A rebuild of the same commit with release 1.0's grid gave 57 buffers too (30 cells within
60 um, a peak of 11), so the grid is not the cause. The top's placement differs with the tile
views, and the builder's clusters of up to 40 registers within 60 um follow the registers'
places, so the leaf count moves with them. The spread of the candidate is therefore not a
property of the script. A rule that bounds the leaves near the entry (for example a cluster
size that depends on the distance to the entry, or the leaves of the corner's registers built
as a tree of their own) has not been tried. The clock cells' power within 60 um fell, because
the leaves are smaller.

==========================================  ================  ================
figure                                      release 1.0       build of 4957648
==========================================  ================  ================
flat setup WNS, SS (func and shift)         +24.9 ps          +27.8 ps
flat hold WNS, FF (func and shift)          +7.2 ps           +11.4 ps
insertion delay, SS / FF                    560.8 / 358.3 ps  555.5 / 343.8 ps
skew across tiles and top, SS / FF          35.8 / 41.6 ps    33.3 / 29.2 ps
top alone, setup SS / hold FF               +24.0 / +8.8 ps   +34.5 / +13.3 ps
==========================================  ================  ================

The flat figures come from ``make flat-timing`` on a second build of the same commit, whose
GDS files are byte for byte the same, and the top's own slack from
its sign-off run (``signoff run signoff/mlse_top.toml -j 8 --record``), which passed every
check but ``drc`` (``runs/ir_grid.rst``, West strip straps).

Corner tap and finer routed moves
---------------------------------

Cause
~~~~~

On the build of commit ea61744 the flat skew at SS was 39.7 ps, against 35.8 ps on release 1.0.
The earliest register (514.8 ps) and most of the spread were in the west strip's own tree,
whose 733 registers spread over 28 ps after routing although the tree stage had built it to
7.4 ps. Read leaf by leaf on the routed SPEF, the corner's leaves, 160 to 220 um below the
tap, came out at 515 to 519 ps and the leaves beside the tap at 535 to 543 ps. The long
branches to the corner were routed on M6 and M7 and came out faster than the tree's M5
estimate, while the short leaf nets on M2 to M5 came out slower. The latest registers
(554.4 ps) were under the distributor's first launch gate, which was 13.8 ps late but had only
one delay buffer, which the routed pass would not remove.

The corner's 30 clock cells within 60 um of the entry were mostly BUFx6f leaves of the west
strip's tree. The tree builder aimed at a slew of 33 ps at the registers, which cut its
clusters to about 19 registers a leaf whatever cluster size it was given.

Fix
~~~

- ``cts.tcl`` gives the registers within 150 um of the entry a tap of their own
  (``lane_clk_west_corner``), so that the balance passes can move the corner and the rest of
  the west strip apart. Both west taps get BUFx12f leaves, which drive clusters of up to 40.
- ``route.tcl`` and ``eco.tcl`` remove the last buffer of a one-buffer chain when a branch is
  late, and the gate or tap then takes the chain's wire.
- ``eco.tcl`` moves a branch by one buffer for every 18 ps of its offset, rounded, where it
  moved one buffer at most. A move is taken back only if hold at FF would fall below zero,
  because hold is repaired afterwards on the extracted wires. Setup is now repaired there too,
  with 30 ps of margin, ahead of hold.

The multi-step moves and the setup repair came after the rail stacks of ``runs/ir_grid.rst``
(section "Missing rail stacks"). Those changed the placement a little, the distributor's
second launch gate then came out 35 ps late after routing, and flat setup fell to +17.5 ps
with one buffer moved. Two buffers brought it to +27.1 ps, and the setup repair to +29.9 ps.
The routed pass of the final build reads::

   eco: 2 buffer(s) out ahead of u_win_dist.g_row\[1\].u_launch_gate.u_icg (+35.0 ps)
   eco: 1 buffer(s) out ahead of u_smp_in.u_history_gate.u_icg (+21.2 ps)
   eco: 1 buffer(s) out ahead of u_llr_reasm.g_row\[1\].g_slot\[0\].u_slot_gate.u_icg (+12.6 ps)
   eco: 1 buffer(s) out ahead of lane_clk_east_strip (+10.8 ps)
   eco: setup at SS 27.5 ps before the repair, 29.9 ps after
   eco: hold at FF 8.2 ps before the repair, 13.4 ps after

Results
~~~~~~~

Each column is a top built by ``make gds-top flat-timing`` at eight threads on the tile of
commit ea61744 (unchanged since). Flat figures come from ``scripts/flat_timing.tcl``, the top's
own slack from ``signoff run signoff/mlse_top.toml --only slack -j 4``, the clock cells from
``scripts/corner_clock.py``, and the corner's drop from screening runs of ``--only power,ir``
with each tile copy set to the tile's measured 33.873 mW (the configuration for those runs was
not committed, because the top's own sign-off run takes the tile's power from the tile's run).

==========================================  ==============  ==============  ==============
figure                                      ea61744         d7e7fff         3191b18
==========================================  ==============  ==============  ==============
flat setup WNS, SS                          +31.2 ps        +31.2 ps        +29.9 ps
flat hold WNS, FF                           +11.4 ps        +11.4 ps        +11.4 ps
insertion delay, SS / FF                    554.4 / 341.4   552.5 / 343.4   554.3 / 343.9
skew across tiles and top, SS / FF          39.7 / 27.7     30.4 / 29.1     33.6 / 27.7
top alone, setup SS / hold FF               +38.5 / +12.3   +33.4 / +12.6   +25.4 / +12.9
clock cells within 60 um of the entry       30              21              18
peak clock cells per 20 um square           11              6               6
corner worst node, VDD / VSS (mV)           0.98 / 1.81     1.40 / 3.58     0.99 / 1.69
==========================================  ==============  ==============  ==============

The ea61744 column is a rebuild of that commit, whose figures equal its ``make signoff``. On
d7e7fff the corner's VSS node read 3.58 mV beside ``clkbuf_1_0_0_lane_clk_west_corner_out``, a
BUFx12f in a row whose VSS rail had no stack on the strip's last strap. The corner's figures of
the final build come from its sign-off run (``runs/release.rst``), and its screening run, on
the build before the setup repair, read the same.

The top's own setup (+25.4 ps) is 13 ps below the ea61744 build's but above release 1.0's
+24.0 ps. Its worst path is still ``first_slot`` to ``llr_data`` in the reassembly, launched
from the east strip's tap and captured behind the output gate.

Tried and dropped
~~~~~~~~~~~~~~~~~

- The corner tap with the builder's own leaves (BUFx6f): skew 30.7 ps and 23 clock cells
  within 60 um with a peak of 9 per square, but flat setup +28.7 ps.
