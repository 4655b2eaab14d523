Design review
=============

The plan was reviewed against the requirements before design work started. Each fault had to
be shown with a failing case. The first round found eleven faults, and a second round on the
corrected plan found five more cases. Runs of the design since then have shown three faults of
the plan in size, timing and floorplan, and a reading of the landed work found five more,
with a sixth in the power virus. Every row below is fixed in the specification, and the
last column names the bench runs (``+test=NAME``), model tests (``model/test_model.py``) and
run records that cover it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Survivor positions were off by one. The compare at step k decides symbol k - 1, so with
       incoming metrics 10, 11, 13, 20 into state +1 the plan left b1 at 15 where max-log
       gives 3 (and b0 1), and one symbol per window came out twice while another never did.
     - serious
     - Position p is written at step p + 6 and settled by the compare at step p + 7 against
       the best path with the other bit. Tail steps keep exchanging. With the design's
       ``>> 2`` scaling the worked case reads 40, 44, 52, 80 and gives b1 = 3, b0 = 1 (the
       unscaled metrics give 0, 0).
     - ``test_worked_metrics_of_first_review``, ``test_every_symbol_once_and_in_order``, the
       LLR compare in every bench run
   * - 2
     - With one engine of south tile 0 disabled, a fixed tile order spaced windows 30.7 cycles
       apart against 36 of occupancy. A single ring put two windows on one row lane in a
       cycle, and 18 engines in one row dropped windows with 38 enabled.
     - serious
     - One round-robin pointer per row over that row's enabled engines. No drop while each row
       has 19 or more, and the pointer stays on a drop.
     - ``+test=drops`` (19/19, then 18/20), ``test_no_drop_with_nineteen_per_row``,
       ``test_empty_row_drops_every_window``
   * - 3
     - Identical tiles could not tell which window was theirs, since tile 1 sees tile 0's lane
       one cycle later with the same bits.
     - moderate
     - ``win_hops`` is set to the target column and decremented by every feedthrough. A tile
       captures at zero.
     - Tile assertion on capture at zero hops, the LLR compare in every bench run
   * - 4
     - A dropped window looked like an idle lane slot, so every later LLR moved by 24 symbols.
     - moderate
     - A drop flag rides a delay line of the engine and lane latency, and the reassembly puts
       out zeros for that window.
     - ``+test=drops``, ``test_drops_give_zeros_and_keep_alignment``
   * - 5
     - With a two-stage synchronizer on ahb_hresetn, the slave was still in reset at the
       first address phase after it, answered OKAY and lost the write.
     - serious
     - ahb_hresetn is timed as an AHB input and used directly as the synchronous reset of the
       hclk side.
     - ``+test=ahbreset`` and ``+test=regs`` (access in the first cycle after each reset)
   * - 6
     - A reset of one side during a configuration transfer or a snapshot cleared the held data
       while the other side sampled it, giving enables nobody wrote or a mixed counter read.
     - serious
     - Held data changes only while its handshake is idle and is not reset. A reset ends a
       transfer cleanly, and after either reset the register file sends its values again.
     - ``+test=lanereset``, ``+test=ahbreset``, ``+test=bothreset`` (each reset at minimum
       length, in every cycle of a transfer, from a random start state)
   * - 7
     - Idle beats pushed the worst symbol to 53 cycles, and a stopped stream stranded up to 53
       symbols.
     - moderate
     - The 52-cycle bound is for back-to-back beats, and each idle beat before a window's last
       sample adds one cycle. An unfinished window waits for samples or is discarded by a lane
       reset.
     - ``+test=workload`` (latency figure), ``+test=gaps`` (gaps, stop and resume)
   * - 8
     - ALPHA and SCALE written together took effect about 48 windows apart, ALPHA at the cut
       and SCALE at the reassembly.
     - moderate
     - The scale in force at the cut rides the drop-flag delay line, so both apply from the
       same window.
     - ``+test=cfgchange``
   * - 9
     - The tile estimate could not hold the register exchange. Its flops and selects alone
       need 5,203 um^2 against 4,751 um^2 at 58% of 128 x 64 um, and the clock path of a wide
       tile was about 720 um.
     - serious
     - The tile stands upright (still 2:1) and is sized from synthesis, neither padded nor
       cut. At 145.746 x 291.492 um the farthest tile clock pin is about 851 um from the
       corner. The integration notes give the insertion delay.
     - Cell counts in the run record of synthesis, the floorplan check on the placed tile,
       the flat-timing script for insertion delay and skew
   * - 10
     - The precoder sentence contradicted the branch model. Read as cancelling 1 + alpha D,
       noiseless data through the plan's trellis came out 49% wrong at alpha = 0.5.
     - serious
     - The channel is defined once as extended symbol plus alpha times the previous extended
       symbol, folded and quantized, and stimulus comes only from that formula.
     - ``test_noiseless_stream_decodes`` (A = 0, 20, 64, 90, 115),
       ``test_rotation_alias_near_one_third``
   * - 11
     - AHB writes waited while the lane was held in reset, so an unused lane stalled the
       fabric, and a CPU releasing that reset through the same fabric deadlocked.
     - serious
     - Writes complete in the register file, which is not in lane reset. The lane loads the
       held values when its reset ends, and counter reads return the last snapshot.
     - ``+test=lanereset`` (writes and reads with lane_rst_n held, LLRs after release follow
       them)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Wrap through alpha D. At alpha = 0.5 with d(k-1) = +1 wrapped by +1 and d(k) = +1, the
       sample is 5.5, which folds to -2.5. A metric without the previous wrap lets the true
       branch lose to a wrong one.
     - serious
     - The channel model carries the previous symbol's wrap through alpha D, and the branch
       metric takes the best of its three wraps. The true branch then costs 0 and wins its
       state. Bench stimulus comes only from that model.
     - ``test_wrap_through_alpha``, ``test_noiseless_stream_decodes``, the LLR compare in
       every bench run
   * - 2
     - LLR polarity was not stated, so the FEC could read every bit inverted.
     - serious
     - A positive LLR means bit 0. A clean level -3 symbol comes out as +15, +15 at SCALE 8.
     - ``test_llr_polarity``, ``test_llr_scaling``, the polarity case of ``+test=regs``
       (noiseless levels against literal LLRs in the bench, at SCALE 8 and 3)
   * - 3
     - The first windows after a lane reset could run with a configuration that had not yet
       arrived from the register file.
     - serious
     - The lane side stays not ready, ignoring samples, until one complete configuration
       transfer has arrived after its reset. STATUS.LANE_READY shows it.
     - ``+test=lanereset``, ``+test=bothreset`` (junk samples offered before the lane is
       ready, and the LANE_READY bound checked)
   * - 4
     - Metrics 10, 11, 12, 40 with bits 0, 0, 1, 1. The runner-up has the same bit, so a
       runner-up rule keeps 15 where the best path with the other bit is 2 away.
     - moderate
     - The exchange lowers against every loser with the other bit. The ACS ranks the three
       losers and the exchange takes the first with the other bit, which is the max-log
       minimum. Scaled by four the case gives 2.
     - ``test_reliability_over_all_losing_paths``, ``test_runner_up_rule_is_caught``,
       ``+test=soft`` (every rank lowers, which catches a fault in one rank of one engine)
   * - 5
     - Port budgets had no stated clock reference, so the FFE and FEC sides could be timed
       against different clock arrivals.
     - moderate
     - Budgets count from the mean clock arrival at the port registers. The integration
       notes give that arrival for each corner, and the FFE and FEC clocks are balanced to
       it.
     - Port budget check in sign-off, the flat-timing script

