Kaveri-MLSE interface specification
===================================

Kaveri-MLSE has two clock domains at its boundary. The lane side takes 25 samples a cycle on
``lane_clk`` from the FFE and hands 25 symbols of LLRs a cycle to the FEC decoder on the same
clock. The register file is an AHB-Lite slave on ``hclk``, which is asynchronous to the lane.
Configuration reaches the lane, and counter values come back, only through two request and
acknowledge handshakes with held data. The arithmetic and the cycle behaviour behind the ports
are in the Kaveri-MLSE detector specification.

Clocks and port timing
----------------------

==========  =========================  ==========  ==================================
clock       func                       shift       entry
==========  =========================  ==========  ==================================
lane_clk    0.941176 ns (1.0625 GHz)   10 ns       southwest corner
hclk        2.5 ns (400 MHz)           10 ns       south edge, beside the AHB pins
==========  =========================  ==========  ==================================

Port budgets count from the mean clock arrival at the block's port registers, not from the
clock pin. An input budget is the latest arrival after the launching edge, and the block has
the rest of the period. An output budget is the time that the receiver needs before the next
edge. The earliest arrival is 0 ps on every port in both modes. The integration notes give the
mean clock arrival at the port registers, and the FFE and FEC clocks are balanced to it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 44 18

   * - port
     - bits
     - dir
     - clock
     - description
     - budget
   * - lane_clk
     - 1
     - in
     -
     - Lane clock.
     -
   * - lane_rst_n
     - 1
     - in
     - none
     - Lane reset from the PHY, active low and asynchronous. A two-flop synchronizer on
       lane_clk takes it, and it is then applied synchronously.
     - one lane_clk period to the synchronizer, no hold check
   * - smp_valid
     - 1
     - in
     - lane_clk
     - The beat on smp_data carries 25 samples.
     - 425 ps in
   * - smp_data
     - 150
     - in
     - lane_clk
     - Sample i (0 earliest) at ``[6i+5:6i]``.
     - 425 ps in
   * - llr_valid
     - 1
     - out
     - lane_clk
     - The beat on llr_data carries the LLRs of 25 symbols.
     - 470 ps out
   * - llr_data
     - 250
     - out
     - lane_clk
     - Symbol i (0 earliest) at ``[10i+9:10i]``, b1 in the upper five bits.
     - 470 ps out
   * - hclk
     - 1
     - in
     -
     - AHB clock.
     -
   * - ahb_hresetn
     - 1
     - in
     - hclk
     - AHB reset, active low, used directly as the synchronous reset of the hclk side.
     - 1.0 ns in
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - 1, 12, 2, 1, 3, 32, 1
     - in
     - hclk
     - AHB-Lite slave inputs. hready is the bus's, hsel selects this block.
     - 1.0 ns in
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - 1, 1, 32
     - out
     - hclk
     - AHB-Lite slave outputs.
     - 1.0 ns out
   * - scan_en
     - 1
     - in
     - both
     - Shift enable, and the test enable of every clock gate. Low in func.
     - 2.0 ns in (shift)
   * - scan_mode
     - 1
     - in
     - both
     - High in shift, low in func.
     - 2.0 ns in (shift)
   * - scan_in, scan_out
     - 35, 35
     - in, out
     - both
     - Chain ``4 tile + j`` runs through tile ``tile``, chains 32 and 33 hold the top's lane_clk
       flops and chain 34 its hclk flops. scan_out is tied low in the RTL and stitched in the
       flow.
     - 2.0 ns in and out (shift)

Samples and LLRs
~~~~~~~~~~~~~~~~

A sample is 6-bit two's complement with an LSB of 1/8, so the PAM4 levels -3, -1, +1 and +3
are -24, -8, 8 and 24. Only beats with smp_valid high carry samples, and the
first accepted sample after a lane reset is stream symbol 0. Output beat b carries stream
symbols 25b to 25b + 24.

