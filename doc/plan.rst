Kaveri-MLSE detector specification
==================================

Kaveri-MLSE is the soft-output sequence detector of one 53 Gb/s PAM4 lane. It takes 25 six-bit
samples per lane clock from the FFE, cuts the stream into overlapping 36-symbol windows and
deals them round-robin to 40 four-state trellis engines in eight identical tiles. The results
come back in order as 5-bit LLRs for both bits of every symbol, 25 symbols per cycle, on the
bus to the FEC decoder. The top holds the window distributor, the reassembly, the wrap, error
and overrun counters and an AHB-Lite register file. The block is built in ASAP7 and runs at
1.0625 GHz.

These notes fix the arithmetic, the cycle behaviour and the physical plan. Ports and registers
are specified in the Kaveri-MLSE interface specification. The Python reference model in
``model/`` implements the signal model and the distribution rules below bit for bit, and the
testbench compares the RTL against it.

Signal model
------------

Symbols
~~~~~~~

We use Gray-mapped PAM4. The symbol index ``u`` is also the trellis state number.

=====  =====  ========
u      level  b1 b0
=====  =====  ========
0      -3     0 0
1      -1     0 1
2      +1     1 1
3      +3     1 0
=====  =====  ========

Channel and samples
~~~~~~~~~~~~~~~~~~~

The link partner precodes with modulo-8 Tomlinson-Harashima. Seen through the precoded part of
the channel, its output is the extended symbol ``v_k = L(d_k) + 8 m_k`` with an unknown wrap
``m_k`` in {-1, 0, +1}. The FFE leaves a 1 + alpha D response, so the sample before folding is::

    y_k = v_k + alpha v_(k-1) + noise

The FFE output is folded into [-4, 4) and quantized to 6-bit two's complement with an LSB of
1/8, ``Y = wrap6(floor(8 y + 0.5))``. Folding removes ``8 m_k`` but leaves ``8 alpha m_(k-1)``.
Because ``m_(k-1)`` enters only sample k, the detector takes the best wrap per branch. That
keeps four states and is exact maximum likelihood with the wraps as free unknowns.

alpha is ``A/128`` with A the 7-bit ALPHA register value.

For stimulus the model draws the wraps from an example precoder
``x_k = fold8(L(d_k) - beta x_(k-1))``, which gives ``v_k = x_k + beta x_(k-1)``. beta is a
property of the test stream, never of the detector.

Branch metrics
~~~~~~~~~~~~~~

Every window computes its offsets once, from its own A. For source state s and wrap m, with
``V = L(s) + 8 m`` (an odd integer from -11 to 11)::

    P(s, m) = (A V + 8) >>> 4

    O(s, t, m) = wrap6(8 L(t) + P(s, m))

``>>>`` is an arithmetic shift, so P is ``floor((A V + 8) / 16)`` in sample LSBs. For every
sample Y and branch s to t:

* ``d(s, t, m) = wrap6(Y - O(s, t, m))``, in [-32, 31].
* ``m*(s, t)`` is the m with the smallest ``|d|``. Ties go to m = 0, then -1, then +1.
* ``bm(s, t) = (d d) >> 2`` with d taken at ``m*``, from 0 to 256 (9 bits).
* ``wrap(s, t) = m*(s, t)`` is the wrap of the previous symbol, the one in state s.

Path metrics and differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four path metrics are zero at the window start. Step i (i = 0 to 35) takes window symbol
i:

* ``cand_s(t) = pm(s) + bm_i(s, t)``.
* The winner ``s*(t)`` is the s with the smallest candidate, the lowest s on a tie, and
  ``pm'(t) = cand_s*(t)``.
* For every loser, ``Delta_s(t) = min(15, (cand_s(t) - cand_s*(t)) >> 2)`` (4 bits).

The spread between path metrics never exceeds 256, so the RTL may keep them modulo
2^11 or wider and still decide and subtract exactly.

Register exchange
~~~~~~~~~~~~~~~~~

