import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from eco_netlist import Cell, Model, read_netlist  # noqa: E402
from eco_patch import chain_clock, chain_link, works_as  # noqa: E402


def cell(name, inputs, outputs, clocks=(), next_state=None):
    made = Cell(name)
    made.inputs = list(inputs)
    made.outputs = dict(outputs)
    made.clocks = set(clocks)
    made.next_state = next_state
    made.sequential = bool(next_state)
    return made


CELLS = {
    "BUF": cell("BUF", ["A"], {"Y": "A"}),
    "AND": cell("AND", ["A", "B"], {"Y": "A * B"}),
    "DFF": cell("DFF", ["CLK", "D"], {"QN": "IQN"}, clocks=["CLK"], next_state="!D"),
    "SDF": cell("SDF", ["CLK", "D", "SE", "SI"], {"QN": "IQN"}, clocks=["CLK"],
                next_state="(!D * !SE) + (!D * !SI) + (SE * !SI)"),
    # takes its scan input with the enable low, so it is no plain flop there
    "SDF_SWAPPED": cell("SDF_SWAPPED", ["CLK", "D", "SE", "SI"], {"QN": "IQN"}, clocks=["CLK"],
                        next_state="(!SI * !SE) + (!SI * !D) + (SE * !D)"),
    "DFF_Q": cell("DFF_Q", ["CLK", "D"], {"Q": "IQ"}, clocks=["CLK"], next_state="D"),
}

# chain a -> b, with spare_one tapping the scan input of b and spare_two tapping that of c behind a
# hold buffer; c's scan input is also read by logic
NETLIST = """
module top (clk, scan_en, scan_in, d, scan_out, y);
  input clk, scan_en, scan_in, d;
  output scan_out, y;
  wire a_q, b_q, c_si, c_q, low;
  SDF a (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(a_q));
  SDF b (.CLK(clk), .D(d), .SE(scan_en), .SI(a_q), .QN(b_q));
  BUF hold (.A(b_q), .Y(c_si));
  SDF c (.CLK(clk), .D(d), .SE(scan_en), .SI(c_si), .QN(c_q));
  AND reader (.A(b_q), .B(d), .Y(y));
  BUF port_buffer (.A(c_q), .Y(scan_out));
  SDF spare_one (.CLK(low), .D(low), .SE(scan_en), .SI(a_q));
  SDF spare_two (.CLK(low), .D(low), .SE(scan_en), .SI(b_q));
  SDF spare_lone (.CLK(low), .D(low), .SE(scan_en), .SI(d));
endmodule
"""


class ChainThread(unittest.TestCase):
    def setUp(self):
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(NETLIST)
        self.model = Model(read_netlist(handle.name), CELLS, {})

    def test_link_is_the_next_flop(self):
        self.assertEqual(chain_link(self.model, CELLS, "a_q", "spare_*"), ("pin", "b", "SI"))

    def test_link_through_a_hold_buffer(self):
        self.assertEqual(chain_link(self.model, CELLS, "b_q", "spare_*"), ("pin", "hold", "A"))

    def test_last_link_is_the_port_buffer(self):
        self.assertEqual(chain_link(self.model, CELLS, "c_q", "spare_*"), ("pin", "port_buffer", "A"))

    def test_no_link_off_the_chain(self):
        self.assertIsNone(chain_link(self.model, CELLS, "d", "spare_*"))

    def test_spare_works_as_plain_flop(self):
        self.assertTrue(works_as(CELLS["SDF"], CELLS["DFF"], "QN"))

    def test_scan_input_taken_with_enable_low(self):
        self.assertFalse(works_as(CELLS["SDF_SWAPPED"], CELLS["DFF"], "QN"))

    def test_other_output(self):
        self.assertFalse(works_as(CELLS["SDF"], CELLS["DFF_Q"], "Q"))


def gate_cell():
    made = cell("ICG", ["CLK", "ENA"], {"GCLK": "CLK * ENA"}, clocks=["CLK"], next_state="ENA")
    made.clock_gate = True
    return made


# two chains: one on clk behind a clock gate, one on clk2; a spare taps each
TWO_CLOCKS = """
module top (clk, clk2, en, scan_en, scan_in, scan_in2, d);
  input clk, clk2, en, scan_en, scan_in, scan_in2, d;
  wire gclk, p_q, q_q, r_q, low;
  ICG gate (.CLK(clk), .ENA(en), .GCLK(gclk));
  SDF p (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in), .QN(p_q));
  SDF q (.CLK(gclk), .D(d), .SE(scan_en), .SI(p_q), .QN(q_q));
  SDF r (.CLK(clk2), .D(d), .SE(scan_en), .SI(scan_in2), .QN(r_q));
  SDF spare_gated (.CLK(low), .D(low), .SE(scan_en), .SI(p_q));
  SDF spare_other (.CLK(low), .D(low), .SE(scan_en), .SI(r_q));
  SDF spare_head (.CLK(low), .D(low), .SE(scan_en), .SI(scan_in2));
endmodule
"""


class ChainClock(unittest.TestCase):
    def setUp(self):
        self.cells = dict(CELLS, ICG=gate_cell())
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(TWO_CLOCKS)
        self.model = Model(read_netlist(handle.name), self.cells, {})

    def test_chain_behind_a_clock_gate(self):
        self.assertEqual(chain_clock(self.model, self.cells, "p_q", "spare_*"), "clk")

    def test_chain_of_the_other_clock(self):
        self.assertEqual(chain_clock(self.model, self.cells, "r_q", "spare_*"), "clk2")

    def test_tap_at_the_head_of_a_chain(self):
        self.assertEqual(chain_clock(self.model, self.cells, "scan_in2", "spare_*"), "clk2")


if __name__ == "__main__":
    unittest.main()