Each LLR is 5-bit two's complement from -15 to +15. -16 never appears. A positive LLR means
that the bit is more likely 0. For example, a clean symbol at level -3 (bits 00) at SCALE 8
gives +15 for both bits, so its field reads ``0x1EF``. A dropped window gives 0 for all of its
bits.

Tile ports
----------

The tile has no identity pins and no configuration ports. ALPHA rides the window lane, and the
scaling is done in the top. Lane inputs arrive 285 ps after the mean clock arrival at the
tile's registers, and lane outputs leave 706 ps for the channel and the next tile.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 52 18

   * - port
     - bits
     - dir
     - description
     - budget
   * - lane_clk
     - 1
     - in
     - Clock pin at the middle of the north edge.
     -
   * - rst_n
     - 1
     - in
     - Synchronized lane reset from the top, registered at the tile's edge before use.
     - 470 ps in
   * - win_in_valid
     - 1
     - in
     - A window is on the lane.
     - 285 ps in
   * - win_in_hops
     - 2
     - in
     - Tiles still to pass. The tile captures the window when this is 0.
     - 285 ps in
   * - win_in_engine
     - 3
     - in
     - Target engine e (0 to 4) of the capturing tile.
     - 285 ps in
   * - win_in_alpha
     - 7
     - in
     - ALPHA of the window.
     - 285 ps in
   * - win_in_samples
     - 216
     - in
     - Window symbol j at ``[6j+5:6j]``, j = 0 first.
     - 285 ps in
   * - win_out_valid, win_out_hops, win_out_engine, win_out_alpha, win_out_samples
     - 1, 2, 3, 7, 216
     - out
     - Feedthrough register of the window lane. Hops is decremented, and valid is kept only
       where hops was not zero, so a captured window goes no further.
     - 706 ps out
   * - res_in_valid
     - 1
     - in
     - A result is on the lane.
     - 285 ps in
   * - res_in_llr
     - 240
     - in
     - Position p at ``[10p+9:10p]`` as {raw LLR b1, raw LLR b0}, before scaling.
     - 285 ps in
   * - res_in_wraps, res_in_errors
     - 5, 5
     - in
     - Wrap count and error count of the window.
     - 285 ps in
   * - res_out_valid, res_out_llr, res_out_wraps, res_out_errors
     - 1, 240, 5, 5
     - out
     - Result lane register. The tile's own finished result fills a cycle in which
       res_in_valid is low.
     - 706 ps out
   * - scan_en
     - 1
     - in
     - As at the top.
     - 3.0 ns in (shift)
   * - scan_mode
     - 1
     - in
     - As at the top. Nothing in the tile reads it.
     - 2.0 ns in (shift)
   * - scan_in, scan_out
     - 4, 4
     - in, out
     - The tile's four chains, all on lane_clk.
     - 2.0 ns in and out (shift)

Scan enable timing
------------------

scan_en is timed in shift mode only. Functional mode holds scan_en at 0 by case analysis, and
at the top scan_mode as well. Shift mode holds the top's scan_mode at 1 and leaves scan_en
free, so that its tree is timed at 10 ns, for setup and hold, into the SE pin of every scan flop
and the test enable of every clock gate. Nothing in the tile reads scan_mode, so the tile's
constraints leave it alone.

The top's tree gets 1.0 ns of the period to bring scan_en from the top's pin to the tile pins,
so the tile takes it 3.0 ns after its own mean clock arrival. The tile's tree has the rest of
the period. At the top the budget counts against both clocks, because scan_en reaches registers
and clock gates of both.

=========  ======  ========  =================================================================
pin        latest  earliest  counted from
=========  ======  ========  =================================================================
top        2.0 ns  0 ps      mean arrival of lane_clk, and of hclk, at the top's registers
tile       3.0 ns  0 ps      mean arrival of lane_clk at the tile's registers
=========  ======  ========  =================================================================

