"""Floorplan check on a good layout and on deliberately bad ones."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run_check(tmp_path, def_text=None, settings_text=None, figures_text=None, netlist_text=None):
    """Run the check on the good case with one file replaced; return its exit code and output."""
    files = {}
    for name, text in (("good.def", def_text), ("settings.tcl", settings_text),
                       ("good.figures", figures_text), ("chains.v", netlist_text)):
        path = CASES / name
        if text is not None:
            path = tmp_path / name
            path.write_text(text)
        files[name] = path
    command = [sys.executable, str(SCRIPT), "--settings", str(files["settings.tcl"]),
               "--def", str(files["good.def"]), "--figures", str(files["good.figures"]),
               "--chains", str(files["chains.v"]), "--limits", str(CASES / "limits.toml")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result.returncode, result.stdout


def replaced(name, old, new):
    text = (CASES / name).read_text()
    assert old in text, f"{old!r} is not in {name}"
    return text.replace(old, new)


BAD_CASES = {
    "macro turned by 90 degrees": ("good.def", "( 540 6480 ) FN", "( 540 6480 ) E", "orientation"),
    "macro off the track grid": ("good.def", "( 540 6480 ) FN", "( 540 6750 ) FN", "track grid"),
    "macro pins facing the die edge": ("good.def", "( 540 6480 ) FN", "( 540 6480 ) N", "pin edge faces west"),
    "row too short beside the macro": ("good.def", "11070 10800 N DO 905", "11070 10800 N DO 200", "row pieces"),
    "row inside the halo": ("good.def", "11070 10800 N DO 905", "9990 10800 N DO 925", "rows kept out"),
    "cell inside the halo": ("good.def", "f0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 )",
                             "f0 SDFHx1_ASAP7_75t_R + PLACED ( 9500 10800 )", "cells kept out"),
    "pin on the north edge": ("good.def", "+ PLACED ( 60438 6012 ) N", "+ PLACED ( 30000 43160 ) N", "right edge"),
    "pin outside the group": ("good.def", "+ PLACED ( 60438 11052 ) N", "+ PLACED ( 60438 30012 ) N", "within"),
    "pin off the M4 tracks": ("good.def", "+ PLACED ( 60438 11052 ) N", "+ PLACED ( 60438 11040 ) N", "on track"),
    "pin on M5": ("good.def", "LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 60438 8028 )",
                  "LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 60438 8028 )", "signal pins on"),
    "supply pin on M5": ("good.def", "+ LAYER M6 ( -29700 -144 ) ( 29700 144 )\n        + FIXED ( 30240 5400 )",
                         "+ LAYER M5 ( -29700 -144 ) ( 29700 144 )\n        + FIXED ( 30240 5400 )", "VDD and VSS"),
    "signal layers above the limit": ("settings.tcl", "set signal_layers M2-M6", "set signal_layers M2-M7", "signal layers"),
    "utilization off the plan": ("good.figures", "utilization 0.5401", "utilization 0.62", "starting utilization"),
    "chain cut in the middle": ("chains.v", ".SI(n0));", ".SI(n2));", "chain 0 runs"),
    "chain ending elsewhere": ("chains.v", ".QN(scan_out[1]),", ".QN(n9),", "chain 1 runs"),
    "chain ending on a synchronizer": ("chains.v", "\\f3$_DFF_P_ ", "\\u_sync.stage1$_DFF_P_ ", "synchronizer"),
}


ARGUMENTS = {"good.def": "def_text", "settings.tcl": "settings_text",
             "good.figures": "figures_text", "chains.v": "netlist_text"}


class FloorplanCheck(unittest.TestCase):

    def test_good_layout_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder))
        self.assertEqual(code, 0)
        self.assertIn("0 failed", output)
        self.assertNotIn("FAIL", output)

    def test_bad_layouts_fail(self):
        for case in sorted(BAD_CASES):
            name, old, new, expected = BAD_CASES[case]
            with self.subTest(case=case), tempfile.TemporaryDirectory() as folder:
                code, output = run_check(pathlib.Path(folder), **{ARGUMENTS[name]: replaced(name, old, new)})
                self.assertEqual(code, 1)
                failed = [line for line in output.splitlines() if "FAIL" in line]
                self.assertTrue(any(expected in line for line in failed), failed)


if __name__ == "__main__":
    unittest.main()
