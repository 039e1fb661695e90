"""Tests of flow/scripts/def_path_ends.py on DEF excerpts in the form that the flow writes.

Run from the project root: python3 -m unittest discover -s tests/flow
"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "scripts", "def_path_ends.py")

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def nets(*statements):
    body = "".join(f"    - n{index} ( a{index} Y ) ( b{index} A ) + USE SIGNAL\n      + ROUTED {text} ;\n"
                   for index, text in enumerate(statements))
    return f"{HEAD}NETS {len(statements)} ;\n{body}END NETS\nEND DESIGN\n"


class DefPathEnds(unittest.TestCase):
    def run_script(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.def")
            with open(path, "w") as stream:
                stream.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            with open(path) as stream:
                aligned = stream.read()
            kept = os.path.exists(path + ".unaligned")
        return aligned, result.stdout, kept

    def test_short_last_step(self):
        aligned, out, kept = self.run_script(nets("M3 ( 47421 101169 ) ( * 101637 ) VIA23 ( 46740 * ) ( 46737 * 0 )"))
        self.assertIn("VIA23 ( 46740 * ) ;", aligned)
        self.assertNotIn("46737", aligned)
        self.assertIn("1 path ends aligned", out)
        self.assertTrue(kept)

    def test_short_first_step(self):
        aligned, out, _ = self.run_script(nets("M2 ( 128817 125775 0 ) ( 128820 * ) ( 129501 * ) VIA23 ( * 124785 )"))
        self.assertIn("M2 ( 128820 125775 ) ( 129501 * ) VIA23 ( * 124785 )", aligned)
        self.assertIn("1 path ends aligned", out)

    def test_left_alone(self):
        cases = [
            # the point before the short step has an extension of its own
            "M3 ( 153981 127089 ) ( * 128097 ) VIA23 ( 152760 * 0 ) ( 152757 * 0 )",
            # a step of half the width or more
            "M3 ( 196700 95157 ) ( 196650 * ) ( 196641 * 0 )",
            # a via between the last two points
            "M2 ( 100000 5000 ) ( 100100 * ) VIA23 ( 100103 * 0 )",
            # a turn before the short step
            "M2 ( 100000 5000 ) ( 100100 * ) ( * 5003 0 )",
            # a step back against the one before
            "M2 ( 100000 5000 ) ( 100100 * ) ( 100097 * 0 )",
            # the last point at the default extension
            "M2 ( 100000 5000 ) ( 100100 * ) ( 100103 * )",
        ]
        text = nets(*cases)
        aligned, out, kept = self.run_script(text)
        self.assertEqual(aligned, text)
        self.assertIn("no path end to align", out)
        self.assertFalse(kept)

    def test_no_nets_section(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.def")
            with open(path, "w") as stream:
                stream.write(HEAD + "END DESIGN\n")
            result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
