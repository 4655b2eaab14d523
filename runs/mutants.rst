Mutants and coverage of the bench
=================================

The sign-off mutant draw (default seed) was run on the top with ``signoff run
signoff/mlse_top.toml --only mutants -j 4``, before and after the soft run joined the bench,
and again in a clean clone with ``make test``.

==================  ================  ================
draw                before soft run   with soft run
==================  ================  ================
all modules         26 of 30          27 of 30
control logic       18 of 20          18 of 20
==================  ================  ================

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
- ``mlse_acs`` final copy with one bit of ``1 << best_next`` stuck at 1. If the affected state
  is not 0, it is equivalent, because only row 0 is read after the final copy. Whether it is
  state 0 could not be told from the netlist. Not settled.