Found in later runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The tile synthesized to 85,445 cells with buffers and ties aside, against the 84,000
       that the sign-off size check allows (1.5 times the planned 56,000). The exchange keyed
       and ranked the per-source differences of every state itself.
     - serious
     - The ACS, which already compares every pair, registers the one-hot sources of the
       three losers and their differences in candidate order, and the exchange takes the
       first loser with the other bit. The final copy goes through the exchange selects. The
       tile comes to 81,909 cells at sign-off, bit-exact with the model at the same latency.
     - Sign-off size check, the LLR compare in every bench run, ``+test=soft``
   * - 2
     - The path into the LLR output register missed the clock. With the gearbox shifter taken
       out, the slot select, scaling and saturation still missed it by 53 ps in synthesis,
       and with LVT and RVT alone placement ended anywhere between +9.5 ps and -110.4 ps on
       that path.
     - serious
     - Window m is rotated by m mod 25 as it lands, so every beat symbol comes from a fixed
       position in one of two slots and the gearbox shifter goes. Scaling is done once, at
       the output beat. Repair at the top may use SLVT cells, within the 25% cap (9.3% of
       the placed top). A register stage would cost the one cycle of latency margin.
     - Run record of the top's routing (setup +25.3 ps at SS), the floorplan check of the
       placed top (SLVT share), the LLR compare in every bench run
   * - 3
     - Side strips sized by their cells (10.8 um) could not carry the buses. The east strip
       holds the result lanes of both rows (502 bits) and the 251 LLR outputs, and a trial
       global route overflowed it by up to 3.7 times at 16.2 um. At 10.8 um west and 21.6 um
       east the detailed route left 63,068 violations in the middle third of both side
       strips, where the buses meet their registers under the M7 via stacks.
     - serious
     - The inverters between the distributor's launch registers and the tile pins join the
       strip of the register that drives them. The west strip is 21.6 um and the east strip
       32.4 um, which makes the die 485.028 um wide. The routed top has no overflow and no
       router violation.
     - Run record of the top's routing, the floorplan check of the placed top, the
       flat-timing script

