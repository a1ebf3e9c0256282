# Scan shift tests

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent / "scan"


def run_check(netlist, work):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--top", "small_scan", "--netlist", str(netlist),
               "--clock", "clk", "--hold", "rst_n=1", "--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result.returncode, result.stdout


class ScanShift(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.text = (HERE / "chains.v").read_text()

    def variant(self, old, new):
        self.assertIn(old, self.text)
        path = Path(self.folder.name) / "variant.v"
        path.write_text(self.text.replace(old, new))
        return path

    def test_good_chains(self):
        code, output = run_check(HERE / "chains.v", self.folder.name)
        self.assertEqual(code, 0)
        self.assertIn("scan_out[0] shows the pattern after exactly 3 shifts", output)
        self.assertIn("scan_out[1] shows the pattern after exactly 2 shifts", output)

    def test_reconnected_scan_input(self):
        # Take the second chain's last flop from the first chain's first flop
        netlist = self.variant(".SCD(b1_buffered)", ".SCD(a1)")
        code, output = run_check(netlist, self.folder.name)
        self.assertNotEqual(code, 0)
        self.assertIn("forks", output)

    def test_scan_enable_lost(self):
        # Tie one flop's scan enable low, which the trace cannot see and the shift must
        netlist = self.variant(".SCD(a1), .SCE(scan_en)", ".SCD(a1), .SCE(1'b0)")
        code, output = run_check(netlist, self.folder.name)
        self.assertNotEqual(code, 0)
        self.assertIn("scan_out[0] shows", output)
        self.assertIn("1 of 2 chains did not shift the pattern through", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