The exchange holds four rows, one per state, of 24 positions. Position p stands for window
symbol 6 + p and keeps two bits (b1, b0) with a 4-bit reliability each. Every row is zero at
the window start. At step i, for every state t, position p and bit b, with
``w = row(s*(t))``:

* ``bit'(t, p, b) = bit(w, p, b)``.
* ``rel'(t, p, b)`` is the smallest of ``rel(w, p, b)`` and ``Delta_s(t)`` over every loser s
  whose row holds the other bit value at (p, b). With no such loser the value stays.

After the exchange, a payload step (6 <= i <= 29) writes position p = i - 6 of every row t with
the bits of t and reliability 15.

Position p is therefore settled at step p + 7, where the compare decides its symbol. The first
tail step settles the last position, and the remaining tail steps keep exchanging and lowering.
The rule runs over all three losers, not only the runner-up, which is the max-log value.

Path counts and slicer
~~~~~~~~~~~~~~~~~~~~~~

Each state carries two 5-bit counts that move with its survivor,
``count'(t) = count(s*(t)) + increment``, both zero at the window start.

* The wrap count adds one when ``wrap(s*(t), t)`` is not zero, at steps 7 to 30. Those branches
  settle the wraps of payload symbols 0 to 23.
* The error count adds one when t differs from the slicer decision, at steps 6 to 29.

Every engine runs a one-tap decision-feedback slicer on the same samples. It starts from state
0 before step 0 and decides ``slicer_i = argmin_t bm_i(slicer_(i-1), t)``, lowest t on a tie.

Window result and LLR scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After step 35 the best state is the one with the smallest path metric, lowest on a tie. Its row
gives the window result:

* the raw LLR of every bit is +rel when the bit is 0 and -rel when it is 1, so a positive LLR
  means the bit is more likely 0 (ln P(b=0)/P(b=1)),
* its wrap count and its error count.

The reassembly scales with the 4-bit SCALE value S in eighths and saturates once::

    mag = min(15, (|raw| S + 4) >> 3)

The output is ``-mag`` for a negative raw value and ``+mag`` otherwise, a 5-bit two's complement
value from -15 to +15. A dropped window gives 0 for all of its bits. With S = 8 the raw value
passes unchanged, so a clean level -3 symbol comes out as +15, +15.

Detection limits
~~~~~~~~~~~~~~~~

Noiseless streams decode without error at A = 0, 20, 64, 90 and 115. The model tests check this
on steady-state windows. The first symbols after a reset follow the zero samples that stand in
for the history, which no channel state produces, so they may be wrong.

Two bands of A are ambiguous for any detector that treats the wraps as free:

* Near alpha = 1/3 (A = 40 to 45), raising every level one step modulo 8 and lowering each
  ``v_(k-1)`` by 6 moves the sample by ``2 - 6 alpha``. At A = 45 that is 0.11, inside the
  dead zone of the ``>> 2`` metric, so a rotated path costs the same as the true one and the
  tie goes to the lower state.
* Near alpha = 1 (A = 120 to 127) the wrap candidates of a branch fold onto each other.

Outside those bands, a steady noiseless stream still shows rare ties at A = 15, 75 and 113
(up to 35 symbols in 14,000). At alpha = 1/2 the candidates m = -1 and m = +1 coincide, so the
wrap sign is unknown but the wrap count is unaffected.

The slicer sees one previous symbol and takes the first wrap candidate on a near tie. On a clean
stream it agrees with the trellis for A up to 28, but for most larger A (64 and 115 among them)
it disagrees on well over half of the symbols. The error count is a useful channel figure only
for small alpha.

Windows
-------

Window n covers stream symbols 24n - 6 to 24n + 29. Its 24 payload symbols are 24n to 24n + 23,
with 6 head and 6 tail symbols that overlap its neighbours. Stream symbols are counted from the
first accepted sample after a lane reset, and symbols before it are zero samples.

