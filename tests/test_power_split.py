"""Power split of a small netlist and its power report."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "power_split"
SCRIPT = ROOT / "scripts" / "power_split.py"
GOOD = {"report": CASE / "report.json", "instances": CASE / "instances.tsv", "netlist": CASE / "tiny.v"}
EXPECTED = {
    "flip-flops": (2, 0.090),
    "RAM pins": (1, 0.050),
    "clock buffers": (1, 0.031),
    "clock gates": (1, 0.010),
    "multipliers and reductions": (1, 0.010),
    "data path: other": (1, 0.007),
    "hold buffers: RAM inputs": (2, 0.005),
    "hold buffers: scan links": (1, 0.004),
    "hold buffers: key inputs": (1, 0.003),
}


def edited(folder, case, old, new):
    """A copy of a case file with one piece of text replaced."""
    text = case.read_text()
    assert old in text, f"{old!r} is not in {case}"
    path = pathlib.Path(folder) / case.name
    path.write_text(text.replace(old, new))
    return path


def split(folder, pattern="^u_mul\\.", compare=None, **inputs):
    """Run the script on the good inputs, some replaced; return its exit code, output and table."""
    files = GOOD | inputs
    out = pathlib.Path(folder) / "split.tsv"
    command = [sys.executable, str(SCRIPT), "--report", files["report"], "--instances", files["instances"],
               "--netlist", files["netlist"], "--liberty", CASE / "cells.lib", "--clock-port", "clk",
               "--label", "tiny", "--out", out]
    if pattern:
        command += ["--datapath-pattern", pattern]
    if compare:
        command += ["--compare", compare]
    result = subprocess.run(list(map(str, command)), capture_output=True, text=True, check=False, cwd=ROOT)
    print(result.stdout + result.stderr)
    table = {}
    if out.is_file():
        for line in out.read_text().splitlines()[3:]:
            fields = line.split("\t")
            table[fields[0]] = (int(fields[1]), float(fields[5]))
    return result.returncode, result.stdout + result.stderr, table


class GoodCase(unittest.TestCase):

    def test_classes_and_sum(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output, table = split(folder)
        self.assertEqual(code, 0)
        self.assertEqual(table, EXPECTED)
        self.assertIn("check: ok rows other than RAMs and blocks 0.160 mW, power_mw - macro_power_mw 0.160 mW",
                      output)
        self.assertIn("1 physical cells (fillers, taps, decaps) draw no power", output)
        self.assertEqual(output.strip().splitlines()[-1], "power split: PASS")

    def test_largest_class_first(self):
        with tempfile.TemporaryDirectory() as folder:
            _, _, table = split(folder)
        totals = [total for _, total in table.values()]
        self.assertEqual(totals, sorted(totals, reverse=True))

    def test_without_pattern_the_datapath_is_undefined(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output, table = split(folder, pattern=None)
        self.assertEqual(code, 0)
        self.assertIn("not defined at this level", output)
        self.assertNotIn("multipliers and reductions", table)
        self.assertEqual(table["data path: other"], (2, 0.017))

    def test_compare_with_an_earlier_table(self):
        with tempfile.TemporaryDirectory() as folder:
            before = pathlib.Path(folder) / "before.tsv"
            split(folder)
            (pathlib.Path(folder) / "split.tsv").rename(before)
            code, output, _ = split(folder, pattern=None, compare=before)
        self.assertEqual(code, 0)
        self.assertRegex(output, r"multipliers and reductions\s+0\.010\s+-\s+-\s+1\s+-")
        self.assertRegex(output, r"data path: other\s+0\.007\s+0\.017\s+\+0\.010\s+1\s+2")


class BadInputs(unittest.TestCase):

    def test_missing_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output, _ = split(folder, instances=CASE / "no_such.tsv")
        self.assertEqual(code, 2)
        self.assertIn("cannot read the power report", output)

    def test_wrong_header_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output, _ = split(folder, instances=edited(folder, GOOD["instances"], "total_w", "total_mw"))
        self.assertEqual(code, 2)
        self.assertIn("instances.tsv:1: the header is not", output)

    def test_short_row_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            instances = edited(folder, GOOD["instances"], "hold3\tBUFx2_ASAP7_75t_R\t2.0e-06\t", "hold3\t")
            code, output, _ = split(folder, instances=instances)
        self.assertEqual(code, 2)
        self.assertIn("instances.tsv:10: 4 fields, not 6", output)

    def test_text_in_a_power_field_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            instances = edited(folder, GOOD["instances"], "hold3\tBUFx2_ASAP7_75t_R\t2.0e-06",
                               "hold3\tBUFx2_ASAP7_75t_R\tn/a")
            code, output, _ = split(folder, instances=instances)
        self.assertEqual(code, 2)
        self.assertIn("instances.tsv:10: a power field is not a number", output)

    def test_row_of_no_instance_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            instances = edited(folder, GOOD["instances"], "TAPCELL_1\t",
                               "ghost_1\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\nTAPCELL_1\t")
            code, output, _ = split(folder, instances=instances)
        self.assertEqual(code, 1)
        self.assertIn("FAIL 1 rows name no instance of the netlist: ghost_1", output)
        self.assertIn("power split: FAIL (1 rows name no instance of the netlist)", output)

    def test_instance_without_a_row_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(folder, GOOD["netlist"], "endmodule",
                             " BUFx2_ASAP7_75t_R spare_1 (.A(din),\n    .Y());\nendmodule")
            code, output, _ = split(folder, netlist=netlist)
        self.assertEqual(code, 1)
        self.assertIn("FAIL 1 netlist instances have no row: spare_1", output)

    def test_sum_off_the_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = edited(folder, GOOD["report"], '"power_mw": 1.21,', '"power_mw": 1.25,')
            code, output, _ = split(folder, report=report)
        self.assertEqual(code, 1)
        self.assertIn("check: FAIL rows other than RAMs and blocks 0.160 mW, power_mw - macro_power_mw 0.200 mW, "
                      "20.00% apart", output)
        self.assertIn("power split: FAIL (rows sum 20.00% from the report)", output)

    def test_missing_figure_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = edited(folder, GOOD["report"], '"clock_power_mw"', '"clock_mw"')
            code, output, _ = split(folder, report=report)
        self.assertEqual(code, 2)
        self.assertIn("figures missing from the sign-off report: clock_power_mw", output)

    def test_unknown_master_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(folder, GOOD["netlist"], "NAND2xp5_ASAP7_75t_R", "NAND2_GENERIC")
            code, output, _ = split(folder, netlist=netlist)
        self.assertEqual(code, 2)
        self.assertIn("unknown masters, in no Liberty read: NAND2_GENERIC", output)


if __name__ == "__main__":
    unittest.main()
