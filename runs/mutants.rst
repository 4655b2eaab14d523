Mutants and coverage of the bench
=================================

The sign-off mutant draw (default seed) was run on the top with ``signoff run
signoff/mlse_top.toml --only mutants -j 4``, before and after the soft run joined the bench,
and again in a clean clone with ``make test``. The last column is the run recorded at the
end, after the unmerged run joined the bench.

==================  ================  ================  ================
draw                before soft run   with soft run     with unmerged run
==================  ================  ================  ================
all modules         26 of 30          27 of 30          28 of 30
control logic       18 of 20          18 of 20          18 of 20
==================  ================  ================  ================

Coverage of the same bench is 100% of 530 lines and of 199 branches. Two points in
``cnt_bank`` (saturation at 2^32) are excluded with their reason, because reaching them needs
about 9e7 lane cycles of counting.

Survivors
---------

The soft run was added for the lowering fault in one rank of one engine's exchange slice
(``mlse_exchange``, ``loser[t][k] & column``). That fault lowers a reliability only when all
three losing paths lie close to the winner, which happens in about 5% of windows even at
high noise. The soft run plays 2,000 beats at A = 30 and 100 with heavy noise and at A = 10
with medium noise, and now catches it. Counter polls during that run must rise and stay
within the final figures.

The survivors left, read from the RTL:

- ``clock_gate`` inverted in a reassembly slot gate. The slot then loads on the falling edge
  the data that it would load on the next rising edge. An output differs only if a beat
  reads that slot in the same cycle, which needs four windows held at once. At most three
  are. Equivalent in a simulation without delays. In gates it would glitch.
- ``handshake_send`` IDLE decode with ``state[0]`` stuck at 0. The compare then also matches
  in REQUEST, whose arm wins in the netlist that was simulated, so behaviour is unchanged.
- ``win_dist`` row select with ``end_row != row`` stuck at 1. A pair of windows implies that
  a window ends in that beat, so the mutated term adds nothing. Equivalent.
- ``cfg_cdc`` with ``!host_down`` stuck at 1 in the hclk side's link reset. The lane side is
  still held by its synchronized copy. The change could only pass a stale snapshot request
  with an AHB reset shorter than the specified minimum of 4 hclk cycles.

Mutant 21 of this draw, a stuck bit in the final copy's loser select of state 0, was a
survivor too. It changes results, and the unmerged run now catches it, as described below.
The tile's draw leaves a different mutant 21 in the same select, which is equivalent.

Final-copy survivor of the tile's draw
--------------------------------------

The tile's draw (``signoff run signoff/mlse_tile.toml --only mutants``) places its mutant 21
in engine 0 (``rtl/mlse_acs.sv:153: bit 1 of '1 << best_next'
inverted, in the logic of g_engine[0].u_engine.u_acs.loser``). It is an inversion, not a
stuck bit. In the mutated netlist the inverted bit enters slot 1 of rank 0 in one of the
four 12-bit loser selects, and that select's register feeds the reliabilities of a single
row. That row's survivor bits are written with b1 = 0 and b0 = 1 at their payload step,
which are the Gray bits of state 1. The mutant is therefore ``loser[1][0][1]``, the select
of source state 1 for the first-ranked loser into target state 1.

It acts only in the final copy. There, target state 1 takes a loser that no longer equals the
best state, so row 1 can have reliabilities lowered to a stale metric difference. Row 0 is
the only row read as the result, and its selects are unchanged. The next window writes every
position of every row before it reads one. This reading is proved as follows.

``tb/final_copy_proof.sv`` holds two copies of ``mlse_exchange`` driven by the same free
selects, metric differences, wraps and slicer. The rows are clocked in the order the engine
gives them, which is steps 6 to 35 and then the final copy, with a restart at step 6 allowed
at any step (a capture or a lane reset). In the final copy the second copy's selects of
states 1 to 3 may differ from the first copy's in any bits. Since the max-log exchange these
are each state's one-hot decision and its four metric differences, and before it they were
the decisions and the three loser ranks. Both copies start from unrelated rows. The check
asserts that the result read after each final copy (row 0's bits and reliabilities, and both
path counts) is the same in both copies. This covered mutant 21, and it covers every fault
confined to the final copy's selects of states 1 to 3. Lemmas that every written position
agrees in all rows make the proof inductive at depth 2.

