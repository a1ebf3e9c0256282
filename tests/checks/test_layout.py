# Layout check tests

import os
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent / "layout"
OPENROAD = os.environ.get("OPENROAD", "openroad")
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"
LEFS = ["--lef", str(KIT_LEF / "sg13g2_tech.lef"), "--lef", str(KIT_LEF / "sg13g2_stdcell.lef")]


def run_script(script, *arguments):
    command = [OPENROAD, "-python", "-exit", str(ROOT / "scripts" / script), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.startswith(Path(script).stem)]
    print("\n".join(lines))
    return result.returncode, "\n".join(lines)


def with_components(text, lines):
    # Add components and correct their count
    head, tail = text.split("END COMPONENTS")
    count = int(head.split("COMPONENTS ")[1].split()[0])
    head = head.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + len(lines)} ;")
    return head + "".join(line + "\n" for line in lines) + "END COMPONENTS" + tail


class LayoutChecks(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.floorplan = (HERE / "floorplan.def").read_text()

    def write(self, name, text):
        path = Path(self.folder.name) / name
        path.write_text(text)
        return path

    def test_utilization(self):
        # Pass at 51% and fail at 59%
        good = self.write("good.def", self.floorplan)
        code, output = run_script("utilization.py", "small", "--floorplan", good, "--final", good, *LEFS, "--target", 52)
        self.assertEqual(code, 0)
        self.assertIn("51.00%", output)
        extra = [f"- extra{index} sg13g2_nand2_1 + PLACED ( {30000 + 1920 * index} 0 ) N ;" for index in range(4)]
        dense = self.write("dense.def", with_components(self.floorplan, extra))
        code, output = run_script("utilization.py", "small", "--floorplan", dense, "--final", good, *LEFS, "--target", 52)
        self.assertNotEqual(code, 0)
        self.assertIn("59.00%", output)

    def test_utilization_missing_layout(self):
        good = self.write("good.def", self.floorplan)
        code, output = run_script("utilization.py", "small", "--floorplan", good, "--final", "missing.odb", *LEFS)
        self.assertNotEqual(code, 0)
        self.assertIn("missing layout", output)

    def judge_hold_buffers(self, one, another):
        # Pass with the buffers in one, fail once another is added
        good = self.write("good.def", with_components(self.floorplan, one))
        code, output = run_script("hold_buffers.py", "small", good, *LEFS)
        self.assertEqual(code, 0)
        self.assertIn("1 hold buffers", output)
        bad = self.write("bad.def", with_components(self.floorplan, one + [another]))
        code, output = run_script("hold_buffers.py", "small", bad, *LEFS)
        self.assertNotEqual(code, 0)
        self.assertIn("2 hold buffers", output)

    def test_hold_buffers(self):
        # Pass with one buffer, fail with two, and never count a look-alike name
        self.judge_hold_buffers([
            "- u_core/hold17 sg13g2_dlygate4sd3_1 + PLACED ( 30000 0 ) N ;",
            "- u_core/holder sg13g2_dlygate4sd3_1 + PLACED ( 30000 3780 ) FS ;",
        ], "- hold18 sg13g2_dlygate4sd3_1 + PLACED ( 34320 0 ) N ;")

    def test_hold_buffers_mended(self):
        # Count the top's mending cells, and never a look-alike name
        self.judge_hold_buffers([
            "- hold_mend_2_7 sg13g2_dlygate4sd3_1 + PLACED ( 30000 0 ) N ;",
            "- hold_mender_1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 3780 ) FS ;",
        ], "- hold_mend_1_1 sg13g2_dlygate4sd3_1 + PLACED ( 34320 0 ) N ;")

    def test_hold_buffers_pin_buffer(self):
        # Count the buffer that mending puts at an SRAM pin, and never a look-alike name
        self.judge_hold_buffers([
            "- hold_mend_1_3_buffer sg13g2_buf_4 + PLACED ( 30000 0 ) N ;",
            "- hold_mend_1_3_buffers sg13g2_buf_4 + PLACED ( 30000 3780 ) FS ;",
        ], "- u_writer0/hold_mend_2_1_buffer sg13g2_buf_4 + PLACED ( 34320 0 ) N ;")

    def test_current_density(self):
        # Pass at 0.68 mA/um on Metal1, fail at 1.14 mA/um
        grid = HERE / "grid.def"
        currents = (HERE / "VDD.current.csv").read_text()
        good = self.write("VDD.current.csv", currents)
        arguments = ["--layout", grid, *LEFS, "--tech-lef", KIT_LEF / "sg13g2_tech.lef"]
        code, output = run_script("current_density.py", good, *arguments)
        self.assertEqual(code, 0)
        self.write("VDD.current.csv", currents.replace("3.000e-04", "5.000e-04"))
        code, output = run_script("current_density.py", good, *arguments)
        self.assertNotEqual(code, 0)
        self.assertIn("over the limit", output)

    def test_current_density_unreadable(self):
        grid = HERE / "grid.def"
        broken = self.write("VDD.current.csv", (HERE / "VDD.current.csv").read_text() + "Metal1,1.0,oops\n")
        code, output = run_script("current_density.py", broken, "--layout", grid, *LEFS, "--tech-lef", KIT_LEF / "sg13g2_tech.lef")
        self.assertNotEqual(code, 0)
        self.assertIn("cannot read", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
