"""Floorplan check on a good layout and on deliberately bad ones."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run_check(tmp_path, def_text=None, settings_text=None, figures_text=None, netlist_text=None, options=()):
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
               "--chains", str(files["chains.v"]), "--limits", str(CASES / "limits.toml")] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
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
    "bank turned from its arrangement": ("settings.tcl", "set rams {fakeregfile_128x64}",
                                         "set rams {fakeregfile_128x64}\nset ram_arrangement shared_bank_channel",
                                         "fakeregfile_128x64 pin edges west to east east east west west"),
    "chain cut in the middle": ("chains.v", ".SI(n0));", ".SI(n2));", "chain 0 runs"),
    "chain ending elsewhere": ("chains.v", ".QN(scan_out[1]),", ".QN(n9),", "chain 1 runs"),
    "chain ending on a synchronizer": ("chains.v", "\\f3$_DFF_P_ ", "\\u_sync.stage1$_DFF_P_ ", "synchronizer"),
}


ARGUMENTS = {"good.def": "def_text", "settings.tcl": "settings_text",
             "good.figures": "figures_text", "chains.v": "netlist_text"}

TIE_NET_END = "( spare_g00_buf A ) ( spare_g00_dff D ) + USE SIGNAL ;"

# Bad spare cells in the good layout, each checked as placed: edits and the line that must fail
SPARE_BAD_CASES = {
    "resized spare": ([("spare_g00_nand2_1 NAND2x1_ASAP7_75t_R", "spare_g00_nand2_1 NAND2x1p5_ASAP7_75t_R")],
                      "spare cells keep their inserted masters: spare_g00_nand2_1 NAND2x1p5_ASAP7_75t_R"),
    "spare input on a functional net": ([("( spare_g00_nand2_0 B ) ", ""),
                                         ("( b0 Y ) ( f2 SI )", "( b0 Y ) ( f2 SI ) ( spare_g00_nand2_0 B )")],
                                        "spare inputs on their group's tie net: spare_g00_nand2_0 B on n1"),
    "spare output driving a net": ([("- n1 ( b0 Y ) ( f2 SI )", "- n1 ( spare_g00_buf Y ) ( f2 SI )")],
                                   "spare outputs open: spare_g00_buf Y drives n1"),
    "missing group member": ([("COMPONENTS 19 ;", "COMPONENTS 18 ;"),
                              ("    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 31158 540 ) N ;\n", ""),
                              ("( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B )\n", "\n")],
                             "spare groups complete: 1 group, 11 cells; g00 lacks nor2_1"),
    "spare flop off the clock": ([("( f3 CLK ) ( spare_g00_dff CLK )", "( f3 CLK )")],
                                 "spare flops on their clocks, placed DEF: spare_g00_dff CLK on no net"),
    "spare flop on a scan chain": ([("( f1 D ) ( f1 SI )", "( f1 D )"), ("NETS 10 ;", "NETS 11 ;"),
                                    ("END NETS", "    - n3 ( spare_g00_dff QN ) ( f1 SI ) + USE SIGNAL ;\nEND NETS")],
                                   "spare flops off the scan chains: spare_g00_dff QN on n3 with f1 SI"),
    "cell too far from any group": ([("( 40000 540 ) N", "( 59000 42390 ) FS")],
                                    "every standard cell within 25 um of a spare group: worst 48.97 um, b0"),
    "spare not fixed": ([("spare_g00_xor2 XOR2x1_ASAP7_75t_R + FIXED", "spare_g00_xor2 XOR2x1_ASAP7_75t_R + PLACED")],
                        "spare cells placed and fixed: spare_g00_xor2 PLACED"),
    "functional pin on a tie net": ([("( f2 QN ) ( f0 D )", "( f2 QN )"), (TIE_NET_END, "( f0 D ) " + TIE_NET_END)],
                                    "tie nets hold their group's spare inputs alone: spare_g00_low reaches f0 D"),
    "no spare cells": ([("spare_", "kept_")], "spare cells present: none in the DEF"),
    "spare master of no LEF": ([("spare_g00_inv_1 INVx1_ASAP7_75t_R", "spare_g00_inv_1 INVx1_NOT_IN_A_LEF")],
                               "spare masters in the LEF: INVx1_NOT_IN_A_LEF"),
    "register flop in the engine": ([("COMPONENTS 19 ;", "COMPONENTS 20 ;"),
                                     ("END COMPONENTS", "    - spare_g00_dff_reg DFFHQNx1_ASAP7_75t_R "
                                      "+ FIXED ( 33048 810 ) FS ;\nEND COMPONENTS")],
                                    "g00 holds dff_reg outside the register strip"),
    "tie net renamed": ([("- spare_g00_low ( spare_g00_tie L )", "- tie0 ( spare_g00_tie L )")],
                        "each group's tie cell drives its own tie net: spare_g00_tie L on tie0"),
    "cell of no LEF": ([("b0 BUFx2_ASAP7_75t_R", "b0 BUFx2_NOT_IN_A_LEF")],
                       "every component has a LEF macro: 1 BUFx2_NOT_IN_A_LEF"),
}

# The good layout's spare flop behind a clock buffer, as the clock tree leaves it
BUILT_TREE = [("COMPONENTS 19 ;", "COMPONENTS 20 ;"),
              ("END COMPONENTS", "    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 33048 540 ) N ;\nEND COMPONENTS"),
              ("( f3 CLK ) ( spare_g00_dff CLK )", "( f3 CLK ) ( clkbuf_0_clk A )"), ("NETS 10 ;", "NETS 11 ;"),
              ("END NETS", "    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_g00_dff CLK ) + USE CLOCK ;\nEND NETS")]


def edited(name, pairs):
    text = (CASES / name).read_text()
    for old, new in pairs:
        assert old in text, f"{old!r} is not in {name}"
        text = text.replace(old, new)
    return text


def failed_lines(output):
    return [line for line in output.splitlines() if "FAIL" in line]


class FloorplanCheck(unittest.TestCase):

    def test_good_layout_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder))
        self.assertEqual(code, 0)
        self.assertIn("0 failed", output)
        self.assertNotIn("FAIL", output)

    def test_good_spares_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), options=["--spares", "placed"])
        self.assertEqual(code, 0)
        self.assertNotIn("FAIL", output)
        self.assertIn("spare cells present: 1 group, 12 cells", output)
        self.assertIn("worst 13.78 um, f2", output)

    def test_bad_spares_fail(self):
        for case in sorted(SPARE_BAD_CASES):
            pairs, expected = SPARE_BAD_CASES[case]
            with self.subTest(case=case), tempfile.TemporaryDirectory() as folder:
                code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", pairs),
                                         options=["--spares", "placed"])
                self.assertEqual(code, 1)
                self.assertTrue(any(expected in line for line in failed_lines(output)), failed_lines(output))

    def test_settings_without_the_clock_port_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            settings = edited("settings.tcl", [("set clock_port clk\n", "")])
            code, output = run_check(pathlib.Path(folder), settings_text=settings, options=["--spares", "placed"])
        self.assertEqual(code, 1)
        self.assertTrue(any("settings name the spare flops' clocks" in line for line in failed_lines(output)),
                        failed_lines(output))

    def test_layout_without_spares_passes_without_the_option(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", [("spare_", "kept_")]))
        self.assertEqual(code, 0)
        self.assertNotIn("spare", output)

    def test_port_clock_fails_final(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), options=["--spares", "final"])
        self.assertEqual(code, 1)
        self.assertTrue(any("spare flops on their clocks, final DEF: spare_g00_dff CLK on clk: the clk port's own net"
                            in line for line in failed_lines(output)), failed_lines(output))

    def test_built_tree_passes_final(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", BUILT_TREE),
                                     options=["--spares", "final"])
        self.assertEqual(code, 0)
        self.assertIn("1 flop on the built trees, 1 tree cell below the port", output)

    def test_tree_from_another_port_fails_final(self):
        pairs = BUILT_TREE + [("( f3 CLK ) ( clkbuf_0_clk A )", "( f3 CLK )"),
                              ("( f3 SE )", "( f3 SE ) ( clkbuf_0_clk A )")]
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", pairs),
                                     options=["--spares", "final"])
        self.assertEqual(code, 1)
        self.assertTrue(any("tree of scan_en, not clk" in line for line in failed_lines(output)), failed_lines(output))

    def test_used_spare_left_out_of_the_tie_checks(self):
        pairs = [("- n1 ( b0 Y ) ( f2 SI )", "- n1 ( spare_g00_buf Y ) ( f2 SI )")]
        with tempfile.TemporaryDirectory() as folder:
            used = pathlib.Path(folder) / "used.txt"
            used.write_text("spare_g00_buf\n")
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", pairs),
                                     options=["--spares", "placed", "--used-spares", str(used)])
        self.assertEqual(code, 0)
        self.assertIn("used spares are spare cells of the layout: 1 cell used by the fix: spare_g00_buf", output)

    def test_used_spare_keeps_its_master(self):
        pairs = [("spare_g00_buf BUFx2_ASAP7_75t_R", "spare_g00_buf BUFx4_ASAP7_75t_R")]
        with tempfile.TemporaryDirectory() as folder:
            used = pathlib.Path(folder) / "used.txt"
            used.write_text("spare_g00_buf\n")
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", pairs),
                                     options=["--spares", "placed", "--used-spares", str(used)])
        self.assertEqual(code, 1)
        self.assertTrue(any("spare_g00_buf BUFx4_ASAP7_75t_R, not BUFx2_ASAP7_75t_R" in line
                            for line in failed_lines(output)), failed_lines(output))

    def test_used_cell_that_is_no_spare_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            used = pathlib.Path(folder) / "used.txt"
            used.write_text("b0\n")
            code, output = run_check(pathlib.Path(folder), options=["--spares", "placed", "--used-spares", str(used)])
        self.assertEqual(code, 1)
        self.assertTrue(any("not spares here: b0" in line for line in failed_lines(output)), failed_lines(output))

    def test_missing_used_spares_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), options=[
                "--spares", "placed", "--used-spares", str(pathlib.Path(folder) / "absent.txt")])
        self.assertEqual(code, 1)
        self.assertIn("no such file", output)

    def test_unread_net_fails(self):
        pairs = [("- n1 ( b0 Y ) ( f2 SI )", "- n1 ( b0 Y ) ( f2 SI ) MUSTJOIN ( b0 A )")]
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_check(pathlib.Path(folder), def_text=edited("good.def", pairs),
                                     options=["--spares", "placed"])
        self.assertEqual(code, 1)
        self.assertTrue(any("nets read for the spare check" in line for line in failed_lines(output)),
                        failed_lines(output))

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


def run_tile_check(tmp_path, def_text=None, interface_text=None, def_path=CASES / "tile_good.def", options=()):
    """Run the tile check on the good tile, or on a DEF or interface table given as text."""
    interface = CASES / "tile_interface.rst"
    if def_text is not None:
        def_path = tmp_path / "tile.def"
        def_path.write_text(def_text)
    if interface_text is not None:
        interface = tmp_path / "interface.rst"
        interface.write_text(interface_text)
    command = [sys.executable, str(TILE_SCRIPT), "--settings", str(TILE_SETTINGS), "--def", str(def_path),
               "--interface", str(interface), "--engine-lef", str(CASES / "tile_engine.lef")] + list(options)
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
    "engine missing": ("tile_good.def", [("COMPONENTS 46 ;", "COMPONENTS 45 ;"),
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
    "component without a LEF": ("tile_good.def", [("u_buf BUFx2_ASAP7_75t_R", "u_buf BUFx2_NOT_IN_A_LEF")], "LEF size"),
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
    "more nets declared than read": ("tile_good.def", [("NETS 8 ;", "NETS 9 ;")], "statements all understood"),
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
    "tile_spare_resized.def": "spare cells keep their inserted masters: spare_g01_nand2_1 NAND2x1p5_ASAP7_75t_R",
    "tile_spare_no_register_flop.def": "g00 lacks dff_reg",
    "tile_spare_register_clock.def": "spare_g00_dff_reg CLK on clknet_0_clk: tree of clk, not clk_reg",
    "tile_spare_port_clock.def": "spare_g01_dff CLK on clk: the clk port's own net, not the built tree",
    "tile_spare_output.def": "spare outputs open: spare_g01_inv_0 Y drives spare_fix",
    "tile_spare_far.def": "within 25 um of a spare group: worst 92.13 um, u_buf",
}


class TileFloorplanCheck(unittest.TestCase):

    def test_good_tile_passes(self):
        for options in ([], ["--spares", "final"]):
            with self.subTest(options=options), tempfile.TemporaryDirectory() as folder:
                code, output = run_tile_check(pathlib.Path(folder), options=options)
                self.assertEqual(code, 0)
                self.assertIn("check_tile_floorplan: 0 failed", output)
                self.assertNotIn("FAIL", output)
                self.assertIn("west channel between u_engine0 and u_engine1 at most 12 um: 10.776 um", output)
                self.assertIn("closest 2.052 um", output)
                self.assertEqual("spare cells present: 2 groups, 25 cells" in output, bool(options))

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
                code, output = run_tile_check(pathlib.Path(folder), def_path=CASES / name,
                                              options=["--spares", "final"])
                self.assertEqual(code, 1)
                failed = [line for line in output.splitlines() if "FAIL" in line]
                self.assertTrue(any(expected in line for line in failed), failed)

    def test_missing_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run_tile_check(pathlib.Path(folder), def_path=pathlib.Path(folder) / "absent.def")
        self.assertEqual(code, 1)
        self.assertIn("no such file", output)
