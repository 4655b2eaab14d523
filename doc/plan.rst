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
* For every source, ``Delta_s(t) = min(63, cand_s(t) - cand_s*(t))`` (6 bits, zero for the
  winner). The difference keeps the full resolution of the metrics.

The spread between path metrics never exceeds 256, so the RTL may keep them modulo
2^11 or wider and still decide and subtract exactly.

Register exchange
~~~~~~~~~~~~~~~~~

The exchange holds four rows, one per state, of 24 positions. Position p stands for window
symbol 6 + p and keeps two bits (b1, b0) with a 6-bit reliability each, in metric units. Every
row is zero at the window start. At step i, for every state t, position p and bit b, with
``w = row(s*(t))``:

* ``bit'(t, p, b) = bit(w, p, b)``.
* ``rel'(t, p, b)`` is the smallest, over all four sources s, of ``Delta_s(t)`` where the row
  of s holds the other bit value at (p, b), and of ``min(63, Delta_s(t) + rel(s, p, b))``
  where it holds the same value. The winner's own term is ``rel(w, p, b)``.

After the exchange, a payload step (6 <= i <= 29) writes position p = i - 6 of every row t with
the bits of t and reliability 63.

A row's reliability is the distance, saturated at 63, from the state's path metric to the best
path into that state whose bit at (p, b) differs. The second term of the rule (Battail's
update) carries the paths that left through a loser with the same bit and differ further back.
The first tail step settles the last position, and the remaining tail steps keep exchanging and
lowering.

Path counts and slicer
~~~~~~~~~~~~~~~~~~~~~~

Each state carries two 5-bit counts that move with its survivor,
``count'(t) = count(s*(t)) + increment``, both zero at the window start.

* The wrap count adds one when ``wrap(s*(t), t)`` is not zero, at steps 7 to 30. Those branches
  settle the wraps of payload symbols 0 to 23.
* The error count adds one when ``bm_i(s*(t), t)`` is larger than ``min_u bm_i(s*(t), u)``, at
  steps 6 to 29.

From release 1.2 on, the count compares every branch with a one-tap slicer fed back from the
branch's own source. The branch into t counts when another target u from the same source has a
smaller metric, so t is not the slicer's decision after s*(t). When several targets tie for the
smallest metric, the slicer's decision is taken as the branch's own t and nothing is counted. A
window's error count is then the number of its payload symbols on the winning path that a
symbol-by-symbol decision, fed back from that path, would have decided otherwise. Release 1.1
compared every branch with one free-running slicer instead.

Window result and LLR scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After step 35 the best state ``b`` is the one with the smallest path metric, lowest on a tie.
A final copy lowers its row once more against the four end states, with
``D(s) = min(63, pm(s) - pm(b))`` in place of ``Delta_s(t)`` and row b as the winner, so that
paths ending in the other three states count too. The lowered row gives the window result:

* the raw LLR of every bit is +q when the bit is 0 and -q when it is 1, with ``q = rel >> 2``
  (0 to 15), so a positive LLR means the bit is more likely 0 (ln P(b=0)/P(b=1)),
* the wrap count and the error count of state b.

