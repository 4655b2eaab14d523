Tile equivalence
================

``make equiv-tile`` proves the placed tile, with its scan chains stitched and its port and
repair buffers, equal to the RTL, with ``scan_en`` held at 0 and the scan outputs taken off
both sides. The first attempts ended without an answer.

Cause and fix
-------------

The first run compared the placed netlist with a reference read from RTL that had moved on
since synthesis, and ended after eight minutes with 10,952 registers that had no partner.
A second run then proved the synthesized netlist of the same RTL, which showed the real causes:

- The 16 clock gates. The RTL's latch and AND gate found no partner in the ICG cells::

      diagnosis: registers without partner (none found): golden _59941_[0], golden _59942_[0] ...
      diagnosis: registers without partner (clock gates): candidate g_engine[4].u_engine.u_rows_gate.u_icg ...

  The reference now reads the same ICG instance for the wrapper as synthesis does. The
  wrapper's latch and gate are still proved against the cell by the sign-off RTL check.

- The engine's window read can pass the end of the buffer, which the RTL leaves as x. With
  ``golden_x: free`` 360 points differed. With ``golden_x: dont_care`` they pass.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - placed, reference from newer RTL
     - inconclusive
     - 8 min
   * - synthesized, latch against ICG
     - inconclusive
     - 2 min
   * - synthesized, ICG on both sides, x free
     - inconclusive, 360 points differ
     - 6 min
   * - synthesized, ICG on both sides, x don't care
     - equivalent
     - 17 s
   * - placed and stitched
     - equivalent
     - 20 s

What was not checked
--------------------

- Glitches and crossings are not judged by this proof (the tile has one clock).
- Shift mode is not compared, since ``scan_en`` is held at 0. The chains are checked for
  connection by the floorplan check, not simulated.