The row clock's order is proved on ``mlse_engine`` itself by ``tb/row_order_proof.sv``, with
its clock gates, free captures and lane resets. After the first reset, every row edge is
either the final copy, which directly follows the edge of step 35, or a trellis step from 6
to 35 that directly follows the edge of the step before it, unless it is step 6. The two are
never at one edge.

Each proof has a fault task that must fail. In the exchange's it puts state 0 among the
changed states, and in the order's it expects the final copy after step 34. The exchange's
fault search runs without the lemmas, which would only slow it down.

::

    sby -f -j 4 --prefix build/mutant/final_copy tb/final_copy_proof.sby

    [final_copy_order] summary: engine_0 (abc pdr) returned PASS
    [final_copy_order] DONE (PASS, rc=0)
    [final_copy_exchange_fault] summary:   failed assertion final_copy_proof._witness_.check_11047 at final_copy_proof.sv:101.7-101.42 step 31
    [final_copy_exchange_fault] DONE (FAIL, rc=0)
    [final_copy_exchange] summary: engine_0 (smtbmc yices) returned pass for basecase
    [final_copy_exchange] summary: engine_0 (smtbmc yices) returned pass for induction
    [final_copy_exchange] summary: successful proof by k-induction.
    [final_copy_exchange] DONE (PASS, rc=0)
    [final_copy_order_fault] summary:   failed assertion row_order_proof._witness_.check_6925 at row_order_proof.sv:80.9-80.92 step 82
    [final_copy_order_fault] DONE (FAIL, rc=0)

==============================================  ==========  ===========
task                                            verdict     time
==============================================  ==========  ===========
exchange, states 1 to 3 changed                 pass        6 min 5 s
exchange_fault, state 0 changed as well         fail        62 s
order, row clock of ``mlse_engine``             pass        4 s
order_fault, final copy expected after step 34  fail        6 min 6 s
exchange, only loser slot 1 of rank 0 flipped   fail        71 s
==============================================  ==========  ===========

The last row flips exactly the mutant's bit, ``loser[t][0][1]``, in every state including
state 0, with the decisions left alone. It was run from a copy of the exchange check in the
build folder and is not kept as a task. It fails on the reliabilities
(``final_copy_proof.sv:102``) at step 31.

One link is read from the RTL and not proved. The mutated select is loaded only in the cycle
of ``last``, and the loser selects feed nothing but the exchange, so the mutant reaches the
exchange only as a changed select in the final copy.

The tile's sign-off mutant check still lists this mutant 21 as a survivor, because its own
proof does not decide within its time limit.

Final-copy proof on the max-log exchange
----------------------------------------

With the max-log exchange, the single ``exchange`` task ran property-directed reachability
over the whole result and had not ended after 5 hours (release 1.3's run record, section
"What was not run"). Each
reliability is now the smallest of four saturated 6-bit sums, one per source row, so every
position and bit is a much larger miter than the loser selects were. No position or bit of
the exchange reads another, but the solvers do not split the problem along positions. We
timed the induction step of k-induction (depth 2, same lemmas) on a few sets of positions:

==============================  ======================
positions in one task           induction step
==============================  ======================
1 (position 0, 12 or 23)        1 to 3 s
2 (0 and 1, or 22 and 23)       11 to 12 s
4 (0 to 3)                      stopped after 30 min
24, property-directed           stopped after 5 h
==============================  ======================

The harness now takes a mask of checked positions (``POSITIONS``) and a switch for the path
counts (``COUNTS``), which gate both the result assertions and the lemmas. The proof file
runs ``exchange_00`` to ``exchange_23`` with one position each and ``exchange_counts`` with
the counts alone, all by k-induction at depth 2 on the whole exchange. Every assertion of the
default harness is in exactly one of these tasks, and each task asserts its own lemmas
rather than assuming them, so together they prove the same statement as the single task
did, with no symmetry argument. A position's lemmas are inductive on their own because its
rows read no other position.

