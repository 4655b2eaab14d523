Power virus against the workload
================================

The sign-off power and IR checks of both levels take their activity from the bench run
``+test=virus`` on the final netlist, so that run must load the block more than any traffic
does, the sustained workload included. Both runs were measured at the tile and at the top, as
toggle rates of the main register groups and as power at TT by the sign-off method. The
virus was strengthened twice, the design never: in release 1.1, when the first virus drew less
power in the tile than the workload, and in release 1.3, when it toggled the top's own
registers less than the workload.

How it was measured
-------------------

- ``make activity`` runs both bench runs in the four-state simulator, dumps the whole top from
  time zero to the end and passes the dumps to ``scripts/toggle_rates.py``. The script counts
  the 0-to-1 and 1-to-0 changes of every bit (a change from or to X counts for nothing) and
  divides them by the group's bits and the lane cycles. It fails when the virus toggles any
  group less than the workload, over all engines or in its lowest engine.
- A VCD writer may leave out a vector's leading zeros, and the simulator's dumps do on most
  vector lines. Since release 1.3 the script extends such a value to the variable's width as
  VCD defines (0 or 1 with 0, x or z with itself). Before, it took the missing digits as
  unknown and missed every change from 1 to an omitted 0, so the rates of release 1.1 below
  are lower than the same runs' true rates. ``scripts/test_toggle_rates.py`` (run by
  ``make check-model``) counts toggles on small dumps; its left-extended case counted 3
  toggles for 10 before the fix.
- The groups are the exchange's survivor bits (192 an engine) and reliabilities (768), the
  path metrics (44), the enables of the clock gates (three an engine, one in each tile's lane
  stage and five in the top) and every register that an ``always_ff`` block assigns. The tile
  is ``dut.g_tile[0].u_tile`` of the top's bench. Since release 1.0 the tile's sign-off power
  comes from the tile's own bench, whose virus run replays tile 0's lanes from the top's
  virus run over the same span (``runs/mutants.rst``, Tile testbench). The top is all eight tiles, and the top's own registers are
  given on their own rows.
- Rates are given over the whole run, which is the span that sign-off averages its power
  over, and over the streaming span from the first valid sample beat to the last LLR beat.
- Power comes from ``signoff run CONFIG --only power -j 3 --out
  build/signoff/activity-LEVEL-RUN`` with the level's own configuration. The workload's
  CONFIG is a copy of it, kept outside the project, whose limits name ``test=workload`` as
  the power run. The top's copies count each tile copy at the tile's power on the same run
  (``power.macro_mw``), because sign-off would take it from the tile's whole run, which had
  the old virus.
- ``make virus-activity`` writes the virus run's dump of the whole top for the hand-off, as
  ``build/handoff/activity/mlse_top_virus.vcd.gz`` (the design is ``mlse_tb.dut``).

Release 1.3
-----------

Cause
~~~~~

``make activity`` failed on the clean build of commit b81e962 (``runs/release13_signoff.rst``):
the virus toggled every group of the tiles more often than the workload, but the top's own
registers less. Counted again with the script's left-extension fix, the old virus still fails
while streaming:

==================================  ==================  ==================
top's own registers (3,335 bits)    workload            old virus
==================================  ==================  ==================
run, before the fix                 0.139               0.130
streaming, before the fix           0.176               0.154
run                                 0.143               0.144
streaming                           0.181               0.171
==================================  ==================  ==================

The shortfall lies in the reassembly. While streaming, its output register (250 bits) toggled
at 0.341 against the workload's 0.472, and its four window slots (960 bits) at 0.110 against
0.122. The sample registers toggle about equally in both runs (0.47 to 0.48), and the rest
change little in either. At A = 127 the exchange's reliabilities stay small, so the virus's
LLRs are small too, and the output register and the slots change fewer bits than the
workload's LLRs of up to 15 do.

Fix
~~~