The earliest change is 0 ps after the mean clock arrival, as on every other port. The
integration notes give, for each corner, the mean arrivals of lane_clk and of hclk at the top's
port registers. The driver of scan_en is clocked at lane_clk's arrival, the later of the two, or
holds scan_en that long after the clock edge at the pins, and its latest change counts from
hclk's arrival, the earlier one. Inside the block, the top's tree must not bring scan_en to a tile pin
before the mean clock arrival at that tile's registers. The tile's timing view keeps the setup
and hold arcs of scan_en, so the top's shift mode checks the two shares together.

Registers
---------

The register file decodes ``ahb_haddr[11:0]`` as 32-bit registers at word addresses. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 14 51

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4D4C5345
     - "MLSE" in ASCII.
   * - 0x004
     - CONFIG
     - RW
     - 0x00000800
     - [6:0] ALPHA, the value A with alpha = A/128. [11:8] SCALE, the LLR factor S in
       eighths (8 is 1.0, 0 gives all-zero LLRs).
   * - 0x008
     - ENABLE_SOUTH
     - RW
     - 0x000FFFFF
     - [19:0] enables of engines g = 0 to 19 (tiles 0 to 3), bit g.
   * - 0x00C
     - ENABLE_NORTH
     - RW
     - 0x000FFFFF
     - [19:0] enables of engines g = 20 to 39 (tiles 4 to 7), bit g - 20.
   * - 0x010
     - STATUS
     - RO
     - see below
     - [0] LANE_READY, [1] CONFIG_BUSY, [2] SNAPSHOT_VALID.
   * - 0x014
     - COUNTER_CLEAR
     - WO
     - reads 0
     - Writing 1 to [0] clears the three lane counters. Writing 0 does nothing.
   * - 0x020
     - WRAP_COUNT
     - RO
     - 0
     - Wraps in the newest snapshot.
   * - 0x024
     - ERROR_COUNT
     - RO
     - 0
     - Payload symbols on the decoded paths that a one-tap slicer fed back from the path decides
       otherwise, in the newest snapshot (from release 1.2).
   * - 0x028
     - OVERRUN_COUNT
     - RO
     - 0
     - Dropped windows in the newest snapshot.

Engine e (0 to 4) of tile t has the global index g = 5t + e, where t = 4 row + col with row 0
south and col 0 west. Engine 2 of tile 5 (north row, col 1) is g = 27, bit 7 of ENABLE_NORTH.

The STATUS bits are:

* LANE_READY is the lane side's ready flag through a synchronizer, so it follows the lane by up
  to three hclk cycles. It reads 0 while the crossing holds the hclk side's ends in reset (see
  Resets). The lane side is ready once it has loaded a configuration since its last reset.
* CONFIG_BUSY is 1 while a written value has not yet reached the lane side, and while either
  reset is being answered. When a STATUS read returns CONFIG_BUSY = 0, every value written
  before that read is in force on the lane side. It reads 1 after ahb_hresetn until the reset
  values have been sent.
* SNAPSHOT_VALID is 1 once a counter snapshot has arrived since the last AHB reset. While it
  is 0 the three count registers read 0.

The bits are sampled on hclk, so in the first three hclk cycles after hclk has been stopped
they can still show the state from before the stop.

AHB-Lite transfers
------------------

A transfer is taken in its address phase when ahb_hsel, ahb_htrans[1] (NONSEQ or SEQ) and
ahb_hready are all high. Byte lanes are little-endian. hsize 0 writes the byte that
``haddr[1:0]`` selects, hsize 1 the halfword that ``haddr[1]`` selects, and hsize 2 the word.
A read returns the whole word whatever its size.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - transfer
     - response
     - effect
   * - mapped address, hsize 0 to 2, aligned
     - OKAY, no wait state
     - A write updates the register at the end of its data phase. A read returns the register
       in its data phase.
   * - write to ID, STATUS or a count register
     - OKAY, no wait state
     - None.
   * - hsize 3 to 7
     - ERROR
     - None.
   * - unmapped address (0x018, 0x01C, 0x02C to 0xFFC)
     - ERROR
     - None.
   * - halfword at an odd address, word not on a 4-byte boundary
     - ERROR
     - None.
   * - IDLE or BUSY, or hsel low
     - OKAY, no wait state
     - None.

