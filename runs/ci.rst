CI run time
===========

CI installs pytest and runs ``make -j4 test`` in a clean clone with an empty ``HOME``. The
target runs the model's unit tests, the function checks of both levels (``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` of the sign-off command, each level into its own
folder), and the ``ci`` chain: the tile through placement, its floorplan check, the early
sign-off of both levels, the equivalence of the placed tile, the scan shift of the tile and the
top's placement with its floorplan check. A clean run took 20 min 56 s, and a second one about
22 min, against the aim of 20.

Where the time went
-------------------

The two function runs stood in one recipe, the top's and then the tile's, and nothing else
was on the critical path. The flow chain finished in its own job slots long before the top's
function run did. Times are from the first clean run, with the second in parentheses.

.. list-table::
   :header-rows: 1

   * - Target or check
     - Wall time
     - Notes
   * - function checks, top
     - 13.9 min (14.4)
     - bench 196 s, mutants 576 s, coverage 832 s, side by side within the run
   * - function checks, tile
     - 7.0 min (7.9)
     - bench 169 s, mutants 198 s, coverage 419 s, started only after the top's
   * - flow chain to the last ``ci`` check
     - 3.3 min
     - tile synthesis to placement 31 s, tile routing and views 110 s, top placement 17 s,
       early sign-off of the tile 166 s, equivalence 50 s
   * - model unit tests
     - 3 s
     -

The top's coverage check alone sets the floor. It converts the whole block twice in one
thread, once with the bench and once alone, with the C++ build and the runs in between::

    coverage/line0/build.log: Walltime 350.435 s (elab=0.112, cvt=344.950, bld=0.000); cpu 324.015 s on 1 threads
    coverage/alone/build.log: Walltime 391.314 s (elab=0.103, cvt=385.371, bld=0.000); cpu 382.833 s on 1 threads

Two pieces of work are done twice, and both stay:

- The tile has no bench of its own and is tested through the top's bench, so its bench,
  coverage and mutant checks build and simulate the whole block again. The sign-off command
  reuses nothing from one run in another, and the tile's run is a check in its own right.
- The top's placement reads the views of the routed tile, so the chain routes the tile
  (110 s) although CI stops at placement. This is off the critical path.

The tile is synthesized once, and the top is not built past its placement.

What changed
------------

- ``check-function`` now depends on two targets, ``check-function-top`` and
  ``check-function-tile``, which make runs side by side. Each keeps its own output folder, and
  each line of its output is marked with its level. A failing run still fails its target
  through the pipe (seen with an unknown check name, which stopped make with error 2).
- The top's run is named first in ``test``, so it starts first. It gets 8 cores and the tile's
  run 4, which keeps the two within 12 of the machine's 15 cores with room for the flow.
- ``make -j4`` stays. The two function runs hold two job slots and the flow chain uses the
  other two, which is enough for a chain of about 3 minutes.
- No check was dropped, and the mutant draw is the default one, so the mutant limits are
  judged as before.

Result
------

The critical path is now the top's function run alone. Its coverage check is serial work in
one thread and does not depend on the core count, and at 8 cores its mutants take longer
than at 12 but still end before its coverage. From the per-target times of the two clean runs
before the change, CI on an idle machine should take about 14.5 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (idle machine)
     - After, estimate (idle machine)
     - After, measured (loaded)
   * - function checks, top
     - 13.9 to 14.4 min
     - 14 to 14.5 min
     - 33.4 min (bench 788 s, mutants 1,587 s, coverage 2,002 s)
   * - function checks, tile
     - 7.0 to 7.9 min, after the top's
     - about 8 min, beside the top's
     - failed, then 13.9 min when repeated (coverage 834 s)
   * - flow chain
     - 3.3 min
     - 3.3 min
     - 13.3 min
   * - whole CI
     - 20 min 56 s, about 22 min
     - about 14.5 min
     - 33 min 30 s, failed on the tile's coverage

The change could not be measured on an idle machine. Both clean runs after it ran beside
other sign-off runs on the same machine and were held to 6 cores at low priority. The load average
was 11.2 at the start of the second run, 18 to 30 during it and 10.2 at its end, on 15
cores, so every part ran three to four times slower than before. The top's bench
took 788 s against 196 s, and its first coverage build 1,196 s against 350 s::

    coverage/line0/build.log: Walltime 1196.394 s (elab=0.565, cvt=1181.112, bld=0.000); cpu 651.041 s on 1 threads

Memory is the cost of running the two levels side by side. The resident size of the whole CI,
summed over its processes every 10 s, reached about 23 GB, mostly two mutant proofs of the
top at 6.6 GB each beside the tile's coverage build. Before, the two runs never overlapped.
A CI machine needs 32 GB or more.

What failed or went unchecked
-----------------------------