Sample i of a beat is ``smp_data[6i+5:6i]``, i = 0 first, and only beats with ``smp_valid``
asserted carry samples. A window is cut as soon as its last symbol has arrived. One beat can
complete at most two windows, and then they are a consecutive pair, one for each row.

Engine
------

An engine takes one symbol per cycle. It can capture a new window 36 cycles after its previous
capture, so back-to-back windows keep it fully busy.

============================================  ======
stage                                         cycles
============================================  ======
window buffer write, at the tile's lane edge  1
buffer read                                   1
branch metrics, registered                    1
ACS over the window                           36
exchange, one cycle behind the ACS            1
best-state select and result register         1
total (ENGINE_LATENCY)                        41
============================================  ======

The count runs from the cycle the window is on the engine's capture input to the cycle its
result is on the engine's output register.

Lanes and distribution
----------------------

Tile index is 4 row + col, with row 0 south, row 1 north, col 0 west and col 3 east. Engine e
(0 to 4) of a tile has the row round-robin index r = 4e + col and the global index
g = 5 tile + e. The engine-enable register bits are by g.

Even windows go to the south row and odd windows to the north row. Each row keeps its own
pointer over its enabled engines in the order of r.

* The target is the first enabled engine at or after the pointer, wrapping round.
* If the target is free, the window is launched and the pointer moves to the engine after it.
* If the target captured a window fewer than 36 cycles earlier, the window is dropped. The
  pointer stays, a drop flag enters the row's delay line and the overrun counter counts one.
* A row without an enabled engine drops every window.

A row's windows arrive 48/25 = 1.92 cycles apart on average, so with E enabled engines each one
gets a window every 1.92 E cycles. That is at least 36 cycles for E >= 19, and no window is
dropped while both rows have 19 or more. With 18 in a row that row drops windows even at full
enable of the other.

Each row has a window lane and a result lane through its four tiles.

==============  ======  =============================================================
signal          bits    contents
==============  ======  =============================================================
win_valid       1       window on the lane
win_hops        2       tiles still to pass, set to the target col by the distributor
win_engine      3       target engine e
win_alpha       7       A of the window
win_samples     216     symbol j at [6j+5:6j]
res_valid       1       result on the lane
res_llr         240     position p at [10p+9:10p], {raw LLR b1, raw LLR b0}
res_wraps       5       wrap count
res_errors      5       error count
==============  ======  =============================================================

A tile captures a window when ``win_in_valid`` is asserted with ``win_in_hops`` zero. Its
feedthrough register passes the lane on with hops decremented and valid only while hops was not
zero. The capturing tile writes the engine buffer at the same edge as its feedthrough. Each tile
registers the result lane and merges its own finished result into an empty slot.

Reassembly and counters
-----------------------

Every engine and every path through the lanes has the same latency, so results reach the east
end in window order and need no reorder buffer. The drop flags and the scale ride a delay line
of that same length from the distributor. The scale that applies to a window is the one in
force when the window was cut, which is also when its A was taken. ALPHA and SCALE written
together therefore apply from the same window.

The reassembly concatenates the 24-symbol payloads in window order and regroups them into
25-symbol beats. Output beat b carries stream symbols 25b to 25b + 24, symbol i at
``llr_data[10i+9:10i]`` with the b1 LLR in the upper five bits. A partial beat waits for the
next window.

The three lane counters are 32 bits wide and saturate. Wraps and errors are added when a result
leaves the result lanes, and overruns when a drop flag reaches the reassembly. A lane reset
clears them, and so does COUNTER_CLEAR through the configuration transfer. A clear in the same
cycle as an increment wins.

Latency
-------

Latency runs from the cycle a sample is on ``smp_data`` to the cycle its LLRs are on
``llr_data``. The worst symbol is the first payload symbol of a window whose output beat also
needs the next window.

====================================================================  ======
step                                                                  cycles
====================================================================  ======
wait for the window's last sample (worst position in the beat)        2
input register                                                        1
window cut and launch register                                        1
window lane feedthroughs and result lane registers, together          4
engine                                                                41
reassembly with the wait for the next window, to the output register  2
total                                                                 51
====================================================================  ======

