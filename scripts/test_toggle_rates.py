"""Tests of the toggle counting in scripts/toggle_rates.py on small VCD files."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import toggle_rates  # noqa: E402

RTL = """
module mlse_top (input logic lane_clk);
  logic [3:0] count;
  always_ff @(posedge lane_clk) begin
    count <= count + 1'b1;
  end
endmodule
"""

HEADER = """$timescale 1ps $end
$scope module mlse_tb $end
$scope module dut $end
$var wire 1 ! lane_clk $end
$var wire 1 " smp_valid $end
$var wire 1 # llr_valid $end
$var reg 4 $ count $end
$upscope $end
$upscope $end
$enddefinitions $end
"""


def count_toggles(tmp_path, changes):
    rtl = tmp_path / "top.sv"
    rtl.write_text(RTL)
    vcd = tmp_path / "run.vcd"
    vcd.write_text(HEADER + "#0\n0!\n0\"\n0#\n" + "".join(
        "#%d\n1!\nb%s $\n#%d\n0!\n" % (100 * step + 50, value, 100 * step + 100)
        for step, value in enumerate(changes)))
    modules = toggle_rates.read_rtl([rtl])
    widths, counts, _, _ = toggle_rates.read_vcd(str(vcd), modules, "mlse_tb.dut", "mlse_top")
    key = (None, None, "register")
    assert widths[key] == 4
    return sum(counts[key].values())


def test_full_width_values(tmp_path):
    # 0000 -> 1111 -> 0000 -> 0101: 4 + 4 + 2 toggles
    assert count_toggles(tmp_path, ["0000", "1111", "0000", "0101"]) == 10


def test_left_extended_values(tmp_path):
    # The same values as a simulator writes them, without leading zeros. Before the reader
    # extended them, the change from 1111 to 0 counted no toggle.
    assert count_toggles(tmp_path, ["0", "1111", "0", "101"]) == 10


def test_unknown_bits_count_no_toggle(tmp_path):
    # x extends with x (x1 is xxx1), and a change from or to x is not a toggle:
    # 0000 -> xxx1 counts bit 0, xxx1 -> 0011 nothing, 0011 -> 1111 two bits.
    assert count_toggles(tmp_path, ["0000", "x1", "0011", "1111"]) == 1 + 0 + 2