ERROR takes two cycles. In the first, ahb_hreadyout is low and ahb_hresp high, and in the
second both are high. An address phase in the first cycle is not taken, because hready is low. One in the
second cycle is taken as usual. ahb_hreadyout is never low otherwise, so no transfer waits on
the lane side. ahb_hrdata is 0 outside the data phase of an OKAY read.

Configuration transfer
----------------------

Every OKAY write to CONFIG, ENABLE_SOUTH or ENABLE_NORTH, and every COUNTER_CLEAR write with
bit 0 set, makes the register file send a new word. The word holds ALPHA, SCALE, both enable
registers and the counter clear as they are when it is sent. The lane side loads the whole word
in one lane_clk cycle. Windows cut after the load use the new ALPHA, SCALE and enables, and
windows cut before it keep the ALPHA and SCALE they were cut with. ALPHA and SCALE that travel
in one word therefore apply from the same window. A clear in the word reaches the counters in
the cycle after the load.

The word needs both clocks running. If lane_clk stops, writes still complete and CONFIG_BUSY
stays 1.

Counters and snapshots
----------------------

The lane side keeps three 32-bit counters. They saturate at 0xFFFFFFFF and hold that value
until they are cleared.

* WRAP_COUNT adds the wrap count of every window result that leaves the result lanes.
* ERROR_COUNT adds its error count.

From release 1.2 a window's error count is the number of its payload symbols on the decoded path
whose branch metric is larger than the smallest from the same previous state, that is the
symbols that a one-tap slicer fed back from the decoded path would have decided otherwise. A
tie never counts. On a clean stream decoded correctly the count is zero. The count is blind at
some A: it stays at or near zero at A = 0 to 10, at the multiples of 16 and at most of A = 120
to 127, whatever the noise, because there the trellis and the slicer agree or tie. Elsewhere
it need not rise with the noise (detector specification, "Detection limits"). Release 1.1 compared every symbol with a free-running slicer, which disagreed with the
trellis on most symbols of a clean stream for A above 28.
* OVERRUN_COUNT adds one for every dropped window when its drop flag reaches the reassembly.

Up to two results and two drops, one of each per row, are counted in a cycle. A lane reset
clears the counters, and so does COUNTER_CLEAR. The lane side captures all three counters in
one cycle and sends them whenever its handshake is idle. Once SNAPSHOT_VALID is 1, the count
registers always hold one complete snapshot.

Timing of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

The bounds come from counting cycles through the handshakes, with up to three receiving cycles
for each synchronizer and one for each register that acts on its output. The reset rows are
long because each reset's hold (see Resets) sends a down flag twice around the other clock. A
round trip of the hclk side's flag costs up to 6 lane_clk and 8 hclk cycles, and one of the
lane side's flag up to 6 hclk and 8 lane_clk cycles. ``make crossing-timing`` simulates the
register file and the crossing with random clock phases, and fails if any trial exceeds a
bound. In that simulation the first stage of every synchronizer takes or misses at random a
change that came less than one lane period before its edge, because a crossing path may take
that long. The simulated column gives the worst figures of 32,000 trials.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - event
     - bound
     - simulated
   * - written value in force on the lane, from the end of the write's data phase, handshake
       idle (CONFIG_BUSY has read 0 since the last write, and no reset has ended since)
     - 7 ns
     - 6.3 ns
   * - the same behind a transfer in flight
     - 34 ns
     - 26.3 ns
   * - CONFIG_BUSY low, from the end of the last write's data phase
     - 58 ns
     - 42.7 ns
   * - CONFIG_BUSY low, from lane_rst_n rising
     - 67 ns
     - 49.6 ns
   * - interval between snapshots
     - 30 ns
     - 22.6 ns
   * - counters captured to snapshot readable
     - 10 ns
     - 8.5 ns
   * - LANE_READY high, from the later of lane_rst_n and ahb_hresetn rising
     - 61 ns
     - 45.0 ns
   * - reset values in force on the lane, from ahb_hresetn rising
     - 53 ns
     - 41.3 ns
   * - SNAPSHOT_VALID high, from the later of ahb_hresetn rising and the end of the lane side's
       hold after a lane reset (see Resets)
     - 49 ns
     - 37.5 ns

