# Reset X check tests

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent / "reset"


def run_check(netlist, work):
    command = [sys.executable, str(ROOT / "scripts" / "reset_xcheck.py"), "--top", "small_block", "--netlist", str(netlist),
               "--clock", "clk=10", "--reset", "rst_n", "--hold", "start=1", "--outputs", "valid busy", "--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout)
    return result.returncode, result.stdout


class ResetCheck(unittest.TestCase):

    def test_reset_xcheck(self):
        # Pass, then fail with the valid register without its reset and fed from the unreset data ring
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(HERE / "block.v", folder)
            self.assertEqual(code, 0)
            self.assertIn("none X or Z", output)
            text = (HERE / "block.v").read_text()
            old = ".D(next_valid), .RESET_B(rst_n)"
            self.assertIn(old, text)
            broken = Path(folder) / "broken.v"
            broken.write_text(text.replace(old, ".D(data[0]), .RESET_B(high)"))
            code, output = run_check(broken, folder)
            self.assertNotEqual(code, 0)
            self.assertIn("unknown", output)

    def test_reset_xcheck_missing_output(self):
        with tempfile.TemporaryDirectory() as folder:
            command = [sys.executable, str(ROOT / "scripts" / "reset_xcheck.py"), "--top", "small_block",
                       "--netlist", str(HERE / "block.v"), "--clock", "clk=10", "--reset", "rst_n",
                       "--outputs", "valid ready", "--work", folder]
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            print(result.stdout)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("no output ready", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
