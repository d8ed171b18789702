#!/usr/bin/env python3
"""Unit tests of the clock analysis script spef_paths.py on small files."""
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spef_paths.py")

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk_a
*2 drv
*3 ld1
*4 ld2
*5 other
"""

# drv/Y -> n1 (100 ohm) -> ld1/A (200 ohm); n1 -> n2 (50 ohm) -> ld2/A (300 ohm)
NET = """
*D_NET *1 0.004
*CONN
*I *2:Y O *D BUFx2
*I *3:A I *D BUFx2
*I *4:A I *D BUFx2
*CAP
1 *1:1 0.002
2 *1:2 0.001
3 *3:A 0.0005
4 *4:A 0.0004 
5 *1:2 *5:1 0.0001
*RES
1 *2:Y *1:1 100
2 *1:1 *3:A 200
3 *1:1 *1:2 50
4 *1:2 *4:A 300
*END
"""


def run(text, pattern="^clk_"):
    with tempfile.NamedTemporaryFile("w", suffix=".spef", delete=False) as spef:
        spef.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, spef.name, "--pattern", pattern],
                              capture_output=True, text=True)
    finally:
        os.unlink(spef.name)


class SpefPaths(unittest.TestCase):
    def test_paths(self):
        result = run(HEADER + NET)
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "clk_a: 650 ohm, 4.0 fF of wire")
        # ld1: 100 * 4.0 fF + 200 * 0.5 fF = 0.5 ps; ld2: 100 * 4.0 + 50 * 1.5 + 300 * 0.4 = 0.595 ps
        self.assertRegex(lines[1], r"^  ld1/A +300 ohm +0\.5 ps$")
        self.assertRegex(lines[2], r"^  ld2/A +450 ohm +0\.6 ps$")

    def test_no_match_fails(self):
        result = run(HEADER + NET, pattern="^nothing")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no net matches", result.stderr)

    def test_unread_line_fails(self):
        result = run(HEADER + NET.replace("4 *1:2 *4:A 300", "4 *1:2 *4:A 300 extra"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unread resistance line", result.stderr)

    def test_loop_fails(self):
        result = run(HEADER + NET.replace("*END", "5 *3:A *4:A 10\n*END"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("loop", result.stderr)

    def test_unreached_load_fails(self):
        result = run(HEADER + NET.replace("4 *1:2 *4:A 300\n", ""))
        self.assertEqual(result.returncode, 1)
        self.assertIn("not reached", result.stderr)


if __name__ == "__main__":
    unittest.main()