The virus keeps A = 127, sigma 0.5, SCALE 15 and 1,500 beats, and now draws its symbols
(``toggling_stream`` in ``model/gen_cases.py``). Each window's payload and tail are drawn 64
times, as for the unmerged and maxlog cases, and the draw kept that changes the most bits of
the reassembly's registers: its scaled LLRs against those one beat (25 symbols) earlier, which
the output register held, and its raw LLRs, turned by m mod 25 as window m lands, against
those of window m - 4, which held the same slot. The precoder is off, as in the other drawn
cases; at A = 127 the wrap candidates still lie within one LSB, and the wrap counter ends at
20,295 (20,215 before). The tile's virus, tile 0's lanes of the top's run, is
regenerated from it.

In the model, the exchange toggles 0.199 of its bits a step (0.197 before), the output
register changes 0.497 of its bits a beat (0.353 before, the workload 0.496), and a slot
0.632 of its bits a write (0.436 before, the workload 0.495).

Toggle rates
~~~~~~~~~~~~

``make activity`` in the clean clone of commit 7ee9f68 passes. Toggles per bit per lane cycle,
with the lowest and highest engine in parentheses; the old virus is the same run of commit
b81e962, counted with the fixed script:

=======  ==================  ======================  ======================  ======================
level    group               workload                old virus               virus
=======  ==================  ======================  ======================  ======================
tile     survivor bits       0.029 (0.029-0.030)     0.187 (0.181-0.196)     0.193 (0.192-0.194)
tile     reliabilities       0.033 (0.033-0.034)     0.148 (0.144-0.152)     0.149 (0.147-0.151)
tile     path metrics        0.046 (0.043-0.049)     0.169 (0.165-0.172)     0.168 (0.163-0.172)
tile     clock-gate enables  0.060 (0.027-0.028)     0.065 (0.029-0.029)     0.065 (0.029-0.029)
tile     all registers       0.151 (0.153-0.160)     0.195 (0.205-0.211)     0.194 (0.202-0.209)
top      all registers       0.153 (0.152-0.160)     0.191 (0.201-0.213)     0.195 (0.202-0.209)
top own  clock-gate enables  0.334                   0.364                   0.364
top own  all registers       0.143                   0.144                   0.165
=======  ==================  ======================  ======================  ======================

While streaming:

=======  ==================  ========  =========  =====
level    group               workload  old virus  virus
=======  ==================  ========  =========  =====
tile     all registers       0.191     0.230      0.230
top      all registers       0.195     0.226      0.231
top own  all registers       0.181     0.171      0.195
=======  ==================  ========  =========  =====

In the top's own registers the output register now toggles at 0.480 while streaming (the
workload 0.472) and the slots at 0.159 (0.122).

Power and drop at TT
~~~~~~~~~~~~~~~~~~~~

From the sign-off runs of the clean build of commit 7ee9f68 (``runs/release13_signoff.rst``),
against those of commit b81e962 on the old virus. The two builds' layouts are the same byte for
byte, so only the activity differs.

================================  ================  ================
figure                            old virus         virus
================================  ================  ================
tile power                        82.76 mW          82.14 mW
top power                         677.1 mW          673.8 mW
top's own cells (top - 8 tiles)   15.0 mW           16.7 mW
tile static drop, VDD / VSS       0.145% / 0.157%   0.145% / 0.157%
top static drop, VDD / VSS        1.312% / 1.323%   1.303% / 1.313%
================================  ================  ================

The top's own cells draw 1.7 mW more. The tile draws 0.62 mW (0.7%) less than on the old
virus, which was therefore the heavier load for the tile by that much; its registers toggle
at 0.194 against 0.195 over the run, and the drawn windows run without the precoder. The
tile's worst drop points are clock buffers, whose current does not follow the data. No run
has measured the workload's power in release 1.3; the toggle rates above put it well below
the virus's.

Release 1.1
-----------

Cause
~~~~~

The old virus ran A = 122 on alternating outer levels with sigma 0.1 for 400 beats. Its
exchange toggled six to seven times as often as the workload's, but it lost elsewhere:

- The samples hardly varied, so the path metrics stood still (0.003 against 0.052 while
  streaming) and every capture loaded a window buffer with nearly the samples it held.
- Of its 750 lane cycles, 300 came before the first sample or after the last LLR, with the
  engines idle. The workload has the same 300 in 1,350 cycles.
