Kaveri-MLSE integration notes
=============================

These notes are for the chip team that places Kaveri-MLSE next to the FFE and the FEC decoder
of its lane. The ports, registers and reset behaviour are specified in the Kaveri-MLSE
interface specification, and the arithmetic in the Kaveri-MLSE detector specification.

Views
-----

``make handoff`` collects the views of both levels under ``build/handoff/``:

=============  ===============================================  ===============================================
view           mlse_top                                         mlse_tile
=============  ===============================================  ===============================================
GDS            ``mlse_top.gds`` (tiles included)                ``mlse_tile.gds``
LEF            ``mlse_top.lef`` (abstract)                      ``mlse_tile.lef`` (abstract)
Liberty        ``mlse_top_{ss,tt,ff}.lib``                      ``mlse_tile_{ss,tt,ff}.lib``
netlist        ``mlse_top.v`` (tiles as instances)              ``mlse_tile.v``
SPEF           ``mlse_top_{ss,tt,ff}.spef``                     ``mlse_tile_{ss,tt,ff}.spef``
SDC            ``mlse_top_func.sdc``, ``mlse_top_shift.sdc``    ``mlse_tile_func.sdc``, ``mlse_tile_shift.sdc``
=============  ===============================================  ===============================================

The kit has one set of extraction rules, so the SPEF of each corner holds the same
parasitics. The hand-off also holds the four-state activity of the whole top over the power
virus (``activity/mlse_top_virus.vcd.gz``), the IR maps of both levels before and after the
grid change (``ir_maps/``), the register map (``register_map.rst``) and ``MANIFEST.rst``,
which names each file, what made it and the commit.

Each Liberty view is written in a session with only its own corner loaded, from the constraints
without their ``set_driving_cell`` lines, so that the driver of the clock port is not counted
into every arc.

Clock
-----

The lane clock enters at the southwest corner of the block and reaches every register of the
block through one scripted trunk. It is measured flat, on the extracted netlists of the top and
all eight tiles (``make flat-timing`` in the clean ``make signoff`` build of commit 7ee9f68,
run record ``runs/release13_signoff.rst``; the trunk's design in ``runs/release13_clock.rst``):

==========================  ==========  ==========
figure                      SS          FF
==========================  ==========  ==========
insertion delay, latest     558.5 ps    396.5 ps
arrival range at registers  510.2 to    353.3 to
                            558.5 ps    396.5 ps
skew, tiles and top         48.2 ps     43.2 ps
==========================  ==========  ==========

The top's sign-off run of the same build measures the mean clock arrival at the block's port
registers:

==========  ===============  ==========  ==========  ==========
clock       port registers   SS          TT          FF
==========  ===============  ==========  ==========  ==========
lane_clk    406              565.1 ps    453.5 ps    392.0 ps
hclk        223              89.6 ps     67.2 ps     55.2 ps
==========  ===============  ==========  ==========  ==========

Port budgets (425 ps into ``smp_*``, 470 ps before the edge on ``llr_*``, 1.0 ns on ``ahb_*``)
count from the mean clock arrival at the block's port registers, not from the clock pin. The
FFE's launching registers and the FEC decoder's capturing registers must therefore be clocked
at the same phase as the block's port registers, which is the mean arrival above at each
corner. A FEC decoder clocked near the phase of the block's corner entry would lose about
565 ps at SS, more than its whole 470 ps budget. This is the usual balancing of a hardened block's clock into the
chip's tree.

``hclk`` is asynchronous to the lane clock and enters on the south edge beside the AHB pins.
The AHB budgets count from the mean arrival at the register file.

Release 1.3
-----------

Release 1.3 lays the block out again from RTL with these changes that integration sees:

* The LLRs are the max-log values. Release 1.2's were larger than that on about a fifth of
  the bits, never smaller, so an FEC decoder tuned to release 1.2 sees smaller magnitudes and
  more LLRs of 0 (detector specification, "Detection limits"). The ports, the register map,
  the reset values, the latency (51 cycles) and the throughput are unchanged.
* ERROR_COUNT is blind at A = 0 to 10, at the multiples of 16 and at most of A = 120 to 127,
  and elsewhere it need not rise with the noise, so firmware must not read it as a channel
  figure at every A (interface specification, "Counters and snapshots").
* The crossing holds each side's handshake ends in reset for two round trips of its down flag
  through the other side. LANE_READY rises within 61 ns of the later of the two resets ending
  (60 ns from lane_rst_n in release 1.2), and a lane reset while hclk is stopped is answered
  when hclk runs again. Each reset must be asserted by the time its clock first runs
  (interface specification, "Resets").
* scan_en is timed in shift mode: the top takes it 2.0 ns after the mean clock arrival, and its
  earliest change is at that arrival (interface specification, "Scan enable timing").
* The lane clock reaches the registers through an SLVT trunk and SLVT tile trees, so its
  arrival at the port registers differs from release 1.1's. The FFE and FEC clocks must be
  balanced again to the figures under "Clock".

The tile's outline grows to 145.746 x 291.492 um and the top's to 661.122 x 602.100 um, with
182 bumps on the 50 um checkerboard. The tile has 10,726 registers, and its only SLVT cells are
the buffers of its clock tree.

Resets
------

``lane_rst_n`` needs no timing: it passes a two-flop synchronizer. It must be held for at least
40 lane clock cycles. After it ends, the block ignores samples until the register file has sent
it a complete configuration (``STATUS.LANE_READY``), which takes a few tens of lane cycles.
``ahb_hresetn`` is an ordinary AHB input, timed with the other AHB inputs. An AHB transfer
never waits on the lane side, so a lane held in reset never stalls the fabric.

Floorplan and pins
------------------

The samples enter on the west edge (beside the FFE), the LLRs leave on the east edge (towards
the FEC decoder), and the AHB, scan and clock pins are on the south edge, with ``lane_clk`` at
the southwest corner. Signals use M1 to M7. M8 and M9 carry only the supply.

Supply
------

VDD and VSS bumps sit on a 50 um checkerboard over the whole block and are its only feed
points. The block's own grid ends in M9 straps under them, 2 um wide in pairs eight to a bump
pitch. The feed points that sign-off uses (648 a net, on the M9 straps under the bump pads) are
generated from the grid by ``scripts/bumps.py``. On the power-virus run the block draws
673.8 mW at TT (82.14 mW in each tile) in the sign-off runs of the clean ``make signoff`` build
of commit 7ee9f68 (run record ``runs/release13_signoff.rst``). The static drop limit is 3% per
rail at 1.25 times the power-virus power, shared between the levels as 0.8% in the tile and
1.6% in the top, because their drops add.

Test
----

Scan is full scan with muxed scan flops. ``scan_in[4t+j]`` and ``scan_out[4t+j]`` are chain j
of tile t (2,681 or 2,682 flops each), chains 32 and 33 hold the top's lane-clock registers
(1,502 each) and chain 34 its ``hclk`` registers (231). Shift mode holds ``scan_mode`` at 1
with both clocks at 10 ns, and ``scan_en`` is timed in it (interface specification, "Scan
enable timing"). The scan flops have only an inverting output, so data comes out of a chain of
odd length inverted.
