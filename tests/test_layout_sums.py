"""Layout checksum check on a small tree of files."""

import hashlib
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_layout_sums.py"

FILES = {
    "build/bru_tile/6_final/bru_tile.def": b"VERSION 5.8 ;\nDESIGN bru_tile ;\nEND DESIGN\n",
    "build/bru_tile/6_final/bru_tile.gds": bytes(range(64)),
}
DEF = "build/bru_tile/6_final/bru_tile.def"


def make_tree(folder):
    """Write the files below folder and a list of their sums; return the list's path."""
    lines = ["# sums of the small tree"]
    for name, data in FILES.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(data)
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {name}")
    listing = folder / "layouts.sha256"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def run_check(folder, listing):
    command = [sys.executable, str(SCRIPT), "--list", str(listing), "--root", str(folder)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


class LayoutSums(unittest.TestCase):

    def test_equal_files_pass(self):
        with tempfile.TemporaryDirectory() as name:
            folder = pathlib.Path(name)
            code, output = run_check(folder, make_tree(folder))
        self.assertEqual(code, 0)
        self.assertEqual(output.count(": PASS "), 2)
        self.assertNotIn("FAIL", output)
        self.assertIn("files listed 2, failed 0", output)

    def test_changed_byte_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = pathlib.Path(name)
            listing = make_tree(folder)
            data = bytearray(FILES[DEF])
            data[10] = ord("7")
            (folder / DEF).write_bytes(data)
            code, output = run_check(folder, listing)
        self.assertEqual(code, 1)
        self.assertIn(f"FAIL {DEF}: {hashlib.sha256(data).hexdigest()}, listed", output)
        self.assertIn("files listed 2, failed 1", output)

    def test_missing_file_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = pathlib.Path(name)
            listing = make_tree(folder)
            (folder / DEF).unlink()
            code, output = run_check(folder, listing)
        self.assertEqual(code, 1)
        self.assertIn(f"FAIL {DEF}: missing", output)

    def test_malformed_line_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = pathlib.Path(name)
            listing = make_tree(folder)
            text = listing.read_text()
            listing.write_text(text.replace("  build/bru_tile/6_final/bru_tile.gds", "build/bru_tile/6_final/bru_tile.gds"))
            code, output = run_check(folder, listing)
        self.assertEqual(code, 1)
        self.assertIn("layouts.sha256:3: not a sum and a path", output)

    def test_empty_list_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = pathlib.Path(name)
            listing = folder / "layouts.sha256"
            listing.write_text("# no sums\n")
            code, output = run_check(folder, listing)
        self.assertEqual(code, 1)
        self.assertIn("lists no files", output)


if __name__ == "__main__":
    unittest.main()