- The first clean run was stopped after 3 minutes, when the machine ran out of memory. In the
  second, the system ended the tile's coverage build (signal 9) for lack of memory, and the
  tile's function checks failed. Everything else passed. The tile's function run was then
  repeated in the same clone, beside the end of the top's, and passed. The mutant limits held
  in both runs (top 27 of 30 and 18 of 20, tile 29 of 30 and 19 of 20).
- No clean run of the whole test target has passed under 20 minutes yet. The estimate rests on
  the per-target times above.

Confirming run
--------------

A clean clone of commit a9d77f7 ran ``env -i PATH=$PATH HOME= bash .ci/run`` on a quiet
machine (load under 1 at the start, with only the hand-off views of another build beside it).
It passed in 12 min 16 s (``real 12m15.904s``, 95.6 minutes of user time), under the aim of 20
minutes. The bench now has twelve runs, one more than in the measurements above.

Full disk
---------

The CI run of the second session's last commit failed after 450 s. The tile's timing views
could not be written (``STA-1340 ... No space left on device (os error 28)``), and the
sign-off runs beside them stopped with ``OSError: [Errno 28]``. The machine's disk was 99%
full of layout builds from earlier runs, which were removed, leaving about 90 GB free.
``.ci/run`` now prints the free space before anything else.

A clean clone of commit 887d3ca then ran ``env -i PATH=$PATH HOME= bash .ci/run`` on a quiet
machine and passed in 13 min 30 s (810 s). Its function checks read:

.. code-block:: text

   mlse_top: PASS  design       14 of 14 items passed, 1 s
   mlse_top: PASS  bench        16 of 16 items passed, 178 s
   mlse_top: PASS  mutants      2 of 2 items passed, 644 s
   mlse_top: PASS  coverage     4 of 4 items passed, 805 s
   mlse_tile: PASS  bench        15 of 15 items passed, 191 s
   mlse_tile: PASS  mutants      2 of 2 items passed, 318 s
   mlse_tile: PASS  coverage     3 of 3 items passed, 442 s

The mutant draws caught 28 of 30 and 19 of 20 at the top, and 29 of 30 and 19 of 20 at the
tile. The run before it, on the bench with the lane checker bound to ``mlse_tile``, failed
both levels' ``design`` check (``fail bench/inside``), and the checker was taken out
(``runs/mutants.rst``).

Tile testbench
--------------

The tile's function checks now run its own bench (``tb/tile_tb.sv``) in place of the top's.
A clean clone of commit ac12eef ran ``env -i PATH=$PATH HOME= bash .ci/run`` and passed in
25 min 26 s (1,526 s), over the aim of 20 minutes. The machine was loaded: two layout
engineers' sign-off runs, a DRC draw of the top and the formal proofs ran beside it, and the
load average stood between 9 and 13 on 15 cores. The function checks read:

.. code-block:: text

   mlse_tile: PASS  bench        12 of 12 items passed, 67 s
   mlse_tile: PASS  coverage     3 of 3 items passed, 98 s
   mlse_tile: PASS  mutants      2 of 2 items passed, 289 s
   mlse_top: PASS  bench        16 of 16 items passed, 347 s
   mlse_top: PASS  mutants      2 of 2 items passed, 925 s
   mlse_top: PASS  coverage     4 of 4 items passed, 1519 s

The tile's run took 4.8 min against 7.4 min on the quiet run of 887d3ca, so the tile is no
longer built and simulated as part of the whole block. The critical path is still the top's
coverage check, which took 25 min here against 13.4 min on the quiet machine, the same slowdown
that the load gave earlier runs. CI on a quiet machine has not been measured with the tile's
bench. From the parts it should stay near the 13.5 min of 887d3ca, and that is not confirmed.

Quiet run after release 1.1
---------------------------

A clean clone of commit d87f035, whose tests, bench and flow are those of release 1.1, ran
``env -i PATH=$PATH HOME= bash .ci/run`` with nothing else on the machine (load average 6.5 at
the start, left by a DRC run that had just ended, and 8 to 10 during the run). It passed in
14 min 19 s (859 s), under the aim of 20 minutes. The function checks read:

.. code-block:: text

   mlse_tile: PASS  bench        12 of 12 items passed, 56 s
   mlse_tile: PASS  coverage     3 of 3 items passed, 73 s
   mlse_tile: PASS  mutants      2 of 2 items passed, 208 s
   mlse_top: PASS  bench        16 of 16 items passed, 212 s
   mlse_top: PASS  mutants      2 of 2 items passed, 674 s
   mlse_top: PASS  coverage     4 of 4 items passed, 854 s

