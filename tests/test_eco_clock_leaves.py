import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from eco_netlist import Cell, Model, read_netlist  # noqa: E402
from eco_patch import clock_leaves  # noqa: E402


def cell(name, inputs, outputs, clocks=(), next_state=None, clock_gate=False):
    made = Cell(name)
    made.inputs = list(inputs)
    made.outputs = dict(outputs)
    made.clocks = set(clocks)
    made.next_state = next_state
    made.sequential = bool(next_state) or clock_gate
    made.clock_gate = clock_gate
    return made


CELLS = {
    "BUF": cell("BUF", ["A"], {"Y": "A"}),
    "INV": cell("INV", ["A"], {"Y": "!A"}),
    "AND": cell("AND", ["A", "B"], {"Y": "A * B"}),
    "DFF": cell("DFF", ["CLK", "D"], {"QN": "IQN"}, clocks=["CLK"], next_state="!D"),
    "ICG": cell("ICG", ["CLK", "ENA", "SE"], {"GCLK": None}, clocks=["CLK"], clock_gate=True),
}

# a root buffer, two leaves of flops (one with a clock gate beside them), a leaf behind an inverter,
# a gated branch, and a net that also feeds logic
NETLIST = """
module top (clk, en, d, q);
  input clk, en, d;
  output q;
  wire root, leaf_a, leaf_b, inverted, gated, mixed;
  BUF root_buffer (.A(clk), .Y(root));
  BUF leaf_buffer_a (.A(root), .Y(leaf_a));
  BUF leaf_buffer_b (.A(root), .Y(leaf_b));
  INV clock_inverter (.A(root), .Y(inverted));
  BUF mixed_buffer (.A(root), .Y(mixed));
  DFF flop_a1 (.CLK(leaf_a), .D(d), .QN(q));
  DFF flop_a2 (.CLK(leaf_a), .D(d));
  ICG gate (.CLK(leaf_b), .ENA(en), .SE(1'b0), .GCLK(gated));
  DFF flop_b (.CLK(leaf_b), .D(d));
  DFF flop_gated (.CLK(gated), .D(d));
  DFF flop_inverted (.CLK(inverted), .D(d));
  DFF flop_mixed (.CLK(mixed), .D(d));
  AND logic_on_clock (.A(mixed), .B(d));
endmodule
"""


class ClockLeaves(unittest.TestCase):
    def setUp(self):
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(NETLIST)
        self.model = Model(read_netlist(handle.name), CELLS, {})
        Path(handle.name).unlink()

    def test_leaves_of_the_port(self):
        leaves = clock_leaves(self.model, "clk")
        self.assertEqual(sorted(leaves), ["leaf_a", "leaf_b"])
        self.assertEqual(leaves["leaf_a"][0], ("leaf_buffer_a", "Y"))
        self.assertEqual(sorted(leaves["leaf_b"][1]), ["flop_b", "gate"])

    def test_no_leaf_from_a_data_port(self):
        self.assertEqual(clock_leaves(self.model, "d"), {})


if __name__ == "__main__":
    unittest.main()