Once no result or drop has reached the counters for 48 lane_clk cycles (45 ns), the count
registers hold the final values.

Resets
------

Each reset is synchronous in its own domain and needs its clock running. lane_rst_n passes a
two-flop synchronizer first. ahb_hresetn is timed as an AHB input and used directly, so the
register file takes a transfer whose address phase is in the first hclk cycle after it rises.
Both must be asserted after power-up, each by the time its clock first runs, because a side
whose clock has run without a reset cannot be told from one that has been reset.

The minimum assertion is 40 lane_clk cycles (37.6 ns) for lane_rst_n and 4 hclk cycles (10 ns)
for ahb_hresetn, as the detector specification derives them. Inside the crossing, each side
raises a down flag at its own reset, and the other side sends the flag back. The first side
lowers the flag when it sees it come back high and raises it again when it sees it come back
low, and it holds its ends of both handshakes in reset until this round trip has been made
twice. The other side holds its ends in reset for as long as it sees the flag. A reset of
either side therefore closes both handshakes without a mixed word, and the register file sends
its values again when both ends are released.

With both clocks running at their func periods, the holds end, and the first request and the
ready flag rise, at the edges below. hclk edges are counted from the first edge that samples
ahb_hresetn high as edge 0, and lane_clk edges from the first edge after lane_rst_n rises as
edge 1. ``make crossing-timing`` fails if it sees an edge outside the derived range, and the
simulated column gives what its 32,000 trials saw.

==============================================  ========  ========  =========
event                                           clock     derived   simulated
==============================================  ========  ========  =========
hclk side's hold ends                           hclk      9 to 16   9 to 12
hclk side raises the request for reset values   hclk      from 11   from 11
lane side's hold ends                           lane_clk  18 to 40  19 to 30
lane side's ready flag rises                    lane_clk  from 24   from 26
==============================================  ========  ========  =========

The lane side is therefore never ready before lane_clk edge 24, and samples up to that edge are
always ignored. While the other side's clock is stopped, a hold lasts until that clock runs
again.

hclk may stop between transfers. The lane side runs on, and a lane reset during the stop is
answered when hclk runs again, with LANE_READY high within 59 ns of the first hclk edge after
the stop (40.2 ns simulated).

Either side may leave reset while the other's clock has not yet run since power-up. It then
takes nothing from the other side until that side has been clocked and reset, so LANE_READY
and SNAPSHOT_VALID stay 0 until then. ``make crossing-timing`` checks this from 2,400 random
power-up states of the crossing, the register file and the synchronizers, with both clocks at
10 ns and both resets at their minimum length. hclk starts first in a third of them (lane_clk
up to 600 ns later), lane_clk first in a third, and both together in the rest. A start fails
if LANE_READY reads 1 before the lane side has loaded the reset values since lane_rst_n rose,
if CONFIG_BUSY reads 0 before that load, or if SNAPSHOT_VALID reads 1 with counts captured
before either reset ended.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - lane_rst_n alone
     - ahb_hresetn alone
   * - register file
     - Keeps every value. Writes made meanwhile are sent after the reset.
     - Every register returns to its reset value. A COUNTER_CLEAR not yet sent is dropped.
   * - lane configuration
     - Kept, and confirmed by the resend.
     - Kept until the reset values arrive, then replaced by them.
   * - lane counters
     - Cleared.
     - Unaffected.
   * - count registers
     - Keep the last snapshot. New snapshots restart from the cleared counters.
     - SNAPSHOT_VALID is cleared and the count registers read 0 until the next snapshot.
   * - STATUS
     - LANE_READY 0 and CONFIG_BUSY 1 until the resend has been loaded.
     - CONFIG_BUSY 1 until the reset values are sent.
   * - datapath
     - Windows in flight are lost. LLRs restart with window 0 of the new stream.
     - Unaffected.

