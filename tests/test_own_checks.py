"""The project's own check scripts on good and deliberately bad inputs."""

import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
KIT_CELL_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def run(script, *arguments):
    """Run a script from the project's root; return its exit code and output."""
    command = [sys.executable, str(SCRIPTS / script), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def edited(folder, case, old, new, name=None):
    """A copy of a case file with one piece of text replaced."""
    text = case.read_text()
    assert old in text, f"{old!r} is not in {case}"
    path = pathlib.Path(folder) / (name or case.name)
    path.write_text(text.replace(old, new))
    return path


class SlvtShare(unittest.TestCase):
    CASE = CASES / "slvt" / "over_limit.v"

    def share(self, netlist):
        return run("slvt_share.py", "--top", "bru_engine", "--netlist", netlist)

    def test_share_above_the_limit_fails(self):
        code, output = self.share(self.CASE)
        self.assertEqual(code, 1)
        self.assertIn("FIGURE slvt_share_pct 30.00", output)
        self.assertIn("not counted: macros (1 fakeram7_256x32)", output)

    def test_share_within_the_limit_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.share(edited(folder, self.CASE, "XOR2x2_ASAP7_75t_SL", "XOR2x2_ASAP7_75t_L"))
        self.assertEqual(code, 0)
        self.assertIn("FIGURE slvt_share_pct 20.00", output)

    def test_unparsed_statement_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.share(edited(folder, self.CASE, " wire n1;", " always @(posedge clk) n1 <= 1;"))
        self.assertEqual(code, 2)
        self.assertIn("cannot read the netlist", output)

    def test_unknown_master_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.share(edited(folder, self.CASE, "BUFx2_ASAP7_75t_L", "BUF_GENERIC"))
        self.assertEqual(code, 2)
        self.assertIn("unknown masters", output)

    def test_missing_netlist_fails(self):
        code, output = self.share(CASES / "slvt" / "no_such.v")
        self.assertEqual(code, 2)


class RamPower(unittest.TestCase):
    FOLDER = CASES / "ram_power"

    def check(self, level, report):
        return run("check_ram_power.py", "--level", level, "--config", f"signoff/{level}.toml", "--report", report)

    def test_reports_at_the_specification_pass(self):
        for level, name in (("bru_engine", "good_engine.tsv"), ("bru_tile", "good_tile.tsv")):
            with self.subTest(level=level):
                code, output = self.check(level, self.FOLDER / name)
                self.assertEqual(code, 0)
                self.assertIn("FIGURE ram_power_worst_error_pct 0.000", output)

    def test_placeholder_power_fails(self):
        code, output = self.check("bru_tile", self.FOLDER / "placeholder_power_tile.tsv")
        self.assertEqual(code, 1)
        self.assertIn("FAIL u_key_buffer.g_ram[1].u_ram.u_ram: 3.5300 mW", output)

    def test_missing_ram_fails(self):
        code, output = self.check("bru_engine", self.FOLDER / "missing_ram_engine.tsv")
        self.assertEqual(code, 1)
        self.assertIn("1 instances of fakeram_256x128, the specification has 2", output)

    def test_short_row_fails(self):
        code, output = self.check("bru_engine", self.FOLDER / "short_row_engine.tsv")
        self.assertEqual(code, 2)
        self.assertIn("4 fields, not 6", output)

    def test_missing_report_fails(self):
        code, output = self.check("bru_engine", self.FOLDER / "no_such.tsv")
        self.assertEqual(code, 2)
        self.assertIn("no power report", output)

    def test_wrong_header_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = edited(folder, self.FOLDER / "good_engine.tsv", "total_w", "total_mw")
            code, output = self.check("bru_engine", report)
        self.assertEqual(code, 2)
        self.assertIn("the header is not", output)


class ScanChains(unittest.TestCase):
    CASE = CASES / "scan" / "good_engine.v"

    def trace(self, netlist, folder):
        table = pathlib.Path(folder) / "chains.hex"
        code, output = run("scan_chains.py", "--netlist", netlist, "--top", "bru_engine", "--chains", 4,
                           "--table", table)
        return code, output, table

    def test_good_chains_are_traced(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output, table = self.trace(self.CASE, folder)
            entries = [line.split()[0] for line in table.read_text().splitlines() if not line.startswith("//")]
        self.assertEqual(code, 0)
        # Chain 1 passes an inverter, so its three flops do not invert it
        self.assertEqual(entries, ["7", "6", "8", "7"])
        self.assertIn("FIGURE scan_chain_lengths 3 3 4 3", output)

    def test_cut_chain_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(folder, self.CASE, ".SI(c0_a)", ".SI(low)")
            code, output, _ = self.trace(netlist, folder)
        self.assertEqual(code, 2)
        self.assertIn("chain 0: c0_a reaches nothing", output)

    def test_forked_chain_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(folder, self.CASE, ".SI(c1_b)", ".SI(c1_a)")
            code, output, _ = self.trace(netlist, folder)
        self.assertEqual(code, 2)
        self.assertIn("not exactly one scan input", output)

    def test_flop_off_the_chains_fails(self):
        extra = (" SDFHx1_ASAP7_75t_R \\f4_a$_DFF_P_  (.CLK(clk),\n    .D(rst_n),\n    .SE(se_0),\n"
                 "    .SI(low),\n    .QN());\nendmodule")
        with tempfile.TemporaryDirectory() as folder:
            netlist = edited(folder, self.CASE, "endmodule", extra)
            code, output, _ = self.trace(netlist, folder)
        self.assertEqual(code, 1)
        self.assertIn("1 scan flops on no chain", output)


@unittest.skipUnless(KIT_CELL_MODELS.is_dir(), "the kit's cell models are not installed")
class CellModels(unittest.TestCase):

    def test_every_threshold_with_delayed_flops(self):
        with tempfile.TemporaryDirectory() as folder:
            out = pathlib.Path(folder) / "cells.v"
            code, _ = run("cell_models.py", "--kit", KIT_CELL_MODELS, "--out", out)
            text = out.read_text()
        self.assertEqual(code, 0)
        for threshold in ("R", "L", "SL"):
            self.assertIn(f"module SDFHx1_ASAP7_75t_{threshold} ", text)
            self.assertIn(f"module TAPCELL_ASAP7_75t_{threshold};", text)
        self.assertEqual(text.count("primitive altos_dff "), 1)
        self.assertIn("buf #(0.05) (QN, int_fwire_IQN);", text)

    def test_missing_kit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run("cell_models.py", "--kit", folder, "--out", pathlib.Path(folder) / "cells.v")
        self.assertEqual(code, 2)
        self.assertIn("no cell models", output)


if __name__ == "__main__":
    unittest.main()