- Its registers as a whole toggled at 0.075 per bit and cycle over the run against the
  workload's 0.133, and its clock and combinational power were lower too.

``make activity`` failed on it with 28 losses, among them:

.. code-block:: text

   LOWER tile path metrics run overall: 0.002 below 0.040
   LOWER tile clock-gate enables run overall: 0.043 below 0.059
   LOWER tile all registers run overall: 0.075 below 0.133
   LOWER top own all registers run overall: 0.089 below 0.142

Fix
~~~

The virus now runs A = 127 with full-range symbols through the precoder (beta 1.0), noise of
sigma 0.5 and SCALE 15, for 1,500 beats (``virus()`` in ``model/gen_cases.py``).

- At A = 127 the three wrap candidates of every branch lie within one sample LSB (half an
  LSB before rounding), so the wrap that a branch takes is set by the noise. More than half
  the symbols carry a wrap (the wrap counter ends at 20,215 after 37,500 symbols).
- At that A each sample fits one branch into every state almost exactly, so the four
  states' paths stay close and no survivor settles. The noise moves every path metric and
  makes every window's samples new.
- SCALE 15 nearly doubles the output LLRs (17% of them saturate, against none before), so
  more bits of the LLR bus change with each decision.
- The 300 idle lane cycles are now 16% of the run.

Toggle rates
~~~~~~~~~~~~

Toggles per bit per lane cycle over the whole run, with the lowest and highest engine in
parentheses. The top's rows cover all 40 engines.

=======  ==================  ======================  ======================  ======================
level    group               workload                old virus               virus
=======  ==================  ======================  ======================  ======================
tile     survivor bits       0.029 (0.028-0.029)     0.134 (0.129-0.142)     0.185 (0.178-0.193)
tile     reliabilities       0.030 (0.029-0.031)     0.162 (0.153-0.171)     0.140 (0.136-0.144)
tile     path metrics        0.040 (0.037-0.043)     0.002 (0.000-0.008)     0.160 (0.157-0.162)
tile     clock-gate enables  0.059 (0.026-0.027)     0.043 (0.019-0.020)     0.064 (0.028-0.029)
tile     all registers       0.133 (0.141-0.148)     0.075 (0.078-0.088)     0.162 (0.174-0.178)
top      survivor bits       0.028 (0.028-0.029)     0.134 (0.129-0.142)     0.185 (0.178-0.193)
top      reliabilities       0.030 (0.029-0.031)     0.164 (0.150-0.177)     0.140 (0.134-0.145)
top      path metrics        0.040 (0.034-0.044)     0.001 (0.000-0.008)     0.157 (0.152-0.162)
top      clock-gate enables  0.061 (0.026-0.027)     0.044 (0.019-0.020)     0.066 (0.028-0.029)
top      all registers       0.130 (0.139-0.148)     0.075 (0.075-0.088)     0.157 (0.172-0.180)
top own  clock-gate enables  0.329                   0.237                   0.360
top own  all registers       0.142                   0.089                   0.155
=======  ==================  ======================  ======================  ======================

The same while streaming:

=======  ==================  ========  =========  =====
level    group               workload  old virus  virus
=======  ==================  ========  =========  =====
tile     survivor bits       0.037     0.223      0.220
tile     reliabilities       0.038     0.271      0.168
tile     path metrics        0.052     0.003      0.191
tile     clock-gate enables  0.076     0.071      0.077
tile     all registers       0.171     0.125      0.194
top      survivor bits       0.037     0.223      0.221
top      reliabilities       0.038     0.273      0.168
top      path metrics        0.052     0.001      0.188
top      clock-gate enables  0.078     0.074      0.079
top      all registers       0.167     0.124      0.188
top own  clock-gate enables  0.423     0.396      0.430
top own  all registers       0.182     0.148      0.185
=======  ==================  ========  =========  =====

The tile's enable rate is above its engines' because the lane stage's gate opens and closes
with every window that passes. An engine's enables change only at the start and end of a
window, which comes at the line rate in both runs, so they cannot do better than tie while
streaming. The virus wins on them over the run because it streams for a larger share of it.

The old pattern toggled the reliabilities more than the new virus does. It did so with
path metrics, buffers and branch metrics nearly still, and the power below shows the
new virus heavier by far.