A window for col c passes c feedthroughs and 4 - c result registers, so every tile costs the
same. The limit is 52 cycles, which leaves one cycle of margin, and any added stage must be paid
for elsewhere. The bound holds for back-to-back beats. Every idle beat before a window's last
sample adds one cycle to that window's symbols. After the stream stops, a window that lacks its
tail waits for more samples or is discarded by a lane reset.

Clocks and modes
----------------

========  ====================  ===============  ==================================
clock     period in func        period in shift  used by
========  ====================  ===============  ==================================
lane_clk  0.941176 ns           10 ns            everything but the hclk side
hclk      2.5 ns, asynchronous  10 ns            ahb_regs, the hclk side of cfg_cdc
========  ====================  ===============  ==================================

In ``func`` mode scan_en and scan_mode are low. In ``shift`` mode both are high and both clocks
run at 100 MHz. We use full scan with muxed scan flops. Every chain stays in one clock domain
and none ends on the first stage of a synchronizer. The top has 35 chains: four per tile
(``4 tile + j``), 32 and 33 for the top's lane_clk flops and 34 for the hclk flops. Scan outputs
are tied low in the RTL and stitched in the flow.

Clock gates are instances of ``clock_gate`` (latch and AND, test enable on scan_en) and
synchronizers are instances of ``sync_cell`` (two flops). ASAP7 scan flops have no asynchronous
reset, so every reset is applied synchronously, and only control state is reset.

Configuration and resets
------------------------

Crossings
~~~~~~~~~

The register file keeps the held copy of the configuration. An AHB write always completes in
the register file and never waits on the lane side. Two four-phase request and acknowledge
handshakes cross the clocks, with held data on the sending side:

* configuration from hclk to lane_clk: ALPHA, SCALE, the 40 engine enables and the counter
  clear (52 bits),
* counter snapshots from lane_clk to hclk: all three counters, captured in one cycle and sent
  whenever the handshake is idle (96 bits).

Held data changes only while its handshake is idle, and data flops are not reset, so a reset of
either side ends a transfer without a mixed word. Apart from these two and the reset status,
nothing crosses. After a lane reset ends, the lane side ignores samples and stays not ready
(STATUS.LANE_READY reads 0) until it has received one complete configuration transfer. The
synchronized lane reset status crosses to hclk and makes the register file send its values
again, so after either reset both sides agree.

Lane reset
~~~~~~~~~~

``lane_rst_n`` comes from the PHY without timing and passes a ``sync_cell`` in lane_clk before
it is applied. Asserted alone, it clears the window history, the stream count, the row
pointers, every valid in flight and the three counters. The configuration on the lane side is
kept and confirmed by the resend. Windows in flight are lost, and LLRs restart with window 0 of
the new stream.

The minimum assertion is 40 lane_clk cycles (37.6 ns).

============================================================================  ======
item                                                                          cycles
============================================================================  ======
synchronizer, two stages plus up to one cycle for the asynchronous edge       3
reset register at each tile's edge                                            1
longest valid chain, which is reset in place and clears in one cycle          1
one full configuration handshake                                              30
total                                                                         35
============================================================================  ======

A configuration transfer can be in flight when the reset is asserted. Holding the reset for one
complete handshake makes sure that no request or acknowledge from before the reset is still
crossing when the lane side leaves reset. The handshake is four crossings. Each crossing into
lane_clk takes up to three lane_clk cycles and each crossing into hclk up to three hclk cycles,
and each is launched from a register of its own clock. That gives 2 x (2.5 + 2.82) ns +
2 x (0.94 + 7.5) ns = 27.5 ns, or 30 lane_clk cycles. The 5 cycles above the total are margin.

AHB reset
~~~~~~~~~