The top's coverage check is still the critical path. The mutant draws left the survivors that
``runs/mutants.rst`` settles: the slot clock gate and the snapshot handshake's IDLE compare in
the top's draw of all modules, the distributor's row select in its control draw, and the
ACS final-copy loser select in the tile's.

CI with ECO 1's tests
---------------------

A clean clone of commit db9be14, with an empty ``build/``, passed ``env -i PATH=$PATH HOME=
bash .ci/run`` in 895 s (14 min 55 s), while nothing else ran on the machine. Beside release
1.1's tests it applied the ECO's patch, ran the patched model's tests (87 passed) and the
patched tile's bench under ``--only lock,design,bench`` of its configuration (13 of 13 bench
items passed, the clean case among them).

CI on the records of release 1.2
--------------------------------

A clean clone of commit cdc03af, with an empty ``build/``, passed ``env -i PATH=$PATH HOME=
bash .ci/run`` in 1,009 s (16 min 49 s), while nothing else ran on the machine. The tests are
those of the run above: the model's tests (50 passed) and the patched model's (87 passed), the tile's bench
(12 of 12 items), the patched tile's bench (13 of 13), the top's bench (16 of 16), coverage and
mutants of both levels, and the flow chain. The top's coverage check ended last, at 1,002 s of
its run.

CI after the final-copy proof's new engine
------------------------------------------

A clean clone of commit 92d3d93 (the patch with the new engine of the exchange's final-copy
proof), with an empty ``build/``, passed ``env -i PATH=$PATH HOME= bash .ci/run`` in 819 s
(13 min 39 s) on 2026-12-25, while nothing else ran on the machine. The model's tests (50
passed) and the patched model's (87 passed), the tile's bench (12 of 12 items), the patched
tile's bench (13 of 13), the top's bench (16 of 16), coverage and mutants of both levels and
the flow chain all passed; the top's coverage check again ended last, at 815 s of its run.

CI on the threshold swap's flow
-------------------------------

A clean clone of commit 71d326d (the ECO stage with the threshold swap, the equivalence hook's
flavour list and the patch's new floorplan text), with an empty ``build/``, passed ``env -i
PATH=$PATH HOME= bash .ci/run`` in 1,514 s (25 min 14 s) on 2026-12-25. It ran beside the top's
sign-off run of release 1.2's second build (eight jobs, the DRC deck among them), at a lower
priority, so its time is over the 20-minute aim and says nothing of a quiet machine. The model's
tests (50 passed) and the patched model's (87 passed), the tile's bench (12 of 12 items), the
patched tile's bench (13 of 13), the top's bench (16 of 16), coverage and mutants of both levels,
the tile's scan shift (4 chains, 8,736 flops) and the flow chain all passed; the top's coverage
check ended last, at 1,506 s of its run. The threshold swap changes no file that CI builds
except the equivalence hook, whose default flavour list is release 1.1's.

A clean clone of commit d7da008 (the records of release 1.2's second build) then passed the
same command in 896 s (14 min 56 s), while nothing else ran on the machine, with the same
tests passed; the top's coverage check ended last, at 891 s of its run.

CI after the reassembly proof's late tile reset
-----------------------------------------------

A clean clone of commit 76ddd02 (the reassembly depth proof with the tiles' late reset, and its
records), with an empty ``build/``, passed ``env -i PATH=$PATH HOME= bash .ci/run`` in 808 s
(13 min 28 s) on 2026-12-25, while nothing else ran on the machine. The model's tests (50
passed) and the patched model's (87 passed), the tile's bench (12 of 12 items), the patched
tile's bench (13 of 13), the top's bench (16 of 16), coverage and mutants of both levels, the
tile's scan shift (4 chains, 8,736 flops) and the flow chain all passed; the top's coverage
check ended last, at 803 s of its run. CI runs no proof; ``make proofs`` is recorded in
``runs/mutants.rst``.

CI with the installs of its recipes' tools
------------------------------------------

Commit 5331635 has ``.ci/run`` install NumPy beside pytest, and make, patch and cmp from apt
where one is missing (none was on this machine, so the apt branch did not run). A clean clone
of it, with an empty ``build/``, passed ``env -i PATH=$PATH HOME= bash .ci/run`` on
2026-12-25 with exit status 0 in 1,009 s (16 min 49 s), while nothing else ran on the machine.
The model's tests (50 passed) and the patched model's (87 passed), the tile's bench (12 of 12
items), the patched tile's bench (13 of 13), the top's bench (16 of 16), coverage and mutants
of both levels, the tile's scan shift (4 chains, 8,736 flops) and the flow chain all passed;
the top's coverage check ended last, at 1,003 s of its run. A first clean run of the same
commit, whose exit status was not captured, took 992 s with the same results. Both are 3 min
slower than the run of commit 76ddd02, almost all of it in the top's coverage check (803 s
then); the cause was not found.
