Release 1.3: clock insertion delay
==================================

The larger outline of release 1.3 took the flat insertion delay to 718.4 ps at SS against the
595 ps limit (layout of commit fc7ab82). The lane clock reached the farthest tile pin after
about 355 ps of trunk, and the tile's own tree, built by the tree builder from RVT buffers,
took about 360 ps more on extracted wires. Release 1.2 met the limit with 554.5 ps.

Each trial below changed one stage of one level and ran the layout on from there, in a scratch
folder, and the project's flat timing script (or a copy of it that expands the latest clock
path) read the routed result. Trunk trials ran the top from its clock-tree stage on the
placement of commit fc7ab82 with that build's tile. Tile trials ran the tile from its
clock-tree stage, except the SLVT tree, whose cell LEF is read at the floorplan, so that tile ran
from the floorplan.

Trunk
-----

The trunk's stages are ``BUFx12f`` cells about 107 um apart on M6 and M7. Each took 28 to
36 ps in the cell and 16 to 20 ps in the wire behind it, with 60 to 85 ps of slew at the next
input. The wire is the larger part of what a stronger cell could save, so three trials went
at the cell and one at the wire.

=========================================================  ====================
trunk (the rest as commit fc7ab82)                         tile pins at SS
=========================================================  ====================
``BUFx12f`` LVT (commit fc7ab82)                           339.0 to 355.7 ps
``BUFx24`` LVT                                             383.0 to 406.6 ps
``BUFx24`` LVT, 96 nm wide wires with double spacing       474.9 to 521.2 ps
``INVx8`` LVT from entry to branches                       357.3 to 408.4 ps
``INVx11`` LVT from entry to branches                      375.0 to 401.1 ps
``BUFx12f`` SLVT, ``BUFx16f`` SLVT at root and branches    292.2 to 308.7 ps
=========================================================  ====================

``BUFx24`` is two stages with a larger first one, and took 36 ps where ``BUFx12f`` took 28.
The wide-wire rule was given to the trunk nets with ``assign_ndr``. The router tapered those
nets to the default width and stepped the M6 runs across tracks with short M7 pieces, and slew
at the next input rose to 120 to 138 ps. The 96 nm width is not in the width table of M6 and
M7 (32, 160 and 288 nm), so no rule narrower than 160 nm is legal there. Inverters gained a few
ps on the straight runs, but the root and branch inverters, which drive 40 to 48 fF, left 84 to
156 ps of slew. SLVT ``BUFx12f`` cells took 16 to 22 ps, and ``BUFx16f`` at the root and
branches 29 ps.

Tile tree
---------

The tree builder's default cells for the tile were RVT buffers (``BUFx10`` to ``BUFx24``), eight
levels deep to the latest register, with the engines' clock gates at the sink level.

===============================  ======================  =================================
tile tree                        latency at its stage    latest tile register, flat, SS
===============================  ======================  =================================
RVT, the builder's choice        394.4 to 402.0 ps       713.9 ps
LVT ``BUFx4`` to ``BUFx24``      307.9 to 319.6 ps       640.0 ps
SLVT ``BUFx4`` to ``BUFx24``     266.7 to 282.3 ps       602.5 ps
===============================  ======================  =================================

The flat column has the top of commit fc7ab82 around each tile, so only the tile's part
changes. The tile's own timing after the SLVT tree was +28.4 ps setup at SS and +12.1 ps hold
at FF. The tree's 580 buffers are the tile's only SLVT cells. Repair may not use SLVT there.

Result
------

Both changes together, the top laid out again from its floorplan on the new tile's views:

==================================  ====================  ====================  ==========
figure, flat on extracted wires     commit fc7ab82        both changes          limit
==================================  ====================  ====================  ==========
insertion delay SS / FF             718.4 / 485.2 ps      558.3 / 396.4 ps      595 ps
skew SS / FF                        47.0 / 63.9 ps        48.1 / 43.1 ps        100 ps
flat setup SS / hold FF             +27.1 / +12.0 ps      +17.1 / +12.1 ps      0
tile insertion in its view, SS      344.5 ps              237.4 ps
delay buffers of the top's balance  83                    20
SLVT cells of the top               7,277 (24.9%)         4,558 (17.4%)         25%
==================================  ====================  ====================  ==========

Port paths in the ECO stage
---------------------------

Sign-off's slack check on that layout (``--only slack,electrical``) failed one path at SS:

::

    FAIL  slack        35 of 36 items passed, 812 s
            fail setup/func/SS: -0.002296 ns (at least 0), smp_valid to u_smp_in.u_beat_gate.u_icg/ENA; 1 of 9857 endpoints miss, by 0.002296 ns in all

The sample inputs' budget counts from the mean clock arrival at the port registers, which the
constraints take when they are read. The ECO and final stages read them before extraction, so
the layout counted from 578.3 ps where sign-off counts from 601.2 ps, and read this path at
+6.3 ps. The ECO stage had repaired setup to 46.2 ps, and its hold and slew repairs then
buffered the path's long wire with an RVT ``BUFx4`` of 70.7 ps. A second setup repair after
them reached only +8.3 ps on the stale reference.

Both stages now read the constraints again after each ``read_spef``, and the ECO stage repairs
setup once more after the slew and hold repairs. The stage's figures in the three runs:

=======================================  ==========  ==========  ==========
ECO stage, worst setup at SS             b05f692     2f64442     b81e962
=======================================  ==========  ==========  ==========
after the first setup repair             46.2 ps     46.2 ps     46.2 ps
after the hold and slew repairs          not shown   10.1 ps     10.1 ps
after the second setup repair            not run     20.7 ps     44.9 ps
final stage, lane_clk                    6.3 ps      8.3 ps      46.3 ps
=======================================  ==========  ==========  ==========

Commit 2f64442 added the second setup repair alone, and commit b81e962 the constraints read
again. The stage's timing counts the port paths from the mean arrival on extracted wires only
at commit b81e962.

The release build's figures, from a clean ``make signoff``, are in the integration notes and
the README.

Not tried: routing the trunk on M8 and M9, which carry the grid, and a 160 nm wide trunk rule.