``ahb_hresetn`` is timed as an AHB input and used directly as the synchronous reset of the hclk
side, so the register file accepts a transfer in the first hclk cycle after it ends. Asserted
alone, it returns every register to its reset value and clears the hclk side of both
handshakes. The lane keeps running with its present configuration until the resend of the reset
values arrives, and from the first window cut after that it uses them.

The minimum assertion is 4 hclk cycles (10 ns). The synchronizers on the hclk side (the
configuration acknowledge, the snapshot request and the lane status) are not reset and need two
cycles to pass their present inputs, and one more cycle clears the handshake state. The fourth
cycle is margin.

Ports in reset
~~~~~~~~~~~~~~

================================  ==========================================  ==========================
port                              lane reset, and lane not ready              AHB reset
================================  ==========================================  ==========================
smp_valid, smp_data               ignored, counted nowhere                    unaffected
llr_valid                         low within four lane_clk cycles             unaffected
llr_data                          not defined while llr_valid is low          unaffected
AHB transfers                     complete with no added wait state           ignored
ahb_hreadyout, ahb_hresp          normal                                      high, OKAY
ahb_hrdata                        normal, counters read the last snapshot     zero
================================  ==========================================  ==========================

Floorplan and clocking
----------------------

Tile
~~~~

The tile is a 2:1 rectangle at 58% utilization and stands upright, its height twice its width,
so that the block comes out nearly square and the clock path from the corner stays short. For a
cell area a (with every flop counted as its scan twin) the core width is ``sqrt(a / 0.58 / 2)``
and the height twice that. The planning figure of 45,000 cells gives about 81 x 162 um. The size
from the first synthesis replaces it and is recorded with that run.

Lane pins sit on the west and east edges at equal heights, so abutting tiles join straight
across a channel. The engines are stacked north to south, and the register-exchange arrays
form a dense column down the middle of the tile. The clock pin is in the middle of the north
edge. Tile signals use M1 to M6, and the tile's power pins are M7 straps.

Top
~~~

The top is two rows of four tiles. The north row is mirrored about the x axis, so every tile
clock pin faces the middle channel. Channels are 8 um wide, within the 10 um limit, which is
room for one row of buffers and a pair of M7 straps.

Three strips hold the top's own logic. We size each by its planned cells at 58% with the same
0.17 um^2 per cell as the tile, double it for the lanes that turn into the rows, spread it
along the 332 um of the tile rows (the 370 um width for the south strip) and round up to the
10.8 um M7 strap pitch.

========================================================  =====  ======  =======
strip                                                     cells  need    width
========================================================  =====  ======  =======
west, beside the sample pins (smp_in, win_dist)           4,600  8.1 um  10.8 um
east, beside the LLR pins (llr_reasm, cnt_bank)           5,200  9.2 um  10.8 um
south, register file at the west end (ahb_regs, cfg_cdc)  1,800  2.9 um  10.8 um
========================================================  =====  ======  =======

The south strip is set by the clock trunk and the AHB pins rather than by its cells. With the
planning tile the top is 10.8 + 4 x 81 + 3 x 8 + 10.8 = 370 um wide and
10.8 + 2 x 162 + 8 = 343 um tall. Top signals use M1 to M7, and only in the strips and channels.
M8 (horizontal) and M9 (vertical) carry power alone.

Clock
~~~~~

lane_clk enters at the southwest corner. The trunk runs east along the south strip to the middle
vertical channel, so that its buffers stay out of the distributor, then north to the middle
horizontal channel. An H-tree along that channel reaches the eight tile clock pins, with
branches to the west and east strips. With the planning tile the farthest pin is
185 + 177 + 133 = 495 um from the corner. Buffered on M7 at SS that is estimated at 250 ps, which
leaves about 345 ps of the 595 ps insertion limit for the tile's own tree and margin. The top's
own registers are balanced to the tiles' internal insertion, and skew stays within 100 ps across
tiles and top. The project's flat-timing script measures both figures, because the sign-off
command counts one level's registers at a time.