Found in the landed work
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The top's configuration held each tile's power as a fixed figure of 20.72 mW, so a
       changed tile left the top's IR run on a stale figure.
     - moderate
     - The fixed figure is gone. Each tile copy now draws the power of the tile's own sign-off
       run in ``build/signoff/mlse_tile``, which sign-off takes by default for a hardened
       block, and the configuration says so. The tile's run must come first, as in
       ``make signoff``.
     - The top's power check, which notes the tile power that it used
   * - 2
     - A mutant of the top's draw with one bit of the final copy's ``1 << best_next`` stuck at
       1 survived. The bit is ``loser[0][1][2]`` of one engine (state 0, rank 1, source 2),
       found by tracing the mutated netlist into row 0's reliability and result read-out. It
       lowers row-0 reliabilities wherever row 2 still holds 1 and the best row 0 at the end
       of a window, which no bench case produced.
     - moderate
     - A bench run ``+test=unmerged`` (A = 112, windows drawn until such a select would change
       their LLRs) catches it at both levels (top draw 28 of 30). The tile draw's survivor of
       the same line lies in states 1 to 3, and a formal check proves that no result depends on
       the final copy's selects of those states. The design and the draw are unchanged.
     - ``+test=unmerged``, the mutant check of both levels, the final-copy proof
       (``tb/final_copy_proof.sby``, whose fault tasks must fail), ``runs/mutants.rst``
   * - 3
     - The Makefile target of the tile's equivalence carried the name of the equivalence tool,
       which only ``tools/`` may name.
     - minor
     - The target is ``equiv-tile``. The tool's command stays in ``tools/``.
     - ``make equiv-tile``
   * - 4
     - The IR maps had a colour bar with no numbers, and the top's maps did not say that their
       worst pixels are the run's model of the tile current.
     - minor
     - Every map has a scale in mV and in percent of 0.7 V, one fixed full scale per level
       (11.2 mV at the top, 5.6 mV in the tile) for both rails and for the first and final
       grid, and the top's maps state that each tile's current enters at one node.
     - ``make ir-maps``, ``scripts/ir_map.py``, which stops on an empty or unreadable file
   * - 5
     - CI took about 21 minutes against the aim of 20, because the function checks of the top
       and the tile ran one after the other.
     - minor
     - The two levels' function checks are separate targets that run side by side, and no
       check was dropped. A clean CI run passed in 12 min 16 s.
     - ``runs/ci.rst``
   * - 6
     - The power virus was not the heaviest load. The workload drew 24.9 mW in the tile against
       the virus's 20.8 mW, because the virus's path metrics stood still and 40% of its run was
       idle. Sign-off therefore judged IR on too little current.
     - serious
     - The virus runs A = 127, sigma 0.5 and SCALE 15 for 1,500 beats, and toggles every
       register group at least as often as the workload (34.2 mW a tile and 287.5 mW for the
       block in release 1.1). Since release 1.3 its windows are drawn for the most changed
       bits in the reassembly's registers, which the small LLRs at A = 127 left below the
       workload's. On it the first grid's top read 2.28% against its
       1.6% share. The top got an M8 strap pair of both nets on each row's tile-pin middle line
       and the tile denser M5 and M7 straps.
     - ``make activity`` (fails when the virus toggles a group less than the workload),
       ``runs/activity.rst``, ``runs/ir_grid.rst``, the power and IR checks of both levels

ECO 1 (release 1.2)
-------------------