``exchange_fault`` is unchanged (every position and the counts, state 0 changed, no lemmas)
and fails at step 31 on the bits. ``exchange_fault_00`` is the configuration of
``exchange_00`` with state 0 changed and no lemmas, and fails at step 31 on the
reliabilities, so the masked check is seen to fail as well. Two more runs on a scratch copy
of the harness, not kept as tasks, changed only state 0's decisions or only its differences
at position 0. Both failed at step 31 (on the bits and on the reliabilities), so both kinds
of select reach the result.

::

    make proofs

    [build/proofs/final_copy_proof_exchange_00] DONE (PASS, rc=0)
    ...
    [build/proofs/final_copy_proof_exchange_counts] DONE (PASS, rc=0)
    [build/proofs/final_copy_proof_exchange_fault_00] summary:   failed assertion final_copy_proof._witness_.check_11206 at final_copy_proof.sv:103.11-103.66 step 31
    [build/proofs/final_copy_proof_exchange_fault] summary:   failed assertion final_copy_proof._witness_.check_11203 at final_copy_proof.sv:102.11-102.52 step 31

=======================================  ======================  ======================
exchange proof                           single task             one task a position
=======================================  ======================  ======================
tasks                                    1                       25
engine                                   property-directed       k-induction, depth 2
exchange tasks, wall time at 2 jobs      not ended after 5 h     59 s
``exchange_fault``, solver               not recorded            1 min 45 s
``exchange_fault_00``, solver            no such task            4 s
whole proof file, 2 jobs                 not ended               6 min 22 s
``make proofs``, 2 jobs                  not ended               10 min 6 s
=======================================  ======================  ======================

The whole file's time is set by ``order_fault``, whose solver takes 5 min 19 s. Every task
of ``make proofs`` ended as its file expects.

The loser select of mutant 21 no longer exists. In the present ACS the final copy loads
``best_next`` and ``final_delta`` into the selects of every state, so a fault in either of
them reaches state 0 as well and lies outside this proof. Mutant 22 of the top's draw (bit 4
of ``final_delta`` held at 0, in release 1.3's run record) is such a fault and is not
settled here.
A fault in the load of one of states 1 to 3 alone is settled. The link from the ACS to the
exchange is still read from the RTL and not proved.

Final-copy mutant of the top's draw
-----------------------------------

