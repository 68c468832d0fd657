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
    "no planned utilization": ("settings.tcl", "set utilization 0.54\n", "", "planned starting utilization"),
    "core wider than the frozen sites": ("good.figures", "core_width_um 59.4", "core_width_um 59.454", "frozen 1100 sites"),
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


TILE_SCRIPT = ROOT / "scripts" / "check_tile_floorplan.py"
TILE_SETTINGS = ROOT / "flow" / "tile" / "settings.tcl"


def run_tile_check(tmp_path, def_text=None, interface_text=None, def_path=CASES / "tile_good.def"):
    """Run the tile check on the good tile, or on a DEF or interface table given as text."""
    interface = CASES / "tile_interface.rst"
    if def_text is not None:
        def_path = tmp_path / "tile.def"
        def_path.write_text(def_text)
    if interface_text is not None:
        interface = tmp_path / "interface.rst"
        interface.write_text(interface_text)
    command = [sys.executable, str(TILE_SCRIPT), "--settings", str(TILE_SETTINGS), "--def", str(def_path),
               "--interface", str(interface), "--engine-lef", str(CASES / "tile_engine.lef")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def edited_tile(name, *pairs):
    text = (CASES / name).read_text()
    for old, new in pairs:
        assert text.count(old) == 1, f"{old!r} is not once in {name}"
        text = text.replace(old, new)
    return text


TILE_BAD_CASES = {
    "outline off the bump pitch": ("tile_good.def", [("( 450000 225000 )", "( 450000 226000 )")], "bump pitches"),
    "outline 2.4 to 1": ("tile_good.def", [("( 450000 225000 )", "( 540000 225000 )")], "about 2:1"),
    "engine missing": ("tile_good.def", [("COMPONENTS 19 ;", "COMPONENTS 18 ;"),
                                         ("    - u_engine3 bru_engine + FIXED ( 332640 288 ) S ;\n", "")], "four bru_engine"),
    "engines 0 and 1 swapped": ("tile_good.def", [("- u_engine0 bru_engine + FIXED ( 0 111064 )", "- u_engineA bru_engine + FIXED ( 0 111064 )"),
                                                  ("- u_engine1 bru_engine", "- u_engine0 bru_engine"),
                                                  ("- u_engineA bru_engine", "- u_engine1 bru_engine")],
                                "north-west engine is engine 0"),
    "engine ports at the north end": ("tile_good.def", [("FIXED ( 0 111064 ) N ;", "FIXED ( 0 111064 ) FS ;")],
                                      "ports face east, south end"),
    "engine outside the die": ("tile_good.def", [("FIXED ( 0 111064 ) N ;", "FIXED ( 0 130000 ) N ;")], "inside the die"),
    "key RAM out of its row": ("tile_good.def", [("FIXED ( 292518 140400 ) N ;", "FIXED ( 292518 100000 ) N ;")],
                               "key RAMs in one row"),
    "key channel under 30 um": ("tile_good.def", [("FIXED ( 191430 140400 ) N ;", "FIXED ( 186000 140400 ) N ;")],
                                "g_ram[1].u_ram.u_ram R0 pin edge faces its channel"),
    "accumulator RAM pins onto an engine": ("tile_good.def", [("FIXED ( 323676 19440 ) N ;", "FIXED ( 323676 19440 ) FN ;")],
                                            "g_bank[3].u_ram.u_ram MY pin edge faces its channel"),
    "cell inside an engine halo": ("tile_good.def", [("PLACED ( 119394 1080 ) FS", "PLACED ( 118394 1080 ) FS")],
                                   "halo of the 16 macros"),
    "component without a LEF": ("tile_good.def", [("BUFx2_ASAP7_75t_R", "BUFx2_NOT_IN_A_LEF")], "LEF size"),
    "ciphertext port off the edge": ("tile_good.def", [("PLACED ( 42 109260 ) N", "PLACED ( 5000 109260 ) N")],
                                     "ciphertext port: ports on the west edge"),
    "result port on M5": ("tile_good.def", [("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 449958 109260 )",
                                             "+ LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 449988 109260 )")],
                          "result port: ports on M4 or M6"),
    "pin not in the interface document": ("tile_good.def", [("- reg_ack + NET reg_ack", "- reg_nack + NET reg_nack")],
                                          "match the interface document"),
    "no tile ports table": ("tile_interface.rst", [("Tile ports\n", "Core ports\n")], "tile ports read"),
    "via onto M8": ("tile_good.def", [("( * 8000 ) ;", "( * 8000 ) VIA78 ;")], "no signal wire on M8"),
    "via of no LEF": ("tile_good.def", [("( 200500 * ) VIA23", "( 200500 * ) VIA23X")], "statements all understood"),
    "NETS without its END": ("tile_good.def", [("END NETS\n", "")], "DEF holds"),
    "more nets declared than read": ("tile_good.def", [("NETS 3 ;", "NETS 4 ;")], "statements all understood"),
}

# The committed bad tiles, each with the line that it must fail
TILE_BAD_FILES = {
    "tile_engine_orientation.def": "north-east engine u_engine2 rotation MY",
    "tile_wide_channel.def": "west channel between u_engine0 and u_engine1 at most 12 um: 13.000 um",
    "tile_m8_wire.def": "no signal wire on M8",
    "tile_key_port_south.def": "key stream: ports on the north edge",
    "tile_cell_in_halo.def": "halo of the 16 macros: closest 1.000 um",
    "tile_ram_pins_away.def": "pin edge faces its channel",
    "tile_no_nets.def": "DEF holds",
    "tile_unparsed_line.def": "statements all understood",
}


class TileFloorplanCheck(unittest.TestCase):

    def test_good_tile_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_tile_check(pathlib.Path(folder))
        self.assertEqual(code, 0)
        self.assertIn("check_tile_floorplan: 0 failed", output)
        self.assertNotIn("FAIL", output)
        self.assertIn("west channel between u_engine0 and u_engine1 at most 12 um: 10.776 um", output)
        self.assertIn("closest 2.052 um", output)

    def test_bad_tiles_fail(self):
        for case in sorted(TILE_BAD_CASES):
            name, pairs, expected = TILE_BAD_CASES[case]
            with self.subTest(case=case), tempfile.TemporaryDirectory() as folder:
                argument = "def_text" if name.endswith(".def") else "interface_text"
                code, output = run_tile_check(pathlib.Path(folder), **{argument: edited_tile(name, *pairs)})
                self.assertEqual(code, 1)
                failed = [line for line in output.splitlines() if "FAIL" in line]
                self.assertTrue(any(expected in line for line in failed), failed)

    def test_committed_bad_tiles_fail(self):
        present = sorted(path.name for path in CASES.glob("tile_*.def") if path.name != "tile_good.def")
        self.assertEqual(present, sorted(TILE_BAD_FILES))
        for name, expected in sorted(TILE_BAD_FILES.items()):
            with self.subTest(case=name), tempfile.TemporaryDirectory() as folder:
                code, output = run_tile_check(pathlib.Path(folder), def_path=CASES / name)
                self.assertEqual(code, 1)
                failed = [line for line in output.splitlines() if "FAIL" in line]
                self.assertTrue(any(expected in line for line in failed), failed)

    def test_missing_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_tile_check(pathlib.Path(folder), def_path=pathlib.Path(folder) / "absent.def")
        self.assertEqual(code, 1)
        self.assertIn("no such file", output)
