Synthesis of the tile and the top
=================================

Synthesis runs at the slow corner (SS) with the LVT and RVT libraries and the functional
constraints of each level. Registers keep their names and polarity, clock gates are the kit's
ICG, and no flop without a scan twin is used. The top is synthesized with ``mlse_tile`` as a
black box. SLVT was left out: a trial with it put 24.6% of the tile's cells on SLVT, just
under the 25% ceiling, for 4 ps of estimated slack, and the placed tile meets its clock without
it.

Cells per unit
--------------

The counts come from a build that keeps every module (``make units``), so they are a little
higher than the flat netlist's. The first column is the first synthesis, on the RTL as it
first compiled. The second is the current RTL, after the engine reads its result from the
frozen exchange rows and the top's reassembly scales at the output beat.

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Current
   * - ``mlse_exchange``
     - 11,575
     - 10,283
   * - ``mlse_acs``
     - 2,527
     - 3,245
   * - ``mlse_branch_metric``
     - 3,580
     - 2,505
   * - ``mlse_slicer``
     - 169
     - 169
   * - ``mlse_engine`` (buffer, read and result control, clock gates)
     - 2,644
     - 507
   * - one engine
     - 20,495
     - 16,709
   * - ``lane_stage``
     - 1,729
     - 2,160
   * - ``mlse_tile`` (edge reset, capture decode)
     - 18
     - 20
   * - tile, five engines
     - 104,222
     - 85,725
   * - tile, flat netlist of the flow
     - 99,363
     - 83,651
   * - ``smp_in``
     - not built
     - 879
   * - ``win_dist`` (with shifter and drop delay lines)
     - not built
     - 4,527
   * - ``llr_reasm`` (with rotators)
     - not built
     - 8,553
   * - ``cnt_bank``
     - not built
     - 543
   * - ``ahb_regs``
     - not built
     - 396
   * - ``cfg_cdc`` (with handshakes and synchronizers)
     - not built
     - 1,002
   * - top, own cells, flat netlist
     - not built
     - 15,446
   * - block, eight tiles and the top
     - not built
     - 684,654

The first synthesis of the tile reported::

    Note: [FLOW-040] 99363 cells, 9837 of them registers, area 12784.0; the clock of 941 ps
    is missed by 56 ps, by an estimate of the layout

Engines per tile
----------------

The register exchange alone takes about 10,300 cells an engine, because every one of its 192
reliabilities takes the minimum over all three losing paths. An engine is 16,700 cells
against the 5,100 that the size estimate assumed, and a tile is 85,700 against 28,000.

- With five engines per tile the block comes to about 685,000 cells.
- With six it would come to about 8 x 100,400 + 15,400 = 818,000.

Both lie far above 236,000, and six lies further, so ``ENGINES_PER_TILE`` stays at 5. The
tile's flat netlist (83,651 cells) is within 1.5 times the planned 56,000, which is what the
sign-off size check allows, but only by about 350 cells, buffers and ties included.

What was not checked
--------------------

- The counts are synthesis counts. Placement added about 900 port buffers and a net 600
  repair buffers to the tile.
- The top's count leaves out the clock tree and the top's own scan.
