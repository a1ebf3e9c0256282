# Flat timing and clock tree tests

import os
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent / "timing"
STA = os.environ.get("STA", "sta")

# The small netlists need any Liberty of the kit's cells and SRAM at the corner
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
KIT_LIBERTY = {
    "slow": [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
             KIT / "sg13g2_sram" / "lib" / f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib",
             KIT / "sg13g2_sram" / "lib" / f"{SRAM}_fast_1p32V_m55C.lib"],
}

# Four delay cells in front of the second lane's clock
LATE_CLOCK = """  wire late_clock;
  wire [2:0] delayed;
  sg13g2_dlygate4sd3_1 delay0 (.A(lane_clock), .X(delayed[0]));
  sg13g2_dlygate4sd3_1 delay1 (.A(delayed[0]), .X(delayed[1]));
  sg13g2_dlygate4sd3_1 delay2 (.A(delayed[1]), .X(delayed[2]));
  sg13g2_dlygate4sd3_1 delay3 (.A(delayed[2]), .X(late_clock));
  small_lane u_lane1 (.clk(late_clock),"""


def run_script(script, prefix, **settings):
    environment = dict(os.environ, PERIOD="5", TOP="small_top", LANES="u_lane0 u_lane1",
                       TOP_NETLIST=str(HERE / "top.v"), LANE_NETLIST=str(HERE / "lane.v"),
                       TOP_SPEF=str(HERE / "top.spef"), LANE_SPEF=str(HERE / "lane.spef"),
                       SDC=str(HERE / "small.sdc"))
    environment.update({name: str(value) for name, value in settings.items()})
    if "LIBERTY" not in settings and environment.get("CORNER") in KIT_LIBERTY:
        environment["LIBERTY"] = " ".join(str(path) for path in KIT_LIBERTY[environment["CORNER"]])
    command = [STA, "-no_init", "-exit", str(ROOT / "scripts" / script)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)
    lines = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    print("\n".join(lines))
    return result.returncode, "\n".join(lines)


class TimingChecks(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        top = (HERE / "top.v").read_text()
        self.assertIn("  small_lane u_lane1 (.clk(lane_clock),", top)
        self.late_top = Path(self.folder.name) / "late_top.v"
        self.late_top.write_text(top.replace("  small_lane u_lane1 (.clk(lane_clock),", LATE_CLOCK))

    def test_flat_timing(self):
        # Pass both corners, then fail hold with the second lane's clock late
        for corner in ("slow", "fast"):
            code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER=corner)
            self.assertEqual(code, 0)
            self.assertIn(f"PASS func {corner}", output)
        code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER="fast", TOP_NETLIST=self.late_top)
        self.assertNotEqual(code, 0)
        self.assertIn("func fast has negative slack", output)

    def test_flat_timing_links_lanes(self):
        # Fail when the lanes stay unlinked
        empty = Path(self.folder.name) / "empty.v"
        empty.write_text("module unrelated (a);\n  input a;\nendmodule\n")
        code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER="slow", LANE_NETLIST=empty)
        self.assertNotEqual(code, 0)

    def test_flat_timing_missing_spef(self):
        code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER="slow", LANE_SPEF="missing.spef")
        self.assertNotEqual(code, 0)
        self.assertIn("missing LANE_SPEF", output)

    def test_flat_timing_liberty(self):
        # Fail with a Liberty file that is missing, and with none named
        code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER="slow", LIBERTY="missing.lib")
        self.assertNotEqual(code, 0)
        self.assertIn("missing LIBERTY file missing.lib", output)
        code, output = run_script("flat_timing.tcl", "flat_timing", MODE="func", CORNER="slow", LIBERTY="")
        self.assertNotEqual(code, 0)
        self.assertIn("set LIBERTY", output)

    def test_clock_tree_liberty(self):
        # Fail with a Liberty file that is missing, and with none named
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="slow", INSERTION_LIMIT=5.1, LIBERTY="missing.lib")
        self.assertNotEqual(code, 0)
        self.assertIn("missing LIBERTY file missing.lib", output)
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="slow", INSERTION_LIMIT=5.1, LIBERTY="")
        self.assertNotEqual(code, 0)
        self.assertIn("set LIBERTY", output)

    def test_clock_tree(self):
        # Pass at both corners, then fail skew with the second lane's clock late
        for corner in ("slow", "fast"):
            code, output = run_script("clock_tree.tcl", "clock_tree", CORNER=corner, INSERTION_LIMIT=5.1, SKEW_LIMIT=0.7, LANE_PIN_LIMIT=3.1)
            self.assertEqual(code, 0)
            self.assertIn(f"PASS small_top", output)
        self.assertIn("skew 0.060 ns", output)
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="slow", INSERTION_LIMIT=5.1, SKEW_LIMIT=0.7)
        self.assertIn("skew 0.141 ns", output)
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="slow", INSERTION_LIMIT=5.1, SKEW_LIMIT=0.7, TOP_NETLIST=self.late_top)
        self.assertNotEqual(code, 0)
        self.assertIn("skew over the limit", output)

    def test_clock_tree_lane_pin(self):
        # Fail the lane pin arrival with the second lane's clock late
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="slow", INSERTION_LIMIT=5.1, LANE_PIN_LIMIT=0.5, TOP_NETLIST=self.late_top)
        self.assertNotEqual(code, 0)
        self.assertIn("lane clk pin arrival", output)
        self.assertIn("at u_lane1", output)
        self.assertIn("lane pin arrival over the limit", output)

    def test_clock_tree_corner(self):
        # Fail a corner that the script doesn't know
        code, output = run_script("clock_tree.tcl", "clock_tree", CORNER="typical", INSERTION_LIMIT=5.1)
        self.assertNotEqual(code, 0)
        self.assertIn("neither slow nor fast", output)

    def test_clock_tree_lane_alone(self):
        # Pass the lane alone, then fail its insertion delay and skew behind the delay cells
        lane = dict(TOP="small_lane", TOP_NETLIST=HERE / "lane.v", TOP_SPEF=HERE / "lane.spef", LANES="", CORNER="slow", INSERTION_LIMIT=2.0, SKEW_LIMIT=0.4)
        code, output = run_script("clock_tree.tcl", "clock_tree", **lane)
        self.assertEqual(code, 0)
        late_lane = Path(self.folder.name) / "late_lane.v"
        text = (HERE / "lane.v").read_text()
        late_lane.write_text(text.replace(".CLK(gated)", ".CLK(late)").replace(
            "endmodule", "  wire [3:0] late_chain;\n"
            + "".join(f"  sg13g2_dlygate4sd3_1 delay{index} (.A({'gated' if index == 0 else f'late_chain[{index - 1}]'}), .X(late_chain[{index}]));\n" for index in range(4))
            + "  wire late;\n  sg13g2_buf_1 last (.A(late_chain[3]), .X(late));\nendmodule"))
        lane["TOP_NETLIST"] = late_lane
        code, output = run_script("clock_tree.tcl", "clock_tree", **lane)
        self.assertNotEqual(code, 0)
        self.assertIn("insertion delay and skew over the limit", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
