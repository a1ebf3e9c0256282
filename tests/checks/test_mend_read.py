# Tests of the top detail-route stage's routed-database reading (flow/rie_top/mend_read.tcl)
#
# The reading runs on the small lane of the timing tests, made into a
# database in the test's own folder, with its hand-made parasitics.

import os
import shutil
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent / "timing"
OPENROAD = os.environ.get("OPENROAD", "openroad")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
FAST_LIBERTY = KIT / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"
LEFS = [KIT / "lef" / "sg13g2_tech.lef", KIT / "lef" / "sg13g2_stdcell.lef"]

# A database of the small lane
MAKE_DB = """read_lef {tech}
read_lef {cells}
read_liberty {liberty}
read_verilog {netlist}
link_design small_lane
write_db {database}
"""

# One extra line after the tool's own report of the limits
BAD_REPORT = """rename report_check_types tool_report_check_types
proc report_check_types {args} {
  set at [lsearch -exact $args ">"]
  set report [lindex $args [expr {$at + 1}]]
  tool_report_check_types {*}[lreplace $args $at [expr {$at + 1}]] > $report
  set file [open $report a]
  puts $file "first/Q 0.0005 0.0030 an unexpected line"
  close $file
}
"""

# Capacitance limit under the hand-made load of net n1 (3 fF)
LIMIT_SDC = "set_max_capacitance 0.0005 [current_design]\n"


class MendRead(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        self.database = self.folder / "small.odb"
        script = self.folder / "make_db.tcl"
        script.write_text(MAKE_DB.format(tech=LEFS[0], cells=LEFS[1], liberty=FAST_LIBERTY,
                                         netlist=HERE / "lane.v", database=self.database))
        result = subprocess.run([OPENROAD, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=300, cwd=self.folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertTrue(self.database.exists())
        shutil.copy(HERE / "lane.spef", self.folder / "lane.spef")
        self.sdc = self.folder / "limits.sdc"
        self.sdc.write_text((HERE / "small.sdc").read_text() + LIMIT_SDC)

    def read(self, check, limit, prefix=""):
        script = self.folder / "read.tcl"
        script.write_text(prefix + f"source {ROOT / 'flow' / 'rie_top' / 'mend_read.tcl'}\n")
        out = self.folder / f"{check}.txt"
        environment = dict(os.environ, PERIOD="5", MEND_CORNER="fast", FAST_LIB_FILES=str(FAST_LIBERTY),
                           MEND_DB=str(self.database), MEND_SPEF=str(self.folder / "lane.spef"),
                           MEND_SDC=str(self.sdc), MEND_CHECK=check, MEND_LIMIT=str(limit),
                           MEND_CAP_FACTOR="1.10", MEND_OUT=str(out))
        result = subprocess.run([OPENROAD, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=300, env=environment, cwd=ROOT)
        print(result.stdout[-2000:] + result.stderr[-2000:])
        lines = out.read_text().split("\n") if out.exists() else None
        return result, lines

    def test_electrical(self):
        # The drivers of the overloaded nets are listed, once each: a cell
        # pin, and the input port d, which the timer gives no net
        result, lines = self.read("electrical", 0)
        self.assertIsNotNone(lines, "no list written")
        drivers = [line.split()[0] for line in lines if line]
        self.assertIn("first/Q", drivers)
        self.assertIn("d", drivers)
        self.assertEqual(len(drivers), len(set(drivers)))
        self.assertIn("mend_read:", result.stdout)

    def test_electrical_unread_line(self):
        # An unexpected report line stops the reading and leaves no list
        result, lines = self.read("electrical", 0, BAD_REPORT)
        self.assertIsNone(lines, "a list was written from a report with an unread line")
        self.assertIn("mend_read: unread line", result.stdout + result.stderr)

    def test_hold(self):
        # Every endpoint is listed under a limit above its slack, none under one below
        result, lines = self.read("hold", 100)
        self.assertIsNotNone(lines, "no list written")
        endpoints = [line.split()[0] for line in lines if line]
        self.assertIn("second/D", endpoints)
        result, lines = self.read("hold", -100)
        self.assertEqual([line for line in lines if line], [])

    def test_unknown_check(self):
        result, lines = self.read("slope", 0)
        self.assertIsNone(lines)
        self.assertIn("unknown MEND_CHECK", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