The raw LLR is thus the max-log value ``min(15, (M' - M*) >> 2)``, where M* is the smallest sum
of ``bm`` along any path through the window and M' the smallest along the paths whose symbol at
that position has the other bit value.

The reassembly scales with the 4-bit SCALE value S in eighths and saturates once::

    mag = min(15, (|raw| S + 4) >> 3)

The output is ``-mag`` for a negative raw value and ``+mag`` otherwise, a 5-bit two's complement
value from -15 to +15. A dropped window gives 0 for all of its bits. With S = 8 the raw value
passes unchanged, so a clean level -3 symbol comes out as +15, +15.

Detection limits
~~~~~~~~~~~~~~~~

An error is a nonzero LLR of the wrong sign. A tie is an LLR of 0. Steady-state noiseless
precoded streams give no error at any A from 0 to 127 in the model (490,560 symbols at each A,
beta 0.5 and 0.9), and every symbol whose hard decision is wrong has a tie. The first symbols
after a reset follow the zero samples that stand in for the history, which no channel state
produces, so they may be wrong.

Two bands of A are ambiguous for any detector that treats the wraps as free:

* Near alpha = 1/3 (A = 40 to 45), raising every level one step modulo 8 and lowering each
  ``v_(k-1)`` by 6 moves the sample by ``2 - 6 alpha``. At A = 45 that is 0.11, inside the
  dead zone of the ``>> 2`` metric, so a rotated path costs the same as the true one.
* Near alpha = 1 (A = 120 to 127) the wrap candidates of a branch fold onto each other.

Outside those bands ties still come from the ``>> 2`` of ``bm`` and of the LLR, which hide
paths of the free-wrap model that lie only a few squared sample LSBs from the true one (5 at
A = 100). The share of symbols with a tie in at least one bit, on the same noiseless streams
(``model/limits.py limits`` with seeds 0 to 34), is:

==========  ============  ============
A           beta 0.5      beta 0.9
==========  ============  ============
0 to 12     0             0
13 to 19    12 to 17%     21 to 30%
20          under 0.1%    under 0.1%
21 to 22    0             0
24 to 26    1.5 to 3.5%   0.7 to 1.6%
27 to 30    47 to 94%     44 to 89%
31          0             4.3%
39          4.0%          3.0%
40 to 45    100%          98 to 100%
46          17%           19%
57 to 60    0             5.3 to 8.9%
69 to 71    0 to 54%      5.6 to 51%
75 to 79    0.9 to 11%    1.0 to 11%
81 to 83    16 to 22%     28 to 37%
97 to 103   50 to 100%    46 to 100%
111 to 115  0 to 0.1%     3.0 to 5.8%
118 to 127  2.2 to 100%   2.4 to 100%
==========  ============  ============

Every other A has no tie or fewer than 1%. At alpha = 1/2 the candidates m = -1 and m = +1
coincide, so the wrap sign is unknown but the wrap count is unaffected.

On a clean stream decoded correctly, the branch metric of the trellis's own symbol is the
smallest from its source or ties with it, so the error count is zero. The model gives zero on
steady-state noiseless streams at every A from 0 to 127 (7,200 payload symbols at each A, beta
of 0.5 and 0.9). The tie rule matters at A = 64, where a wrap of the previous symbol moves the
sample by exactly two levels, so ``bm(s, u)`` equals ``bm(s, u + 2)`` for every sample and
source. A slicer that broke that tie towards the lower level would count every symbol at level
+1 or +3 (36,208 of 71,880 in the model), although the trellis decodes them correctly.

The count sees only symbols that disagree with a decision fed back from the decoded path, so it
is blind wherever that decision agrees or ties with the trellis. With noise sigma 0, 0.2, 0.4
and 0.8 level units (beta 0.5, 1,440 payload symbols at each A and sigma,
``model/limits.py count``) it reads zero at every noise at A = 0 to 10 but 3, 7 and 9 (at most 6
there), at A = 16, 32, 64, 96 and 126, and at most 2 at A = 48, 80 and 112, although 20% to 77%
of the symbols at those A are decoded wrong at sigma 0.8. In the ambiguous bands a clean stream
is decoded wrong on a self-consistent path and the count stays near zero. Elsewhere the count
need not rise with the noise: at A = 55 it reads 114, 71 and 53 at sigma 0.2, 0.4 and 0.8, and
at A = 58 it reads 460, 413 and 342.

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

The window buffer holds the 36 samples and the window's A and loads in one cycle at the
capture. The read stage takes one sample a cycle and registers it less each of the twelve
scaled previous levels ``P(s, m)``. That is one subtraction per source and wrap, common to the
four targets. The branch-metric stage forms the sixteen distances, picks the wrap of each
branch and registers ``bm`` and ``m*``.

The ACS stage closes in one cycle on 11-bit modular path metrics. It compares every pair of
candidates into a state once, forming both differences side by side. The sign of ``b - a``
is the decision with ties to the lower source, and the other difference gives the size of
``a - b`` without a negation. For every state it registers:

* the one-hot winner ``s*(t)``,
* the four differences ``Delta_s(t)``, one per source, zero for the winner,
* the wrap of the surviving branch.

For each position and bit the exchange forms the four terms of the rule, one adder and a mask
each, and keeps the smallest by a tree of three compares. That is 16 adders and 12 compares for
each of the 48 bits of a position, about 25,000 cells an engine.

Beside the compare, the slicer registers ``nearest(s, t)`` for every branch, set when no other
target from s has a smaller metric (16 flags an engine, from six compares per source). The
exchange adds to the error count of t when ``nearest(s*(t), t)`` is clear.

The exchange runs one cycle behind the ACS. Its rows and path counts are clocked only on
payload and tail steps and on one final step. In the cycle after the last trellis step the ACS
compares the four path metrics pairwise, loads the best state into every winner select and the
end-state differences ``D(s)`` into every row's differences. The final step then copies the
best row, lowered once more, into every row. The result is read from row 0, with no wide
select and no result register, as the top four bits of each reliability. The rows keep it
while the next window runs its six head steps, which write no position.

At most one engine of a tile finishes in a cycle. The lane stage ORs the engines' rows and
counts together and forms the raw LLRs once per tile (+q for bit 0, -q for bit 1), in front
of the result lane register.

Every engine has three clock gates: one for the read, metric and ACS registers, one for the
window buffer, which loads only at a capture, and one for the exchange rows and counts. The
lane stage has one more for the window feedthrough, which loads only for a window that travels
on. A tile thus has 16.

============================================  ======
stage                                         cycles
============================================  ======
window buffer write, at the tile's lane edge  1
read, sample less scaled levels               1
branch metrics                                1
ACS over the window                           36
exchange, one cycle behind the ACS            1
final copy of the best row                    1
total (ENGINE_LATENCY)                        41
============================================  ======

The count runs from the cycle the window is on the engine's capture input to the cycle its
result is in row 0 with ``res_valid`` asserted.

Lanes and distribution
----------------------

Tile index is 4 row + col, with row 0 south, row 1 north, col 0 west and col 3 east. Engine e
(0 to 4) of a tile has the row round-robin index r = 4e + col and the global index
g = 5 tile + e. The engine-enable register bits are by g.

Even windows go to the south row and odd windows to the north row. Each row keeps its own
pointer over its enabled engines in the order of r.

* An engine that was sent a window fewer than 36 cycles earlier is busy, whether or not it is
  still enabled.
* The target is the first engine at or after the pointer, wrapping round, that is enabled and
  free. The window is launched to it and the pointer moves to the engine after it.
* If no enabled engine is free, the window is dropped. The pointer stays, a drop flag enters
  the row's delay line and the overrun counter counts one. A row without an enabled engine
  drops every window.

A row's windows arrive 48/25 = 1.92 cycles apart on average, so with E enabled engines each one
gets a window every 1.92 E cycles. That is at least 36 cycles for E >= 19. A window and the
19th window of its row before it end 912 symbols apart, which is at least 36 cycles of
samples, so at most 18 engines of the row are busy when a window arrives. No window is
therefore dropped while both rows have 19 or more enabled, whichever engines they are and
however often the enables change. With 18 in a row that row
drops windows even at full enable of the other.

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

The sample input register loads accepted beats through a clock gate. Behind it sit the
previous beat, whole, and the last 10 samples of the one before, which is as far back as a
36-symbol window can reach. The previous beat is cleared in reset, although it is data, because
window 0 takes its zero head symbols from it.

A counter holds the position at which the next window ends in the beat in the input register,
and the row of that window. One log shifter cuts that window from the 60 symbols of the beat
and its history. When a beat completes a pair, the second window always ends on the beat's last
symbol and is a fixed slice, so one shifter serves both rows. Each row keeps its pointer as a
mask of the engines at or after it. Each engine has a busy counter and a busy flop that is set
while the count is not zero. The counters load from a one-hot register of the last launch,
which also marks its engine busy in the cycle after the launch, so no counter sits behind the
search. The search runs twice side by side, over the free enabled engines at or after the
pointer and over all of them, and the wrap only selects one result. The launch register loads
through a clock gate.

The drop flags of both rows and the scale in force at the cut ride two delay lines of 46
stages, side by side. That is the launch register, the 41 cycles of the engine and the four
result lane registers, so a flag reaches the reassembly in the cycle in which the window's
result would. The drop flags are cleared in reset and the scale is not.

Reassembly and counters
-----------------------

Every engine and every path through the lanes has the same latency, so results reach the east
end in window order and need no reorder buffer. The scale that applies to a window is the one in
force when the window was cut, which is also when its A was taken. ALPHA and SCALE written
together therefore apply from the same window.

The reassembly concatenates the 24-symbol payloads in window order and regroups them into
25-symbol beats. Output beat b carries stream symbols 25b to 25b + 24, symbol i at
``llr_data[10i+9:10i]`` with the b1 LLR in the upper five bits. A partial beat waits for the
next window.

It has four window slots. Window m lands in slot m mod 4, so each row alternates between two
slots of its own, and it is rotated by m mod 25 symbols as it lands. Beat b
starts at symbol b mod 24 of some window n and ends in window n + 1. After the rotation every
symbol of the beat sits at its own position, or the one above it, in the slot of window n or of
window n + 1. The read side therefore needs no gearbox shifter, only a choice of two slots per
position. A beat goes out once two windows from window n on have landed.

Each slot keeps the scale of its window. A dropped window lands like any other but with scale 0,
so its LLRs come out as zeros whatever the slot held. The 50 scalers sit after the slot choice,
in front of the output register, which loads through a clock gate. This select, scaling and
saturation is the worst path of the top (see the SLVT note under the floorplan).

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

In ``func`` mode scan_en and scan_mode are held low. In ``shift`` mode scan_mode is held high,
scan_en is left free so that its own tree is timed (interface specification, "Scan enable
timing"), and both clocks run at 100 MHz. We use full scan with muxed scan flops. Every chain
stays in one clock domain and none ends on the first stage of a synchronizer. The top has 35
chains: four per tile (``4 tile + j``), 32 and 33 for the top's lane_clk flops and 34 for the
hclk flops. Scan outputs are tied low in the RTL and stitched in the flow.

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
either side ends a transfer without a mixed word. Apart from these two, the lane side's ready
flag and the reset status below, nothing crosses. After a lane reset ends, the lane side ignores
samples and stays not ready (STATUS.LANE_READY reads 0) until it has received one complete
configuration transfer.

The reset status of each side is a down flag that its own reset raises. The other side
synchronizes the flag, and that copy comes back through a second synchronizer as an echo. A
side lowers its flag once the echo is high and raises it again once the echo has fallen. After
the second such round trip it leaves the flag low, and its ends of both handshakes leave reset
once the echo has fallen again. It also holds them in reset while it sees the other side's
flag, and the register file marks a resend whenever the hclk side's ends are in reset. After
either reset both sides therefore agree, and a lane reset is answered whenever hclk next runs,
however long it was stopped.

We chose a round trip over a flag of fixed length because it needs the other clock:

* The echo rises and falls only after the other side has sampled the flag high and then low.
  While it saw the flag high it held its own ends in reset, so whatever it sends after the
  round trip starts from reset values.
* A side whose clock has not run since power-up holds random but frozen flops, and its
  synchronizer output can rise or fall but never both. The round trip cannot complete, so
  nothing that side holds is taken.
* The waiting side's own reset flushes its echo synchronizer, so a random start in that
  synchronizer cannot fake the round trip. That needs two cycles of its own clock, which both
  minimum reset lengths cover.
* The other side's copy of the flag is not flushed until that side's clock runs, and it can
  hold a random 1 from power-up. The echo then rises without the flag having crossed, and the
  first edges of the other clock flush the copy and end the round trip before the other side's
  own reset has taken hold. The round trip is therefore made twice. The second starts from a
  flushed copy, so it needs the other clock to carry the flag both ways, and by then the other
  side's reset has raised its own flag. In the power-up starts of the crossing bench, a single
  round trip let LANE_READY read 1 during the lane reset in 143 of 4,000 starts with hclk
  first. Two round trips failed none of the 12,000 starts in all three orders.

STATUS.LANE_READY is shown only while the hclk side's ends are out of reset, because until its
round trips the lane side's ready flag can be random.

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
echo synchronizer of the crossing, flushed in reset                           2
total                                                                         7
============================================================================  ======

A configuration transfer can be in flight when the reset is asserted. The round trips of the
lane side's down flag after the reset wait out every request and acknowledge from before it
(see Crossings), so the reset itself need not last a handshake, nor the round trips, which end
after it. The 33 cycles above the total are margin.

The hold after the reset is counted in lane_clk edges, edge 1 being the first after lane_rst_n
rises. The flag's first rise is made during the reset, so the lane side first lowers the flag
at edge 3 or 4, once the reset synchronizer has released it. Three more halves of a round trip
follow, each up to three hclk cycles and three lane_clk cycles through the two synchronizers and
one lane_clk edge to act. At 2.5 ns and 0.941 ns a half takes 5 to 12 lane_clk edges, so the
hold ends at edge 18 to 40.

The register file sends its word only once it has seen the flag fall for the second time, at
lane_clk edge 13 at the earliest. hclk needs two edges to take the fall and the handshake two
more to raise its request, so the request rises 7.5 ns after the fall at the earliest, just
before the eighth lane_clk edge after it. The lane side's synchronizer takes the request on
that edge and the next, the word is loaded on the third and the ready flag rises on the fourth.
The lane side is therefore ready at lane_clk edge 24 at the earliest.

AHB reset
~~~~~~~~~

``ahb_hresetn`` is timed as an AHB input and used directly as the synchronous reset of the hclk
side, so the register file accepts a transfer in the first hclk cycle after it ends. Asserted
alone, it returns every register to its reset value and clears the hclk side of both
handshakes. The lane keeps running with its present configuration until the resend of the reset
values arrives, and from the first window cut after that it uses them.

The minimum assertion is 4 hclk cycles (10 ns). The synchronizers on the hclk side (the
configuration acknowledge, the snapshot request, the lane status and the echo) are not reset
and need two cycles to pass their present inputs, and one more cycle clears the handshake
state. The fourth cycle is margin. The round trips of the hclk side's down flag end after the
reset, so they add nothing to its length.

The hold after the reset is counted in hclk edges, edge 0 being the first that samples
ahb_hresetn high. Four cycles of reset are enough for the echo to come back high, so the flag is
first lowered at edge 0, or at edge 1 if the crossings take their full three cycles. Three more
halves of a round trip follow. Each needs at least two hclk edges for the echo synchronizer and
one to act. At most it needs three lane_clk cycles, which end before the second hclk edge, then
three hclk cycles and the acting edge, 5 edges in all. The hold therefore ends at hclk edge 9
to 16. The configuration handshake leaves reset through its release state and raises the
request that carries the reset values two edges later, at hclk edge 11 at the earliest.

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

Sizes
-----

The first estimate was 28,000 cells a tile and 12,000 of the top's own, about 236,000 in all,
on 5,100 cells an engine. Synthesis at SS gives about seven times that.

========================================  ========  ===========
level                                     estimate  synthesized
========================================  ========  ===========
one engine                                5,100     39,769
tile (five engines and the lane stage)    28,000    201,019
top, own logic                            12,000    15,846
block (eight tiles and the top)           236,000   1,623,998
========================================  ========  ===========

Three things account for the difference from the estimate:

* The register exchange with the exact max-log rule takes about 33,000 cells an engine. Each of
  its 192 reliabilities takes the smallest of four sums of a difference and a masked 6-bit
  reliability, so every position and bit costs 16 adders and 12 compares, and every one of its
  960 bits sits behind a 4:1 select. The exchange of release 1.2, which lowered only against
  losers with the other bit on 4-bit differences, took about 10,000 cells, and its tile
  synthesized to 82,795 cells.
* Synthesis uses only flops that have a scan twin, and these have only an inverted output
  (``DFFHQN``), so every register costs a flop and an inverter. A tile has 10,726 registers.
* The exchange's 6-bit reliabilities add 384 flops an engine over the 4-bit ones.

``ENGINES_PER_TILE`` stays at 5, the smallest value accepted, because four engines a tile give
21.3 symbols per cycle against the 25 needed. The design is neither padded nor cut to reach a
size.

The sign-off limits plan 56,000 cells for the tile and 24,000 for the top's own logic, and the
size check allows 1.5 times that, 84,000 and 36,000. The tile's sign-off run counts about
200,000 cells with buffers and ties aside, so the tile misses the size check by about 2.4 times.
That miss and the die area that follows from it are open items.

Floorplan and clocking
----------------------

Tile
~~~~

The tile is a 2:1 rectangle at 58% utilization and stands upright, its height twice its width,
so that the block comes out nearly square and the clock path from the corner stays short. The
synthesized tile has 23,913.6 um^2 of cells once every flop is counted as its scan twin
(``DFFHQNx1`` at 1.080 um becomes ``SDFHx1`` at 1.350 um). At 58% that needs a core of
41,230 um^2. At twice the width in height the core is sqrt(41,230 / 2) = 143.58 um wide, or
143.586 um on the 0.054 um sites. A 1.08 um margin on each side gives a die of
145.746 x 291.492 um, exactly 2:1, with a core of 143.586 x 289.170 um (1,071 rows) that holds
the scan netlist at 57.6%. The outline frozen at RTL freeze, 101.844 x 203.688 um, held the
tile of release 1.2, whose exchange took a third of the cells.

=====================  ===================================================================
figure                 value
=====================  ===================================================================
die                    145.746 x 291.492 um
utilization            57.6% sized, 59.5% placed (57% to 61% allowed), 61.2% routed
cells                  213,377 routed, 10,726 registers, 16 clock gates
lane pins              480 pairs on M4, one every 0.60 um, west and east at equal heights
clock pin              M5, at the middle of the north edge
signal layers          M2 to M6
clock tree             580 SLVT buffers, 237.4 ps of insertion in the SS view
=====================  ===================================================================

For global placement the engines are fenced in bands of 57.8 um, stacked north to south with
engine 0 at the north, so the lanes cross every engine. The lane stage and the capture decode
stay in a 6 um strip at the east pins and a 1.08 um strip at the west pins. The fences are
removed after global placement so that repair buffers go where they are needed.

Signals route on M2 to M6. A router wire on M1 left a patch beside a cell's V0 that breaks the
kit's V0 width rule, so M1 holds only the cells' pins. The tile's power pins are M7 straps.

Top
~~~

The top is two rows of four tiles. The north row is mirrored about the x axis, so every tile
clock pin faces the channel between the rows. A tile must sit on the site grid with its lane
pins on the top's tracks, or the macro placer shifts it. The two grids meet every 0.432 um
across, so the column pitch is the multiple of 0.432 um nearest to the tile width plus 8 um,
356 x 0.432 = 153.792 um, which leaves 8.046 um channels between the columns. The channel
between the rows is the width up to 10 um nearest to 8 um at which the mirrored north row lands
on its M4 tracks, 8.208 um. Both are within the 10 um limit.

Three strips hold the top's own logic. Each is first sized from the synthesized area of its
units (flops as scan twins) at 58%, doubled for the buffers of the lanes that turn into the
rows and spread along the tile rows (415 um when the strips were sized), then rounded up to
the 10.8 um M7 strap pitch. The side strips had to be widened for routing.

=================================================  ===========  ==============  =======
strip                                              area (um^2)  width by area   built
=================================================  ===========  ==============  =======
west, beside the sample pins (smp_in, win_dist)    858          7.1 um          21.6 um
east, beside the LLR pins (llr_reasm, cnt_bank)    1,285        10.7 um         32.4 um
south, west end (ahb_regs, cfg_cdc, reset sync)    230          4 um            10.8 um
=================================================  ===========  ==============  =======

The south strip's figure is its logic at 58% under the first column alone.

The east strip carries the result lanes of both rows (502 bits) and the 251 LLR outputs along
its length besides the reassembly. A trial global route overflowed it by up to 3.7 times at
16.2 um. At 10.8 um west and 21.6 um east the global route nearly closed, but the detailed route
left over 63,000 violations in the middle third of both side strips, where the sample and LLR
buses, spread over the full height of their edges, meet their registers under the via stacks of
the M7 straps. With 10.8 um more on each side (21.6 um west, 32.4 um east) the global route has
no overflow and the detailed route no violation. The south strip is set by the clock trunk that runs
along it, not by its cells.

The die follows from the strips, tiles and channels:

* width 21.6 + 4 x 145.746 + 3 x 8.046 + 32.4 = 661.122 um,
* height 10.8 + 2 x 291.492 + 8.208 = 601.992 um, rounded up to 2,230 rows of 0.27 um, which
  is 602.100 um.

The outline frozen at RTL freeze was 485.028 x 426.330 um, on the tile of release 1.2.

At placement the top has 20,139 cells of its own, and its strips are filled to 7.7% (west),
7.5% (east) and 4.6% (south). The routed top meets setup and hold in both modes against the
routed tile's views (figures in the README's status table, from sign-off). Top signals use M1
to M7, and only in the strips and channels. M8 (horizontal) and M9 (vertical) carry power
alone.

The reassembly's output select and scaling missed the clock by 53 ps in synthesis, and with
LVT and RVT alone repair ended anywhere from +9.5 ps to -110.4 ps on that path from one
placement to the next. Repair at the top may therefore use SLVT cells. The final check of the
routed top counts 4,558 SLVT cells of 26,210 (17.4%), within the 25% cap, and the tile uses
SLVT only in its clock tree.

Clock
~~~~~

lane_clk enters at the southwest corner (x = 10.8 um on the south edge). A trunk of SLVT
``BUFx12f`` cells runs east along the middle of the south strip to the channel between the
second and third columns, so that its buffers stay out of the distributor, and north up that
channel to the middle of the channel between the rows. There a root drives one branch point
for each half of the die, both SLVT ``BUFx16f`` because each drives two to five loads. Each
branch drives an SLVT leaf buffer between the two clock pins of a tile column, and two LVT
taps for the top's own logic, one for its registers and one for its clock gates. Trunk nets
reach no register or tile pin and are routed on M6 and M7. The trees below the taps are LVT,
because RVT buffers there let groups balanced at SS part by 35 ps at FF.

The farthest tile pin is about 314 + 306 + 231 = 851 um from the entry, against 610 um on the
outline of release 1.2. The trunk takes about 310 ps to the farthest pin, which leaves the
tile's own tree about 285 ps of the 595 ps limit, and the tree takes about 240 ps. Both are
SLVT for that reason. With LVT trunk buffers and the tree builder's own RVT cells the two took
about 355 and 360 ps (``runs/release13_clock.rst``). The tile's tree is built from SLVT
buffers (``BUFx4`` to ``BUFx24``), which are the tile's only SLVT cells.

The top's registers are balanced to the tiles' mean arrival by delay buffers ahead of the taps
and the clock gates. These stand in the channel between the rows, and the first of each chain,
a ``BUFx6f``, drives the long wire into its gate or tap, because a clock gate's setup time grows
with the slew at its clock pin. The project's flat-timing script measures the insertion delay
and the skew across both levels, because the sign-off command counts one level's registers at
a time. The integration notes give the measured figures (section "Clock").

Port budgets count from the mean clock arrival at the block's port registers, as sign-off
measures them. The FFE and FEC clocks are to be balanced to the arrivals that the integration
notes give.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS bumps on a 50 um checkerboard over the whole block are the only feed points. The
limit of 3% at 1.25 times the power-virus power is 3 / 1.25 = 2.4% at the virus power. We split
it as 0.8% inside the tile, fed at its M7 pins, and 1.6% in the top, from the bumps to the tile
pins, because the drops of the two levels add.

The tile grid has M1 and M2 rails, M5 straps every 2.7 um, M6 straps every 5.4 um and M7
straps every 5.4 um, which are the tile's power pins (26 VDD and 27 VSS). The rails are 18 nm wide, so
most of the drop lies along them between via stacks, and the M5 pitch keeps every cell within
1.35 um of a stack. The top has M1 and M2 rails and 0.544 um M7 straps every 2.7 um in the
strips and channels, the last of the west strip against the first tile column. Pairs of 2 um
M8 and M9 straps cross the whole block and meet the tiles' M7 pins. The sign-off drop run
feeds each tile's current at one node on the middle line of its M7 pins, and nearly all of the
drop there lies in the tile pins between that node and the nearest straps of its net. Eleven
pairs of 0.48 um M8 straps at a 1.04 um pitch therefore run along each row's middle line, with
a strap of each net 20 nm from the line, so that every tile pin meets a strap of its net every
1.04 um for 5.5 um on either side of the node. On the grid alone with the tiles at 84.7 mW
(``make grid-drop``) this gives 1.34% on VDD and 1.35% on VSS, where one pair gave 1.59% and
1.62%. The 182 bumps have a column over each side strip
and feed the grid at 1,296 points on the M9 straps. The pads of the first and last bump rows
overhang the die by 6.95 um, and only their part over the die feeds the grid.

The power workload is the bench run ``+test=virus``. It runs every engine at A = 127 with
noise of sigma 0.5 and SCALE 15 for 1,500 beats. At that A the three wrap candidates of every
branch lie within one sample LSB, so the noise sets the wrap and no survivor settles. The LLRs
then stay small, so each window's symbols are drawn from 64 tries for the most changed bits in
the reassembly's output register and window slot. The virus toggles every register group at
least as often as the workload (``make activity``, ``runs/activity.rst``). In the sign-off runs
of the clean ``make signoff`` build of commit 7ee9f68 (``runs/release13_signoff.rst``) it draws
82.14 mW a tile and 673.8 mW for the block at TT.

Those runs give these static drops:

=====  ==============  ==============  ==================================================
rail   tile (0.8%)     top (1.6%)      worst point
=====  ==============  ==============  ==================================================
VDD    0.145%          1.30%           tile: a clock buffer at (44.2, 206.3) um; top: the
                                       node feeding tile 7 (9.12 mV)
VSS    0.157%          1.31%           tile: a clock buffer at (55.8, 213.6) um; top: the
                                       node feeding tile 2 (9.19 mV)
=====  ==============  ==============  ==================================================

At 1.25 times the virus power the two levels add to 1.81% on VDD and 1.84% on VSS, under 3%.

Verification
------------

The testbench is self-checking and reads its stimulus and expected output from
``tests/cases``, which ``model/gen_cases.py`` writes. The plusarg ``+cases=DIR`` points both
testbenches at another folder, such as the case files of another checkout. The model tests run
with ``python3 -m pytest model``.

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
   * - ``E enable_south enable_north``
     - Hex fields. The testbench writes the one enable register that changes and plays the
       next lines meanwhile. The configuration handshake must be idle, as it is after a C
       line, and the next lines must be idle until the value is in force on the lane
       (interface specification, "Timing of the crossings"), or the testbench fails. The
       model applies the new enables from the next window.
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
virus        1,500 beats of the power pattern above
noise        400 beats at A = 90, sigma 0.45 and SCALE 15, so most LLRs saturate
soft         2,000 beats at A = 30 and 100 with heavy noise, then A = 10, with the counters polled
gaps         random idle beats with junk data, a stop of 150 cycles and a resume
drops        19/19 enables (no drop), then 18/20 with drops, zeros and overruns
regs         the register tests, the literal polarity case, then 80 beats after a sparse south
             enable mask, with drops and the counters polled
cfgchange    ALPHA and SCALE changed together twice mid-stream, then the enables
lanereset    lane resets mid-traffic, with configuration changes before and after them
ahbreset     400 beats at the reset values, so an AHB reset anywhere leaves the output alone,
             then four minimum AHB resets at SCALE 3 that bound when the reset values load
bothreset    both resets at every ``R``, each followed by a new configuration
unmerged     200 beats at A = 112, windows drawn so that the final lowering changes an LLR
enables      19 enabled engines a row, the disabled one changed while windows are in flight at
             full rate, once with the south pointer on the engine that is switched off
hclkstop     a lane reset while hclk is stopped, then hclk runs again and the lane must recover
hclkoff      power-up from random register values with hclk idle: the lane must stay not ready
             through a lane reset and a stream, until hclk runs and the AHB reset has acted
laneoff      power-up from random register values with lane_clk idle: STATUS must read 0x2 and
             the counts 0 after an AHB reset, until the lane runs
maxlog       200 beats at A = 80, sigma 0.1, every window drawn so that bit 4 of end state 1's
             difference decides an LLR in the final lowering, five such windows an engine
shrink       each row in turn cut to the five engines of one tile in a gap of 20 idle cycles,
             while the engines of the last 36 cycles are busy, so the drops depend on the
             engines that the pointer took before the gap
===========  ==========================================================================

The sign-off command takes at most twelve runs a bench, so a run may name several tests, with
both resets between them. Every run but workload and virus starts with hclkoff or laneoff,
which gives ten power-up states. In the ahbreset run's last part, no window whose last beat is
sampled before the third lane edge after hclk edge 9 (counted from the first edge that samples
ahb_hresetn high) may carry the reset values, and every window whose last beat comes more than
53 ns after the rise must.

Only continuous runs print a latency figure. The workload run measures 51 cycles and 25.0
symbols per cycle. Every run but workload and virus has a seed of its own and
starts from random register values. The design's assertions are switched off until both resets
have been held for their minimum length, because the lane checks read registers that are
random until then.

The soft run is there for the exchange. At A = 30 (sigma 0.7) and A = 100 (sigma 0.5) all three
losers into a state often lie within 60 of the winner, so every rank of the exchange lowers,
and A = 10 (sigma 0.35) spreads the reliabilities over most of 0 to 15. Each segment gives every
engine about 20 windows, enough to catch a lowering fault in one rank of one engine. While it
runs the testbench reads the counters over AHB, and every snapshot must only rise and stay
within the segment's final figures.

The regs run holds the polarity case. Noiseless levels at A = 0 settle every reliability at 15,
so the expected LLRs are written out literally: level -3 (bits 00) gives +15, +15, level -1 (01)
gives +15, -15, level +1 (11) gives -15, -15 and level +3 (10) gives -15, +15 at SCALE 8.
After six of the twelve beats SCALE changes to 3, and the windows cut from then on give 6 in
place of 15.

Tile testbench
~~~~~~~~~~~~~~

The tile has a testbench of its own, ``tb/tile_tb.sv``, which is the tile's sign-off bench.
It drives only the tile's ports, with scan_en and scan_mode low, and compares every cycle of
both lanes against ``tests/cases/tile_*``, which ``model/gen_tile_cases.py`` writes from the
model. The top's testbench tests the tile in place as before.

A ``tile_*.stim`` file gives the lanes' inputs cycle by cycle. Cycle 0 is the first cycle
after the testbench's own reset of 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - line
     - meaning
   * - ``I n``
     - n idle cycles. The window fields carry random data with win_in_valid low.
   * - ``R n``
     - n cycles with rst_n low and both lanes idle.
   * - ``W hops engine alpha samples``
     - One cycle with a window on win_in (hex fields).
   * - ``P llr wraps errors``
     - One cycle with a result on res_in.
   * - ``B hops engine alpha samples llr wraps errors``
     - One cycle with both.
   * - ``X reset wvalid hops engine alpha samples rvalid llr wraps errors``
     - Any cycle, with rst_n low where reset is 1.

A ``tile_*.exp`` file lists every output in cycle order. ``F cycle hops engine alpha samples``
is a window on win_out, ``E cycle llr wraps errors`` a result of the tile's own engines on
res_out and ``T cycle llr wraps errors`` a result passed through from res_in. The testbench
fails on any of these that is missing, late, early or different, and on a valid output in any
other cycle. The rules behind the expected cycles are:

* A window with hops h other than 0 in cycle c leaves in cycle c + 1 with hops h - 1 and the
  other fields unchanged. A window with hops 0 is not forwarded, and its result leaves in
  cycle c + 42 (ENGINE_LATENCY and the result lane register).
* A result on res_in in cycle c leaves unchanged in cycle c + 1. The result lane carries zeros
  in every empty slot, because the next tile ORs its own result into it.
* The tile registers rst_n, so its logic is in reset in every cycle after one with rst_n low.
  Inputs in such a cycle are not taken, and work in flight is lost. Nothing leaves after a
  reset until new input arrives.
* An engine is captured again 36 cycles after its last capture at the earliest, and an engine
  result never meets a result on res_in. The generator keeps to both, and the design's
  assertions check them.

==========  ===============================================================================
run         contents
==========  ===============================================================================
workload    400 windows of the top's workload, each engine captured every 36 cycles, prints
            3.333 symbols per cycle (5 x 24 / 36) and the latency of 42 cycles
virus       the lanes of tile 0 in the top's virus run at the same spacing, over its 1,744 ns
noise       every window of the top's noise run
soft        every fourth window of the top's soft run, about 35 an engine at each A
unmerged    every window of the top's unmerged run, no engine captured again at once
alpha       240 windows with a new A each, among them noiseless ones at A = 0 and 127
clean       100 noiseless windows cut from one stream at A = 115, every error count 0
columns     the lanes of tile 1 in the top's cfgchange run and of tile 7 in its drops run
resets      resets of 1 to 40 cycles into busy lanes, with input in the cycle rst_n falls
            and in the first two cycles after it rises, from random register values
gaps        single windows of every hop count and engine, then full lanes, then sparse ones
maxlog      29 windows on engine 3 that expose a misordered compare in the exchange's high
            pair at the last position, then the worked max-log window (A = 20) on every engine
==========  ===============================================================================

Windows and results for other tiles fill the free cycles of every run but virus. The virus run
holds the window fields between windows, as the distributor's launch register does, and its
res_in stays idle, so the tile's power is that of its place in the top.

Other checks
~~~~~~~~~~~~

* ``make xcheck`` starts every register of the top unknown in the four-state simulator and
  fails if a control output is still unknown after reset. ``make bench-4state`` plays every run
  of the testbench the same way.
* ``make scan-tile`` and ``make scan-top`` shift every chain of the placed netlists in the
  four-state simulator with the kit's cell models, with scan_en and scan_mode at 1 and both
  clocks at 10 ns. Each chain gets a walking one and then random bits. Its length is the number
  of edges until the first known bit comes out, and from then on every bit must come out in
  order, inverted on an odd length because ``SDFH`` has only ``QN``. A wrong bit, an unknown bit
  after the first known one or no known bit within as many cycles as there are scan flops
  fails the chain, and the lengths must add up to the scan flops in the netlist. The tile's
  four chains have 2,184 flops each. The top's 35 chains hold 73,043 flops, with 1,462, 1,463
  and 230 in chains 32, 33 and 34. CI runs ``scan-tile``. From release 1.2 the ECO's 80 new
  registers take the chain slots of the 10 removed slicer registers, so the tile's chains have
  2,247, 2,191, 2,184 and 2,184 flops.
* ``make flat-timing`` reads the top's and the tile's final netlists flat, with the tile's SPEF
  under each of the eight instances, in both modes at SS and FF. It fails on a negative setup
  or hold slack, an insertion delay of 595 ps or more, or skew over 100 ps.
* The floorplan checks hold the placed tile and top to their utilization, aspect, pin sides,
  channels, layers, SLVT share and chains, and CI proves the placed tile equal to its RTL.

Settled cases
-------------

Five cases found after the plan was fixed are settled as follows.

* Wrap through alpha D. The channel is defined as above, and the branch metric takes the best
  wrap of the previous symbol. Stimulus comes from the precoder and the 1 + alpha D response.
* LLR polarity. A positive LLR means bit 0. The model tests and the polarity case of the regs
  run carry literal expected values.
* First windows after a lane reset. The lane side is not ready until a full configuration has
  arrived after the reset.
* Reliability over all losing paths. The exchange lowers against every loser, with Battail's
  update for a loser with the same bit, and once more against the end states, on differences
  of full resolution, which is the max-log value.
* I/O clock reference. Port budgets count from the mean clock arrival at the port registers,
  and integration balances the FFE and FEC clocks to that arrival, which the integration notes
  give for each corner.

RTL freeze
----------

The RTL is frozen from this revision on. Both levels have been synthesized, placed and routed
on it. The outlines that go with it are:

==========  ======================  =====================================================
level       outline                 from
==========  ======================  =====================================================
mlse_tile   101.844 x 203.688 um    58% of the scan netlist, 2:1 standing upright
mlse_top    485.028 x 426.330 um    two rows of four tiles, the strips and the channels
==========  ======================  =====================================================

From now on an RTL change needs a reason from a run report, a review finding or a failing test,
and its commit names that reason. A change asked for as an ECO leaves the frozen RTL and scripts
alone. Its RTL or test change is a patch in ``eco/`` that make applies to a copy, so that make
still rebuilds the frozen database. Coverage joins the checks that CI runs on every landing
from the freeze on.
