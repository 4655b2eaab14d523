Scan shift simulation
=====================

Every flop of the tile and of the top is an ``SDFH`` scan flop. The tile threads them into
four chains, and the top into 35. Chains 0 to 31 of the top pass through the tiles
(``scan_in[4t+j]`` to ``scan_out[4t+j]`` is chain j of tile t), 32 and 33 hold the top's own
``lane_clk`` flops and 34 its ``hclk`` flops. ``make scan-tile`` and ``make scan-top`` shift
every chain of the placed netlists in the four-state simulator with the PDK's cell models,
with ``scan_en`` and ``scan_mode`` held at 1 and both clocks at 10 ns. At the top the tiles run
from the tile's own placed netlist, so that the top's chains really pass through them. CI runs
``scan-tile``.

How a chain is judged
---------------------

- Every flop starts unknown. Each chain gets a stream of its own: a walking one, at a phase
  that differs from chain to chain, over the first 32 bits, then random bits.
- The length of a chain is the number of rising edges until the first known bit reaches its
  ``scan_out``.
- From then on every bit must come out in the order it went in, inverted when the length is
  odd, because ``SDFH`` has only ``QN``. At least 96 bits after the first are compared.
- A chain fails on a wrong bit, on an unknown bit after the first known one, or when no known
  bit comes out within as many cycles as the netlist has scan flops.
- The lengths must add up to the ``SDFH`` cells in the netlist, counted through the tile
  instances at the top. A flop left off every chain fails the run this way.

Results
-------

The lengths agree with those that the stitching stages printed.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Length
     - Scan flops
     - Result
     - Run time
   * - tile
     - ``build/mlse_tile/7_placed.v``
     - 0 to 3
     - 2184 each
     - 8,736
     - pass
     - 4 s
   * - top
     - ``build/mlse_top/8_placed.v`` with the tile's
     - 0 to 31
     - 2184 each
     - 73,043 (8 x 8,736 + 3,155)
     - pass
     - 6 s
   * -
     -
     - 32
     - 1462
     -
     - pass
     -
   * -
     -
     - 33
     - 1463
     -
     - pass
     -
   * -
     -
     - 34
     - 230
     -
     - pass
     -

The end of the top's run::

    SCAN chain 32: length 1462, 819 bits in order
    SCAN chain 33: length 1463, 818 bits in order
    SCAN chain 34: length 230, 2051 bits in order
    SCAN PASS: 35 chains, 73043 flops

Bad inputs
----------

The check ran on three scratch copies of the tile's netlist under ``build/scan/bad``, with
``tests/scan/shift.tcl`` called as ``make scan-tile`` calls it. Each failed as it should.

.. list-table::
   :header-rows: 1

   * - Change to the netlist
     - Result
   * - ``SI`` of ``g_engine[0].u_engine.u_exchange.reliability[593]`` and of
       ``g_engine[3].u_engine.u_exchange.reliability[635]`` swapped
     - chains 2 and 3 fail (lengths 2958 and 1410, 35 and 812 wrong bits)
   * - ``SI`` of ``g_engine[1].u_engine.u_exchange.survivor_bit[42]`` left open
     - chain 2 broken, 6,552 of 8,736 flops on chains
   * - an inverter added in front of one ``SI`` pin
     - chain 3 fails, all 97 bits wrong

The swapped links gave::

    SCAN chain 2: length 2958, FAILED with 35 wrong and 0 unknown bits
    SCAN chain 3: length 1410, FAILED with 812 wrong and 0 unknown bits
    SCAN FAIL: 2 of 4 chains failed, 8736 of 8736 scan flops on chains
    scan shift: FAILED, see build/scan/bad/swapped/shift.log

and the open link::

    SCAN chain 2: BROKEN, no known bit came out in 8833 cycles
    SCAN chains hold 6552 flops, the netlist has 8736 scan flops
    SCAN FAIL: 1 of 4 chains failed, 6552 of 8736 scan flops on chains

Notes
-----

- The flow's platform has behavioural models of the RVT cells only. The run-time copy under
  ``build/scan`` repeats them under the LVT and SLVT names, and gives every flop output 10 ps
  of delay so that unequal clock branches in a zero-delay simulation cannot let a bit skip a
  flop. The placed netlists also passed without that delay. It is there for the netlists
  after the clock tree.
- The netlists are the placed ones. The routed netlists replace them through
  ``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST``, and the top's placement was still changing
  when this ran.

What was not checked
--------------------

- Two flops of one chain that trade places leave the chain whole, so the order inside a chain
  cannot be seen at the ports and is not checked.
- The simulation has no timing. Hold on the shift paths is left to sign-off in shift mode.
- Capture mode and the clock gates' functional enables are not simulated.