With both resets together each side does what its own reset does. The order in which they are
released is free.

Ports during reset
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - port
     - lane_rst_n, and until the lane side is ready
     - ahb_hresetn
   * - smp_valid, smp_data
     - Ignored. The samples are not counted as stream symbols.
     - Unaffected.
   * - llr_valid
     - Low within four lane_clk cycles of the assertion, until the first beat of the new
       stream.
     - Unaffected.
   * - llr_data
     - Not defined while llr_valid is low.
     - Unaffected.
   * - AHB transfers
     - Complete with no added wait state.
     - Ignored.
   * - ahb_hreadyout, ahb_hresp
     - As for any transfer.
     - High, and OKAY.
   * - ahb_hrdata
     - As for any transfer. The count registers read the last snapshot.
     - Zero.
   * - scan_out
     - Low in the RTL.
     - Low in the RTL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Write to CONFIG or an enable register while a configuration transfer is in flight.
     - The register takes the value at once, and a read returns it. The word in flight is
       loaded first, and a new word with the value follows when its handshake closes.
       CONFIG_BUSY stays 1 until then.
   * - Several writes before one word is sent.
     - The lane loads only the values held when the word is sent, so it may never see an
       intermediate value. It never sees a value before one written earlier.
   * - Write, then read of the same register in the next transfer.
     - The read returns the new value.
   * - Read of a count register while the lane counts.
     - The newest complete snapshot. A snapshot that arrives in the read's data phase is seen
       by the next read.
   * - Reads of WRAP_COUNT, ERROR_COUNT and OVERRUN_COUNT one after another.
     - Each is complete, but they can come from different snapshots. Reads that must agree are
       made while the lane is idle.
   * - COUNTER_CLEAR and an increment reaching the counters in the same lane_clk cycle.
     - The clear wins and the counter reads 0. Increments from the next cycle are counted.
   * - COUNTER_CLEAR while a configuration transfer is in flight.
     - The clear goes with the next word.
   * - COUNTER_CLEAR written twice before a word is sent.
     - One clear.
   * - COUNTER_CLEAR while lane_rst_n is asserted.
     - The reset has already cleared the counters. The clear goes with the resend, which is
       loaded before the lane side is ready, so it changes nothing.
   * - Engine enables changed while windows are in flight.
     - Launched windows finish and their results come out as usual. The new enables apply from
       the first window cut after the load.
   * - Any AHB access while lane_rst_n is asserted or the lane side is not ready.
     - Completes as usual, with no added wait state. STATUS shows LANE_READY 0 and
       CONFIG_BUSY 1.
   * - lane_rst_n asserted during a configuration transfer or a snapshot.
     - The transfer ends. The lane side becomes ready only on the resend, and the count
       registers keep the last complete snapshot.
   * - ahb_hresetn asserted during a configuration transfer.
     - The transfer ends. The lane may have loaded the word in flight, which is complete
       either way, and the reset values follow.
   * - ahb_hresetn asserted during a snapshot.
     - The snapshot is dropped and SNAPSHOT_VALID is cleared. If lane_clk is stopped across the
       reset, the snapshot in flight is still dropped, because the hclk side takes none until
       the lane side has seen the reset.
   * - AHB transfer while ahb_hresetn is low.
     - Ignored, with ahb_hreadyout high and OKAY.
   * - AHB transfer in the first hclk cycle after ahb_hresetn rises.
     - Taken as usual.
   * - AHB transfer in the first cycle after lane_rst_n rises.
     - Taken as usual. The lane side is still not ready.
   * - Samples in the first lane_clk cycles after lane_rst_n rises.
     - Ignored until the lane side is ready. The first sample after that is stream symbol 0.