Power at TT
~~~~~~~~~~~

=====  ==========  ========  ========  ==========  =============  =====================================
level  run         total     clock     sequential  combinational  run folder (``build/signoff/``)
=====  ==========  ========  ========  ==========  =============  =====================================
tile   workload    24.94 mW  3.38 mW   8.55 mW     13.00 mW       ``activity-tile-workload``
tile   old virus   20.79 mW  2.56 mW   8.02 mW     10.22 mW       ``mlse_tile``
tile   virus       34.16 mW  3.65 mW   11.32 mW    19.19 mW       ``activity-tile-virus``
top    workload    212.5 mW  1.88 mW   3.42 mW     7.71 mW        ``activity-top-workload``
top    old virus   175.4 mW  1.73 mW   2.79 mW     5.10 mW        ``top-parts``
top    virus       287.5 mW  1.93 mW   3.59 mW     8.75 mW        ``activity-top-virus``
=====  ==========  ========  ========  ==========  =============  =====================================

The top's total counts eight tiles at the tile's power on the same run. Its clock,
sequential and combinational columns are the top's own cells (13.01 mW under the workload,
9.62 mW under the old virus and 14.27 mW under the virus). The old-virus top run counted each
tile at 20.72 mW, from an earlier tile run on the same pattern. Leakage is under 0.07 mW
everywhere. The sign-off notes that its activity has no cell delays, so glitch power is left
out of every figure.

Wrap boundaries, noise and the exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The virus holds every engine at the wrap boundaries under full noise: every engine runs on
the same stream of samples whose wrap candidates lie within one LSB, with sigma 0.5
against levels 2 apart. In the lowest of the 40 engines, 99.7% of the exchange steps while
streaming change some survivor bit and 99.8% change some reliability (the workload's
lowest engine: 83.7% and 83.4%). Most steps without a change are each engine's first, where
its rows leave the unknown start state and so count no toggle. In every group each engine's
rate lies within 5% of the mean over the 40 engines, so no engine is spared.

IR drop
~~~~~~~

The top's IR check ran at the new virus power (``--only power,ir`` in
``build/signoff/activity-top-virus``). It fails the top's share of 1.6%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1359 s
           fail drop/VDD: 2.1103 % (at most 1.6), 14.8 mV at g_tile[4].u_tile (75.866, 324.243)
           fail drop/VSS: 2.275 % (at most 1.6), 15.9 mV at g_tile[3].u_tile (404.41, 112.725)

=========================  ==============  =====================
figure                     old virus       virus
=========================  ==============  =====================
top power                  175.4 mW        287.5 mW
top static drop, VDD       1.281%          2.110%
top static drop, VSS       1.380%          2.275%
tile power                 20.79 mW        34.16 mW
tile static drop, VDD      0.212%          0.35% (estimate)
tile static drop, VSS      0.208%          0.34% (estimate)
=========================  ==============  =====================

The worst points are the same two nodes as before, and the drop grew with the power (1.64
times). Scaled the same way, the workload alone (212.5 mW) gives about 1.55% on VDD and
1.67% on VSS at the top, so the grid was short for sustained traffic already and only the
weak virus hid it. At 1.25 times the virus power the two levels now sum to about 3.1% on VDD
and 3.3% on VSS against 3%. The top's grid has to be strengthened, and both levels' IR checks
run again on this virus.

Left open by that run
~~~~~~~~~~~~~~~~~~~~~

The grid and the clock corner were changed for this virus and the block rebuilt
(``runs/ir_grid.rst``), and release 1.1 was signed off at both levels on it
(``runs/release.rst``). As that run left them:

- The whole sign-off runs of both levels used the old virus for their power and IR. They
  must be run again with the new one.
- The tile's IR and the top's IR under the workload were not run. Their figures above are
  scaled by power from the runs named and are estimates.
- The top fails its IR share on the new virus, as given above.
- The toggle rates come from the RTL in four states, and the power from the final netlist in
  the sign-off's own two-state simulation of the same runs. Both start from the same
  stimulus, but their register counts differ where synthesis added cells.