The top's draw has its own mutant 21 in the same always block::

    21,all,survived,,"rtl/mlse_acs.sv:150: bit 2 of '1 << best_next' stuck at 1 in 'if (last) begin',
    in the logic of g_tile[4].u_tile.g_engine[3].u_engine.u_acs.loser (Yosys's $mux, pin B, bit 6 of 12)"

Bits 4 to 7 of that 12-bit mux load rank 1 of one target state's loser select, so in the final
copy that rank selects source 2 as well as the best state. The target state was found by
tracing the mutated netlist. The mux loads one 4-bit register, which is ANDed with the four
rows' survivor bits of every position. Those terms feed the reliabilities of a single row,
and that row's reliability registers also feed the engine's result. The row's survivor bits
take b1 = 0 and b0 = 0 at their payload step, the Gray bits of state 0, and stand at index 0
of every column. The mutant is therefore ``loser[0][1][2]``, which the final-copy proof above
leaves out, as its fault task shows.

In the final copy row 0 then takes the best row but also sees row 2 through rank 1. Wherever
the best row holds 0 and row 2 holds 1, that rank seems to hold the other bit, and the
reliability is lowered to the rank-1 difference registered in the same cycle. An engine that
is not captured again at once runs its last sample through the ACS a second time there, so
that difference is the third candidate's into state 0 on a repeat of sample 35. Rows still
differ at the end of a window mainly for A near 128. The model finds only one window in the
eleven earlier cases whose LLRs the mutant would change (in regs, on another engine), and none
on the mutated engine.

The unmerged run was added for it. At A = 112 and SCALE 8 (sigma 0.2, 200 beats) the payload
and tail of each window are drawn again, up to 64 times, until the model says that this stray
select would change its LLRs. This holds for 194 of the 208 windows, and for 4 of the 5
windows of the mutated engine. The run itself simulates in 0.09 s.

::

    nice -n 10 signoff run signoff/mlse_top.toml --only bench,mutants -j 4 --out build/signoff/mutant2-top

    PASS  bench        16 of 16 items passed, 195 s
    PASS  mutants      2 of 2 items passed, 816 s
    21,all,caught,"test=unmerged,seed=11","rtl/mlse_acs.sv:150: bit 2 of '1 << best_next' stuck at 1 ...
    figures: bench_sustained_symbols_per_cycle=25 bench_latency_cycles=51

======================================  ==========  ==========
top's draw                              before      after
======================================  ==========  ==========
mutant 21                               survived    caught
all modules                             27 of 30    28 of 30
control logic                           18 of 20    18 of 20
bench runs                              11          12
bench run time, sum of walltimes        3.5 s       3.4 s
latency, cycles                         51          51
sustained symbols per cycle             25.0        25.0
======================================  ==========  ==========

The run's note that survivors were not tried for differences that no output uses now reads
``yosys exited with -9``, where the earlier run said the design was too large. Neither run
tried them.

The tile's bench got the same run. Its draw is unchanged at 29 of 30 and 19 of 20, with the
same two survivors, and the unmerged run is the first to catch 40 of its mutants::

    nice -n 10 signoff run signoff/mlse_tile.toml --only bench,mutants -j 4 --out build/signoff/mutant2-tile

    PASS  bench        15 of 15 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 265 s
    figures: bench_sustained_symbols_per_cycle=25 bench_latency_cycles=51

The twelve runs of the tile's bench take 3.2 s of simulation together. The model's own
tests pass (``python3 -m pytest -q model``, 33 tests).

After release 1.0
-----------------

The release run (commit 3136cb0, ``runs/release.rst``) left four survivors in the top's draw
and two in the tile's. Each now has a check, a proof, or a stated reason why neither exists.
None of these commits changes the RTL, the layout or the draw.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - mutant
     - draw
     - what settles it
   * - ``lane_stage`` hops test of the feedthrough stuck true, so the target tile also
       forwards its window
     - tile, control
     - Killed by the tile's own testbench (see "Tile testbench" below), which drives only
       the tile's ports and fails on any window forwarded in the cycle after a capture. No
       output of the block changes, because a window forwarded with hops 0 - 1 would need
       four more columns to be captured. A checker bound to ``mlse_tile`` in the top's bench
       killed it first, but sign-off's ``design`` check fails a bench that reaches inside the
       design (``fail bench/inside: ... tb/mlse_tb.sv:86 bind mlse_tile``), so it was taken
       out again.
   * - ``cfg_cdc`` link reset with ``!host_down`` stuck at 1, so the hclk end of the
       handshakes leaves reset at once
     - top, control
     - Killed. A formal miter showed that it changes outputs under legal use: after an AHB
       reset of 4 hclk cycles the reset values reached the lane in lane cycle 24 instead of
       29, both inside the 30 ns bound. The ahbreset run now judges the lower bound that the
       crossing's 8-cycle hclk hold, the lane synchronizer's two stages and the load register
       give, in four trials at SCALE 3. The RTL switches 2 to 3 lane cycles after the
       earliest allowed edge, and the mutant gives 2 to 3 early windows in every trial. The bound
       reads the 8-cycle hold as hclk edges 0 to 7, the weaker reading. Read as edges 1 to
       8 it would leave the RTL no margin. CONFIG_BUSY was not used, because its documented
       bound does not separate the two reliably.
   * - ``win_dist`` row 1 select with ``end_row != row`` stuck at 1
     - top, control
     - Proved equivalent (``tb/window_want_proof.sby``, k-induction on two distributors from
       one common start state, 2 min 51 s). A window pair always means a window end in the
       same beat. The fault task, with the term stuck at 0, fails as expected.
   * - ``handshake_send`` IDLE compare with ``state[0]`` stuck at 0
     - top, all
     - Proved equivalent (``tb/snapshot_send_proof.sby``) for the reading of the case that
       the mutant simulation uses, where the REQUEST arm wins when both arms match. Where
       the last matching arm wins instead, the proof fails at step 1 and snapshots stop, so
       the proof covers the mutant as simulated and not every reading of that netlist.
   * - ``clock_gate`` clock inverted in reassembly slot gate ``g_row[1].g_slot[1]``
     - top, all
     - Proved equivalent in functional mode (``tb/reasm_depth_proof.sby``, k-induction on
       ``win_dist`` and ``llr_reasm`` with the tiles as a delay of ENGINE_LATENCY + COLS
       cycles, 5 s). From reset the reassembly holds at most three windows (``ahead``), and
       no slot loads in a cycle in which an emitted beat reads it, so the early load never
       reaches ``llr_data``. The induction rests on asserted lemmas: the stream that the
       distributor had 46 cycles earlier is always 0 to 3 whole beats ahead of the next
       output beat. Assumptions: a lane reset first, every lane reset at least two cycles
       long (the interface specification's minimum is 40 lane_clk cycles), ``scan_en`` low,
       and results leaving each row exactly ENGINE_LATENCY + COLS cycles after launch. The
       tiles' delay takes the lane reset one edge after the distributor and the reassembly,
       as each tile's edge reset register does, so the windows in flight are lost one edge
       later; the lemmas leave out the one cycle between the two edges. The fault task
       (bound 2, lemmas off) fails at step 54 as expected. A second fault task,
       which allows one-cycle lane resets, fails at step 49: a result that the
       tiles' delay still holds reaches the reassembly after its reset. A cover task
       reaches three windows held with pairs and drops arriving while a beat leaves. Up to
       commit 3851b1b the model took the tiles' reset at the same edge and allowed resets
       of any length. In shift mode the mutant does move the slot's capture edge. The draw
       still counts it as a survivor.
   * - ``mlse_acs`` final copy, bit 1 of ``1 << best_next`` inverted (``loser[1][0][1]``)
     - tile, all
     - Proved equivalent by ``tb/final_copy_proof.sby``, as described above.

``make proofs`` runs every proof and its fault task. After commit d968ad5 it ran eleven
tasks in 14 min of wall time on a loaded machine. With the files of commit 7d405af, which adds
the reassembly proof's late tile reset and its ``short_reset`` fault task, it ran twelve in 10
min on 2026-12-25, beside ``make proofs-eco1`` on the patched copy, all ending as expected
(the times are each task's own)::

    final_copy_proof_order                PASS  rc=0  0:00:08
    final_copy_proof_exchange_fault       FAIL  rc=0  0:00:47  (expected fail)
    final_copy_proof_exchange             PASS  rc=0  0:05:29
    final_copy_proof_order_fault          FAIL  rc=0  0:06:07  (expected fail)
    reasm_depth_proof_depth               PASS  rc=0  0:00:05
    reasm_depth_proof_depth_fault         FAIL  rc=0  0:00:07  (expected fail, step 54)
    reasm_depth_proof_short_reset         FAIL  rc=0  0:00:08  (expected fail, step 49)
    reasm_depth_proof_traffic             PASS  rc=0  0:00:16
    snapshot_send_proof_idle_match        PASS  rc=0  0:00:01
    snapshot_send_proof_idle_match_fault  FAIL  rc=0  0:00:02  (expected fail)
    window_want_proof_pair_term_fault     FAIL  rc=0  0:00:03  (expected fail)
    window_want_proof_pair_term           PASS  rc=0  0:03:20

Sign-off's mutant check on the new bench (``--only bench,mutants``, default draw; the top's
also with ``coverage``):

==================  ====================  ====================  ====================
draw                release run           with lane checker     final bench
==================  ====================  ====================  ====================
tile, all           29 of 30              29 of 30              29 of 30
tile, control       19 of 20              20 of 20              19 of 20
top, all            28 of 30              28 of 30              28 of 30
top, control        18 of 20              19 of 20              19 of 20
top coverage        100% of 530 lines     100% of 530 lines     100% of 530 lines
==================  ====================  ====================  ====================

The middle column is from ``--only bench,mutants`` runs (the top's also with ``coverage``)
on the bench with the lane checker, which was then taken out. The last column is the clean
CI run of the final bench (``runs/ci.rst``). The draw numbers its mutants afresh when the
bench changes, so the survivors above are named by what they change. The ahbreset run's new
check was seen to fail on a copy of ``cfg_cdc`` with the mutant applied (early windows in
all four trials), and the lane checker on a hand-mutated copy of ``lane_stage``.

The gate-level check ran the bench of commit 5b79987, which holds the new ahbreset check and
the lane checker, on the released netlists (clone on the release build, ``--only gatesim``).
It was not run again on the final bench, which is that bench without the lane checker::

    PASS  gatesim      24 of 24 items passed, 462 s     (mlse_tile)
    PASS  gatesim      24 of 24 items passed, 216 s     (mlse_top)

Tile testbench
--------------

The tile's sign-off bench is now a testbench of its own, ``tb/tile_tb.sv``, in place of the
top's bench with the tile at ``dut.g_tile[0].u_tile``. It drives only the tile's ports and
checks both lanes in every cycle against ``tests/cases/tile_*``, which
``model/gen_tile_cases.py`` writes from the model. The rules and runs are given in the
Kaveri-MLSE detector specification, section Tile testbench. Nine runs replace the twelve. The top keeps its bench
unchanged, so the tile is still tested in place there.

Mutant 106 of the tile's draw (``'win_in_hops != '0' stuck at 1`` in ``pass_on``, the
target tile also forwards its window) is now caught by the gaps run, which is the first to
fail on it. Every window with hops 0 must leave win_out_valid low in the next cycle, so the
mutant fails in every run at the first capture::

    signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/function-tile

    PASS  bench        12 of 12 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 223 s
            note: survivor 21 (all): rtl/mlse_acs.sv:153: bit 1 of '1 << best_next' inverted, ...
    figures: bench_sustained_symbols_per_cycle=3.333 bench_latency_cycles=42

==========================  ======================  ======================
tile figure                 release 1.0 bench       tile testbench
==========================  ======================  ======================
mutants, all                29 of 30                29 of 30
mutants, control            19 of 20                20 of 20
lines                       100%                    100% of 236
branches                    100%                    100% of 47
bench simulation            2.9 s (12 runs)         0.7 s (9 runs)
bench check                 178 s                   42 s
mutants check               265 s                   223 s
gate level                  24 of 24, 462 s         18 of 18, 308 s
==========================  ======================  ======================

The release 1.0 column is from the ``--only bench,mutants`` run above and the release run.
The whole function run of the tile took 3.8 min of wall time on its own, with its checks side
by side. The survivor left in the all-modules draw is the ``mlse_acs`` final-copy mutant, proved
equivalent by ``tb/final_copy_proof.sby`` as above. The gate-level check ran the new bench on
the tile's synthesized and routed netlists of a fresh ``make gds-tile``, each from three
random starts and from all ones (``--only gatesim -j 4``).

The new checks were seen to fail. With the mutant edited into a scratch copy of
``lane_stage``, every one of the nine runs fails at its first capture (``cycle 5: a window
was forwarded (hops 3 engine 0) where none may be``). With one bit of an engine result and
one forwarded hop count changed in a scratch copy of ``tile_gaps.exp``, the gaps run fails on
exactly those two outputs.

The tile's workload now measures the tile and not the block. It prints 3.333 symbols per
cycle, the five engines each captured every 36 cycles (5 x 24 / 36), and a latency of 42
cycles from win_in to res_out, in place of the block's 25.0 and 51. The tile's rows of these two
figures in ``runs/signoff.csv`` are to be recorded again from this bench.

The tile's power workload is still the run named virus, now the tile bench's replay of tile
0's lanes in the top's virus run. It spans 1,744.6 ns against the top run's 1,744.2 ns, and
the toggle rate of each of the tile's 400,555 nets is within 0.03% of its rate in the top's
run. Sign-off's power and drop checks on a fresh ``make gds-tile`` (``--only power,ir -j 4``)
give:

======================  ====================  ====================
tile figure             release 1.0           tile testbench
======================  ====================  ====================
power                   33.874 mW             33.867 mW
drop, VDD               0.14257%              0.14257%
drop, VSS               0.14043%              0.14043%
======================  ====================  ====================

Both drops are worst at the clock buffer ``clkbuf_2_1__f_lane_clk``, as before.

Survivors 22, 102 and 108 of the max-log RTL
--------------------------------------------

The top's draw on the max-log RTL left three survivors that change outputs:

- 22, ``rtl/mlse_acs.sv:154``, bit 4 of pin A of an OR in the chain that forms
  ``final_delta`` held at 0, in ``g_tile[3].u_tile.g_engine[2]`` (south row, r = 11). Traced
  in the mutated netlist, it is the OR that adds the term of end state 3 to
  ``final_delta[1]``, so end state 1's difference to the best loses bit 4 whenever end state
  0 or 2 is the best.
- 102, the condition of ``start_mask <= ~through`` held at 1 in row 0, so the south pointer
  also moves in cycles without a launch.
- 108, the same condition inverted in row 1, so the north pointer moves only in cycles without
  a launch.

Two tests of the top bench now catch them. They join existing runs, so the bench keeps its
twelve runs.

End-state difference
~~~~~~~~~~~~~~~~~~~~

Mutant 22 changes an LLR only when end state 1 lies 16 to 31 or 48 to 63 above a best end state
of 0 or 2, and the final lowering through row 1 decides that LLR. The model finds this in 11 of
the 9,736 windows of the earlier top cases, and in none of the 242 that go to r = 11 of the
south row.

The maxlog test plays 200 beats at A = 80, sigma 0.1 and SCALE 8, with the precoder off. Each
window's payload and tail are drawn again, up to 64 times, until the model says that clearing
that bit changes one of its LLRs. That holds for all 208 windows. With every engine enabled and
no gap, window k of a row goes to r = k mod 20, so every engine gets five of them. Tile 3,
engine 2 gets windows 22, 62, 102, 142 and 182. The test runs after unmerged, with seed 11.

The mutant was applied to a scratch copy of the RTL in that one engine only, through a
parameter passed from ``mlse_top`` down to ``mlse_acs``. The unmerged test still passed, and
maxlog failed on exactly the five windows of that engine (symbols 528 to 551, 1488 to 1511 and
so on)::

    ERROR at 4121.0 ns: maxlog segment 0: beat 21 (symbol 540) at lane cycle 4379: LLR (b1, b0) (-5, 4), expected (-5, 5); 10 of 25 symbols differ
    ERROR at 4157.7 ns: maxlog segment 0: beat 60 (symbol 1507) at lane cycle 4418: LLR (b1, b0) (-4, 2), expected (-4, 3); 5 of 25 symbols differ
    ERROR at 4193.5 ns: maxlog segment 0: beat 98 (symbol 2460) at lane cycle 4456: LLR (b1, b0) (-3, 2), expected (-3, 3); 12 of 25 symbols differ
    ERROR at 4229.3 ns: maxlog segment 0: beat 136 (symbol 3417) at lane cycle 4494: LLR (b1, b0) (3, -2), expected (3, -3); 8 of 25 symbols differ
    ERROR at 4265.0 ns: maxlog segment 0: beat 174 (symbol 4374) at lane cycle 4532: LLR (b1, b0) (4, -3), expected (4, -4); 1 of 25 symbols differ
    hclkoff,unmerged,maxlog: 446 beats in 3 segments, 8 mismatched, 0 not judged, 3 counter checks, 4 lane and 3 AHB resets, 0 notes

Pointer mutants
~~~~~~~~~~~~~~~

While the enables stay the same, the pointer only chooses among free engines. The number of
busy enabled engines is the number of launches in the last 36 cycles, whichever engines took
them, so the drops are the same, and every engine gives the same result with the same latency.
That is why no run with fixed enables, and no change between sets of 19, can catch 102 or 108.
Once the enables change while engines are busy, the busy engines that belong to the new set
depend on where the pointer went, and so do the drops.

We searched for such a case with a cycle model of one row of ``win_dist``: the busy counters,
the ``launched`` register and the mask search, with the pointer update as in the RTL or as in
either mutant. A case counted only if the mutant's drops differed for every pointer it could
start from and for every cycle of the gap in which the enable word could load. Each mutant's
pointer moves during the idle cycles before a stream, whose number depends on the register
traffic, so its start is not known. Cutting the row to the five engines of one tile in a gap
of 16 or 20 idle cycles met this for most stream lengths before the gap. Two tiles met it only
with a gap of 16 and for a few lengths, and three tiles never.

The shrink test plays 36 beats with all engines, 20 idle cycles with ENABLE_SOUTH written to
0x003E0 (tile 1), and 60 beats, then a C line back to all engines and the same for the north
row with ENABLE_NORTH 0x07C00 (tile 6). The model drops 21 windows in each row, and the cycle
model agrees on which. In the RTL no window is cut in the gap and the pointer moves only on a
launch, so the result does not depend on the cycle in which the word loads. The new E line of
the case files carries the writes, and the bench checks that each is in force before the
stream resumes. The margins were 7.5 and 7.6 ns.

Both mutants were applied to scratch copies of ``win_dist`` (``launch || row == 0`` and
``row == 1 ? !launch : launch``). The drops test passed on both, and shrink failed on the
row that each one changes::

    102: ERROR at 4623.6 ns: shrink segment 0: beat 44 (symbol 1104) at lane cycle 4913: LLR (b1, b0) (2, -2), expected (0, 0); 19 of 25 symbols differ
         hclkoff,drops,shrink: 838 beats in 3 segments, 7 mismatched, 0 not judged, 2 counter checks, 4 lane and 3 AHB resets, 0 notes
    108: ERROR at 4816.6 ns: shrink segment 0: beat 135 (symbol 3385) at lane cycle 5118: LLR (b1, b0) (0, 0), expected (0, 2); 15 of 25 symbols differ
         hclkoff,drops,shrink: 838 beats in 3 segments, 16 mismatched, 0 not judged, 2 counter checks, 4 lane and 3 AHB resets, 0 notes

Mutant 102 drops as many windows as the RTL (42 in all) but not the same ones, so its wrap
count also differs (646 against 644). The bench's new checks were seen to fail on scratch
copies of ``shrink.stim``: with the first gap cut to 4 idle cycles the write had not ended when
the stream resumed, with 10 the stream resumed 2.5 ns before the write was in force, and without
the C line before the second E line the handshake was not idle.

The twelve runs were timed one after another on the same machine, from the bench before and
after these tests, and the sign-off command's bench check passed on the new one::

    signoff run signoff/mlse_top.toml --only design,bench --out build/signoff/bench-top -j 4

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 228 s
    figures: bench_sustained_symbols_per_cycle=25 bench_latency_cycles=51

=====================================  ==========  ==========
top bench                              before      after
=====================================  ==========  ==========
runs                                   12          12
run with seed 11, walltime             0.63 s      0.72 s
run with seed 4, walltime              0.57 s      0.62 s
all runs, sum of walltimes             7.9 s       8.5 s
all runs, sign-off's simulation time               9.3 s
=====================================  ==========  ==========

The machine was shared with another sign-off run, so the times vary by about 20% from one
pass to the next. The mutant check of the top was not run again, because it needs about 24 GB,
and neither was coverage. The draw's verdicts on 22, 102 and 108 therefore rest on the scratch
runs above.