The plan of the error-count ECO got the same review as the architecture: one reader who had no
part in it, with the specification and the ECO plan, worked cases through the model and the
patched RTL. The plan then compared each branch with the argmin of its source, lowest target on
a tie.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At A = 64 a wrap of the previous symbol moves the sample by exactly two levels, so
       ``bm(s, u)`` equals ``bm(s, u + 2)`` for every sample. With the lowest target winning a
       tie, every symbol at level +1 or +3 counted on a clean, correctly decoded stream (about
       12 of 24 a window), and near-aliasing bands (A = 30 to 34, 94 to 98) counted as much.
     - serious
     - A branch counts only when its metric is larger than the smallest from its source, so a
       tie never counts. The slicer registers one flag a branch (16 an engine) in place of a
       2-bit decision a source. The model gives zero on clean streams at every A from 0 to 127.
     - model test ``test_clean_stream_counts_nothing`` at A = 0, 20, 64, 90 and 115, and
       ``test_ties_at_one_half_are_exact``
   * - 2
     - The count cannot see a wrong but self-consistent path. At A = 45, 120 and 127 most
       symbols of a clean stream are decoded wrong and the count is zero.
     - moderate
     - The specification and the interface specification say that the count measures
       disagreement with a one-tap decision fed back from the path, and that it reads zero in
       the ambiguous bands.
     - the specification, "Detection limits"
   * - 3
     - The start database holds fillers, and the removed gates carry synthesis names known only
       after the run, so a frozen placement check with a hand-written except list would fail.
     - moderate
     - The ECO stage writes the removed cells, and the frozen table is generated from that
       list. Fillers are placed again by the finish stage, and the frozen check counts none of
       them as moved.
     - ``scripts/eco_frozen.py``, the tile's frozen check
   * - 4
     - The documents still gave 8,736 registers and chains of 2,184 flops for the tile.
     - minor
     - The specification and the integration notes give 8,806 registers from release 1.2, and
       the scan record gives the new chain lengths.
     - ``make eco1-scan``
   * - 5
     - The plan said that repair ran on extracted wires, but the ECO stage repairs on global
       routes, and the finish stage only reports the extracted slack.
     - minor
     - The extracted slack of the finish stage and of sign-off is compared with release 1.1
       in the ECO record. No further repair round was needed (see ``runs/eco1.rst``).
     - the tile's finish stage and its sign-off run

Max-log exchange, distribution and crossing (release 1.3)
----------------------------------------------------------

The exact max-log exchange, the free-engine distribution rule and the crossing's round-trip
holds changed the architecture, so the changed plan got the same review: one reader who had no
part in it, with the requirements and the specification, worked cases through the model, the
RTL and benches of its own. The logic of all three changes held: 3,300 windows of the engine
matched a forward-backward max-log of the plan's branch metrics, no window dropped with 19
engines enabled, and every row of the crossing table held with every synchronizer at three
edges. The faults are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The exact exchange takes about 25,000 cells more an engine. The tile synthesizes to
       201,019 cells against the size check's 84,000, and the block to about 1.62 million
       against the estimate of 236,000. Four engines a tile would give 21.3 symbols per cycle,
       below the 25 needed.
     - serious
     - None in the design: the max-log value is required, and the design is neither padded
       nor cut. The tile's size check is an open item with its figure and cause.
     - the tile's size check, ``signoff/pending``
   * - 2
     - The outline follows the netlist at 58%, so the tile grows to 145.746 x 291.492 um and
       the top to 661.122 x 602.100 um, against the die area goals of 20,745 and 206,782 um^2
       frozen at RTL freeze.
     - serious
     - None, as in case 1. Both goals are open items.
     - the die area goals, ``make check-final``
   * - 3
     - The farthest tile clock pin lies about 851 um from the entry (610 um before), and the
       larger tile's own tree is deeper. The flat insertion delay comes out above 700 ps at SS
       against 595 ps.
     - serious
     - The trunk to the tile pins and the tile's own tree are built of SLVT buffers, which
       take the trunk from about 355 to 310 ps and the tile's tree from about 360 to 240 ps.
       The taps and the top's trees stay LVT. Three other trees of the tile and four other
       trunks came no closer (``runs/maxlog.rst``, ``runs/release13_clock.rst``).
     - ``make flat-timing``
   * - 4
     - Synthesis reports -136 ps at SS on the ACS differences (-90 ps before the change).
     - moderate
     - No change: the differences feed no recursion, and the routed tile meets setup.
     - the tile's slack check
   * - 5
     - From a random power-up state with both clocks at 10 ns, an AHB reset while lane_clk had
       not yet run and lane_clk started later with lane_rst_n low, STATUS.LANE_READY read 1 for
       one hclk cycle in 63 of 1,500 starts. A synchronizer holding a random 1 from power-up
       completed the hclk side's round trip.
     - moderate
     - Each side's down flag makes its round trip twice, the second from a flushed
       synchronizer. The crossing table's bounds grow by one round trip.
     - the power-up starts of ``make crossing-timing`` (0 of 2,400 fail, 14 of 800 with one
       round trip)
   * - 6
     - The plan said that any 19 consecutive windows of a row span at least 36 cycles, but
       row 0's windows ending at symbols 29 and 893 are cut in beats 1 and 35.
     - minor
     - The argument counts symbols: a window and the 19th window of its row before it end
       912 symbols apart, at least 36 cycles of samples.
     - the ``enables`` and ``drops`` tests
   * - 7
     - Counted as the table states, three receiving cycles per synchronizer, the rows for a
       write behind a transfer in flight and for CONFIG_BUSY after the last write give 33.8
       and 57.6 ns against bounds of 32 and 55 ns. The bounds hold in simulation because
       consecutive waits share clock edges.
     - minor
     - The two bounds are raised to the counted 34 and 58 ns.
     - ``make crossing-timing``