Port budgets count from the mean clock arrival at the block's port registers, as sign-off
measures them. The integration notes give the measured insertion delay, and the FFE and FEC
clocks are to be balanced to it.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS bumps on a 50 um checkerboard over the whole block are the only feed points. The
limit of 3% at 1.25 times the power-virus power is 3 / 1.25 = 2.4% at the virus power. We split
it as 0.8% inside the tile, fed at its M7 pins, and 1.6% in the top, from the bumps to the tile
pins. The tile grid is M1 and M2 rails, M5 and M6 straps and M7 pins, with a second set of M5
and M7 straps over the middle of the tile where the exchange arrays draw most current. The top
adds M7 straps in the channels and strips and M8 and M9 straps under the bumps.

The power workload is the bench run ``+test=virus``. It runs every engine at A = 122 on
alternating outer levels with noise of sigma 0.1. At that A the wrap candidates of a branch lie
3/8 apart, so no survivor settles. The model counts the exchange bits that change per engine
step (960 bits an engine).

=========  ====================
run        exchange toggle rate
=========  ====================
workload   0.051
virus      0.317
=========  ====================

Verification
------------

The testbench is self-checking and reads its stimulus and expected output from
``tests/cases``, which ``model/gen_cases.py`` writes. The model tests run with
``python3 -m pytest model``.

Case files
~~~~~~~~~~

Both files start with a comment line and skip every line that starts with ``#``. A ``.stim``
file has one command a line.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``C alpha scale enable_south enable_north``
     - Hex fields. The testbench writes CONFIG, ENABLE_SOUTH and ENABLE_NORTH with smp_valid
       low, waits for STATUS.CONFIG_BUSY low and then 40 more lane cycles. The model treats it
       as a long idle gap.
   * - ``R``
     - A lane reset of minimum length, then a wait for STATUS.LANE_READY. The model restarts
       the stream, the pointers and the history and keeps the configuration.
   * - ``B v data``
     - One lane cycle with smp_valid = v and smp_data as 38 hex digits.

A ``.exp`` file lists the expected ``llr_data`` beats in order, 63 hex digits each. ``R`` marks a
lane reset. The beats seen before it must match a prefix of the lines before it, because
windows in flight are lost, and the comparison restarts after it. A line ``K wraps errors
overruns`` (hex) follows the last beat of every segment and gives the counters once the pipeline
has drained. Before an ``R`` it applies only if the testbench lets the pipeline drain first.

Runs
~~~~

===========  ==========================================================================
run          contents
===========  ==========================================================================
workload     1,000 continuous beats, all engines, A = 64, sigma 0.2, prints throughput and latency
virus        400 beats of the power pattern above
noise        400 beats at A = 90, sigma 0.45 and SCALE 15, so most LLRs saturate
gaps         random idle beats with junk data, a stop of 150 cycles and a resume
drops        19/19 enables (no drop), then 18/20 with drops, zeros and overruns
regs         80 beats after a sparse south enable mask, with drops
cfgchange    ALPHA and SCALE changed together twice mid-stream, then the enables
lanereset    lane resets mid-traffic, with configuration changes before and after them
ahbreset     400 beats at the reset values, so an AHB reset anywhere leaves the output alone
bothreset    both resets at every ``R``, each followed by a new configuration
===========  ==========================================================================

Only continuous runs print a latency figure.

Settled cases
-------------

Five cases found after the plan was fixed are settled as follows.

* Wrap through alpha D. The channel is defined as above, and the branch metric takes the best
  wrap of the previous symbol. Stimulus comes from the precoder and the 1 + alpha D response.
* LLR polarity. A positive LLR means bit 0. The model tests carry literal expected values.
* First windows after a lane reset. The lane side is not ready until a full configuration has
  arrived after the reset.
* Reliability over all losing paths. The exchange lowers against every loser with the other
  bit, which is the max-log value.
* I/O clock reference. Port budgets count from the mean clock arrival at the port registers,
  and integration balances the FFE and FEC clocks to the measured insertion delay.
