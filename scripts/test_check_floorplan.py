import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_floorplan.py")

LEF = """
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
"""

CONFIG = """
export FLOORPLAN_UTILIZATION = 0.73
export FLOORPLAN_UTILIZATION_TOLERANCE = 0.05
export FLOORPLAN_PIN_SIDES = *:S
export FLOORPLAN_CLOCK_AT = core_clk 0.5 0 0.5
export FLOORPLAN_SUPPLY_PIN_LAYER = M6
export MAX_ROUTING_LAYER = M6
export SCAN_CHAIN_CLOCKS = core_clk
export SCAN_ENABLE_MAX_FANOUT = 8
"""

SIGNOFF = """
[routing]
top_layer = "M6"
top_supply_layer = "M6"
"""

# four flops in one chain on a 4 x 0.54 um core inside a 6 x 4.32 um die
DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4320 ) ;
ROW ROW_0 site 1080 1080 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_1 site 1080 1350 FS DO 74 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - out0 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 3000 240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 2000 240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 4000 240 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 4500 240 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT + LAYER M6 ( 0 -144 ) ( 4000 144 ) + FIXED ( 1080 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT + LAYER M6 ( 0 -144 ) ( 4000 144 ) + FIXED ( 1080 3000 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) ( f1 D ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f2 SI ) ( f2 D ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( f3 SI ) ( f3 D ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( out0 A ) ( f0 D ) + USE SIGNAL ;
    - scan_out[0] ( out0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""


class CheckFloorplanTest(unittest.TestCase):

    def run_checker(self, text):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "cells.lef").write_text(LEF)
            (folder / "config.mk").write_text(CONFIG)
            (folder / "tiny.toml").write_text(SIGNOFF)
            (folder / "tiny.def").write_text(text)
            result = subprocess.run(
                [sys.executable, str(SCRIPT), "--def", str(folder / "tiny.def"), "--config", str(folder / "config.mk"),
                 "--signoff", str(folder / "tiny.toml"), "--lef", str(folder / "cells.lef")],
                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, text, message):
        code, output = self.run_checker(text)
        self.assertEqual(code, 1, output)
        self.assertIn(message, output)

    def test_good_layout_passes(self):
        code, output = self.run_checker(DEF)
        self.assertEqual(code, 0, output)

    def test_pin_on_the_north_edge_fails(self):
        self.assert_fails(DEF.replace("PLACED ( 4000 240 )", "PLACED ( 4000 4080 )"),
                          "FAIL 4 signal pins on their edges: 1 not, such as scan_in[0]")

    def test_clock_off_the_middle_fails(self):
        self.assert_fails(DEF.replace("PLACED ( 3000 240 )", "PLACED ( 500 240 )"), "FAIL core_clk at (0.50, 0.24)")

    def test_broken_chain_fails(self):
        self.assert_fails(DEF.replace("( f1 QN ) ( f2 SI ) ( f2 D )", "( f1 QN ) ( f2 D )"),
                          "FAIL chain 0: scan_in[0] to scan_out[0] through 2 flops")

    def test_flop_left_off_the_chain_fails(self):
        broken = DEF.replace("( f0 QN ) ( f1 SI ) ( f1 D )", "( f0 QN ) ( f2 SI ) ( f1 D )")
        broken = broken.replace("( f1 QN ) ( f2 SI ) ( f2 D )", "( f1 QN ) ( f2 D )")
        self.assert_fails(broken, "FAIL every scan flop on a chain: 1 not, such as f1")

    def test_cell_outside_the_core_fails(self):
        self.assert_fails(DEF.replace("- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4104 1080 )",
                                      "- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 200 200 )"),
                          "FAIL every cell inside the core and every macro inside the die: 1 not, such as tap0")

    def test_signal_pin_above_the_top_layer_fails(self):
        self.assert_fails(DEF.replace("+ LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 2000 240 )",
                                      "+ LAYER M7 ( -12 -240 ) ( 12 240 ) + PLACED ( 2000 240 )"),
                          "FAIL signal pins at or below M6: scan_en is not")

    def test_utilization_off_target_fails(self):
        self.assert_fails(DEF.replace("DO 74 BY 1", "DO 30 BY 1"), "FAIL utilization")


if __name__ == "__main__":
    unittest.main()
