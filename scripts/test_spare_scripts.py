import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

# width and height in um, signal inputs, outputs
MASTERS = {
    "DFFHQNx1_ASAP7_75t_R": (1.08, 0.27, ["CLK", "D"], ["QN"]),
    "SDFHx1_ASAP7_75t_R": (1.35, 0.27, ["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx1_ASAP7_75t_R": (1.296, 0.27, ["CLK", "ENA", "SE"], ["GCLK"]),
    "NAND2xp5_ASAP7_75t_R": (0.216, 0.27, ["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_R": (0.162, 0.27, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": (0.324, 0.27, ["A"], ["Y"]),
    "BUFx4_ASAP7_75t_R": (0.432, 0.27, ["A"], ["Y"]),
    "TIELOx1_ASAP7_75t_R": (0.162, 0.27, [], ["L"]),
    "TAPCELL_ASAP7_75t_R": (0.108, 0.27, [], []),
    "FILLERxp5_ASAP7_75t_R": (0.054, 0.27, [], []),
    "DECAPx2_ASAP7_75t_R": (0.216, 0.27, [], []),
    "fakeram_16x16": (3.024, 1.62, ["clk", "addr_in[0]"], ["rd_out[0]"]),
}

GROUP = """{
  "prefix": "spare_",
  "vt": "R",
  "members": [
    {"kind": "inv", "master": "INVx1_ASAP7_75t_R", "count": 2},
    {"kind": "nand2", "master": "NAND2xp5_ASAP7_75t_R", "count": 1},
    {"kind": "flop", "master": "SDFHx1_ASAP7_75t_R", "count": 1}
  ],
  "ties": [
    {"kind": "tielo_logic", "master": "TIELOx1_ASAP7_75t_R", "pin": "L", "drives": "logic"},
    {"kind": "tielo_flop", "master": "TIELOx1_ASAP7_75t_R", "pin": "L", "drives": "flop"}
  ]
}
"""

# eight rows of 420 sites from (0.54, 0.54) in a 24 x 6.48 um die, in nm
ROWS = 8
ROW_START = 540
ROW_END = 540 + 420 * 54
DIE = (24000, 6480)
STRAPS = (6000, 12000, 18000)
STRAP_WIDTH = 224

# u_a on the west, u_b on the east and one u_a gate in the 1.026 um gap
# between the two memories
LOGIC = [
    ("u_a.count_reg_0_", "DFFHQNx1_ASAP7_75t_R", 1.08, 0),
    ("_123_", "NAND2xp5_ASAP7_75t_R", 2.7, 1),
    ("u_a.count_reg_1_", "DFFHQNx1_ASAP7_75t_R", 1.08, 2),
    ("rebuffer7", "BUFx2_ASAP7_75t_R", 3.24, 2),
    ("clkbuf_1_0__x_", "BUFx4_ASAP7_75t_R", 2.16, 3),
    ("u_a.clk_gate", "ICGx1_ASAP7_75t_R", 2.7, 4),
    ("_125_", "INVx1_ASAP7_75t_R", 13.716, 3),
    ("_124_", "NAND2xp5_ASAP7_75t_R", 19.98, 1),
    ("u_b.state_reg_0_", "DFFHQNx1_ASAP7_75t_R", 20.52, 0),
    ("u_b.state_reg_1_", "DFFHQNx1_ASAP7_75t_R", 20.52, 2),
]
MEMORIES = [("ram0", 10.26, "N"), ("ram1", 14.31, "FN")]

# one group next to each module
SPARES = [
    ("spare_g000_flop_0", "SDFHx1_ASAP7_75t_R", 2.7, 0),
    ("spare_g000_tielo_flop", "TIELOx1_ASAP7_75t_R", 4.05, 0),
    ("spare_g000_inv_0", "INVx1_ASAP7_75t_R", 3.24, 1),
    ("spare_g000_inv_1", "INVx1_ASAP7_75t_R", 3.402, 1),
    ("spare_g000_nand2_0", "NAND2xp5_ASAP7_75t_R", 3.564, 1),
    ("spare_g000_tielo_logic", "TIELOx1_ASAP7_75t_R", 3.78, 1),
    ("spare_g001_flop_0", "SDFHx1_ASAP7_75t_R", 18.9, 0),
    ("spare_g001_tielo_flop", "TIELOx1_ASAP7_75t_R", 20.25, 0),
    ("spare_g001_inv_0", "INVx1_ASAP7_75t_R", 19.44, 1),
    ("spare_g001_inv_1", "INVx1_ASAP7_75t_R", 19.602, 1),
    ("spare_g001_nand2_0", "NAND2xp5_ASAP7_75t_R", 19.764, 1),
    ("spare_g001_tielo_logic", "TIELOx1_ASAP7_75t_R", 20.196, 1),
]

PINS = """PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 540 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 1080 ) N ;
END PINS
"""

NETS = r"""NETS 12 ;
    - clk ( PIN clk ) ( u_a\.clk_gate CLK ) ( u_b\.state_reg_0_ CLK ) ( u_b\.state_reg_1_ CLK ) + USE CLOCK ;
    - u_a_gclk ( u_a\.clk_gate GCLK ) ( clkbuf_1_0__x_ A ) + USE CLOCK ;
    - u_a_clk ( clkbuf_1_0__x_ Y ) ( u_a\.count_reg_0_ CLK ) ( u_a\.count_reg_1_ CLK ) + USE CLOCK ;
    - n1 ( u_a\.count_reg_0_ QN ) ( _123_ A ) + USE SIGNAL ;
    - n2 ( _123_ Y ) ( u_a\.count_reg_1_ D ) + USE SIGNAL ;
    - n3 ( u_a\.count_reg_1_ QN ) ( rebuffer7 A ) + USE SIGNAL ;
    - n4 ( rebuffer7 Y ) ( _125_ A ) + USE SIGNAL ;
    - n5 ( _125_ Y ) ( u_a\.count_reg_0_ D ) + USE SIGNAL ;
    - n6 ( u_b\.state_reg_0_ QN ) ( _124_ A ) + USE SIGNAL ;
    - n7 ( _124_ Y ) ( u_b\.state_reg_1_ D ) + USE SIGNAL ;
    - din ( PIN din ) ( u_b\.state_reg_0_ D ) + USE SIGNAL ;
    - dout ( u_b\.state_reg_1_ QN ) ( PIN dout ) + USE SIGNAL ;
END NETS
"""

PLANNED = re.compile(r"^  \{(\S+) (\S+) ([\d.]+) ([\d.]+) (\w+)\}$", re.M)


def lef_text():
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t"]
    for master, (width, height, inputs, outputs) in MASTERS.items():
        lines += [f"MACRO {master}", f"  CLASS {'BLOCK' if height > 0.3 else 'CORE'} ;", f"  SIZE {width} BY {height} ;"]
        pins = [(pin, "INPUT", "SIGNAL") for pin in inputs] + [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        for pin, direction, use in pins + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def size(master):
    width, height = MASTERS[master][:2]
    return round(width * 1000), round(height * 1000)


def row_y(index):
    return 540 + 270 * index


def row_orient(index):
    return "N" if index % 2 == 0 else "FS"


def on_row(name, master, x, row):
    return (name, master, round(x * 1000), row_y(row), row_orient(row), "PLACED")


def box(cell):
    width, height = size(cell[1])
    return cell[2], cell[3], cell[2] + width, cell[3] + height


def layout_cells(spares=()):
    cells = [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", ROW_START, row_y(index), row_orient(index), "FIXED")
             for index in range(ROWS)]
    cells += [on_row(*cell) for cell in LOGIC]
    cells += [(name, "fakeram_16x16", round(x * 1000), row_y(1), orient, "FIXED") for name, x, orient in MEMORIES]
    cells += [on_row(*cell) for cell in spares]

    # fill every free site, as the flow leaves a routed layout
    for index in range(ROWS):
        y = row_y(index)
        busy = sorted((x0, x1) for x0, y0, x1, y1 in map(box, cells) if y0 < y + 270 and y1 > y)
        cursor = ROW_START
        for start, end in busy + [(ROW_END, ROW_END)]:
            while cursor < start:
                master = "DECAPx2_ASAP7_75t_R" if start - cursor >= 216 else "FILLERxp5_ASAP7_75t_R"
                cells.append((f"FILLER_{index}_{cursor}", master, cursor, y, row_orient(index), "PLACED"))
                cursor += size(master)[0]
            cursor = max(cursor, end)
    return cells


def def_text(cells, blockages=(), soft=False):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for index in range(ROWS):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {ROW_START} {row_y(index)} {row_orient(index)} "
                     f"DO {(ROW_END - ROW_START) // 54} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y, orient, status in cells:
        escaped = name.replace(".", "\\.")
        lines.append(f"    - {escaped} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(PINS.rstrip())
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for x0, y0, x1, y1 in blockages:
            lines.append(f"    - PLACEMENT{' + SOFT' if soft else ''} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
        lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    for net, use, straps in (("VDD", "POWER", STRAPS[0::2]), ("VSS", "GROUND", STRAPS[1::2])):
        shapes = [f"M5 {STRAP_WIDTH} + SHAPE STRIPE ( {x} 0 ) ( * {DIE[1]} )" for x in straps]
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append("      + ROUTED " + "\n      NEW ".join(shapes) + " ;")
    lines.append("END SPECIALNETS")
    lines.append(NETS.rstrip())
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def names(path):
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


class SpareScriptsTest(unittest.TestCase):

    def setUp(self):
        work = tempfile.TemporaryDirectory()
        self.addCleanup(work.cleanup)
        self.folder = Path(work.name)
        self.lef = self.write("cells.lef", lef_text())
        self.group = self.write("group.json", GROUP)
        self.base = self.write("base.def", def_text(layout_cells()))
        self.spared = self.write("spared.def", def_text(layout_cells(SPARES)))

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def run_script(self, script, *arguments):
        result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    def cover(self, def_path, *options):
        out = self.folder / "cover.txt"
        code, output = self.run_script("spare_cover.py", "--def", def_path, "--lef", self.lef,
                                       "--modules", "u_(a)", "--out", out, *options)
        return code, output, out

    def plan(self, def_path, *options):
        out = self.folder / "plan.tcl"
        code, output = self.run_script("spare_plan.py", "--def", def_path, "--lef", self.lef, "--group", self.group,
                                       "--pitch", 8, "--reach", 10, "--strap-layer", "M5", "--out", out, *options)
        return code, output, out

    def reach(self, def_path, *options):
        return self.run_script("spare_reach.py", "--def", def_path, "--lef", self.lef, "--group", self.group,
                               "--reach", 10, "--out", self.folder / "reach.txt", *options)

    def without(self, pattern):
        return self.write("probe.def", def_text(layout_cells([cell for cell in SPARES if not re.search(pattern, cell[0])])))

    # spare_cover.py

    def test_cover_takes_gates_by_their_nets(self):
        code, output, out = self.cover(self.base)
        self.assertEqual(code, 0, output)
        self.assertEqual(names(out), ["_123_", "_125_", "u_a.clk_gate", "u_a.count_reg_0_", "u_a.count_reg_1_"])
        self.assertIn("spare_cover: 5 cells listed (3 named, 2 by their nets), 1 cells owned by their fan-in, "
                      "2 repeaters left out, 0 cells reached from no named cell, 2 nets not walked, "
                      "0 cells in narrow gaps left out", output)

    def test_cover_owns_a_gate_by_what_it_feeds(self):
        text = self.base.read_text()
        feeds_register = "- n5 ( _125_ Y ) ( u_a\\.count_reg_0_ D ) + USE SIGNAL ;"
        self.assertIn(feeds_register, text)

        # a memory of no module: the gate belongs to what feeds it
        to_memory = text.replace(feeds_register, "- n5 ( _125_ Y ) ( ram1 addr_in[0] ) + USE SIGNAL ;")
        code, output, out = self.cover(self.write("memory.def", to_memory))
        self.assertEqual(code, 0, output)
        self.assertIn("_125_", names(out))

        # a memory of another module takes the gate
        for module, listed in (("u_b", False), ("u_a", True)):
            owned = to_memory.replace("- ram1 fakeram_16x16", f"- {module}\\.ram1 fakeram_16x16")
            owned = owned.replace("( ram1 addr_in[0] )", f"( {module}\\.ram1 addr_in[0] )")
            code, output, out = self.cover(self.write("owned.def", owned))
            self.assertEqual(code, 0, output)
            self.assertEqual("_125_" in names(out), listed, module)
            self.assertNotIn(f"{module}.ram1", names(out))

    def test_cover_keeps_repeaters_on_request(self):
        code, output, out = self.cover(self.base, "--with-repeaters")
        self.assertEqual(code, 0, output)
        self.assertIn("rebuffer7", names(out))
        self.assertIn("clkbuf_1_0__x_", names(out))
        self.assertNotIn("_124_", names(out))

    def test_cover_leaves_gap_cells_out(self):
        left_out = self.folder / "apart.txt"
        code, output, out = self.cover(self.base, "--narrow-gap", 2, "--left-out", left_out)
        self.assertEqual(code, 0, output)
        self.assertNotIn("_125_", names(out))
        self.assertEqual(names(left_out), ["_125_  # in the 1.03 um gap between ram0 and ram1"])

        code, output, out = self.cover(self.base, "--narrow-gap", 1, "--left-out", left_out)
        self.assertEqual(code, 0, output)
        self.assertIn("_125_", names(out))
        self.assertEqual(names(left_out), [])

    def test_cover_needs_a_file_for_gap_cells(self):
        code, output, _ = self.cover(self.base, "--narrow-gap", 2)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_cover: 1 cells lie in narrow gaps and no --left-out file is given", output)

    def test_cover_fails_on_a_net_to_an_unplaced_cell(self):
        text = self.base.read_text()
        placed = "- _124_ NAND2xp5_ASAP7_75t_R + PLACED ( 19980 810 ) FS ;"
        self.assertIn(placed, text)
        broken = self.write("unplaced.def", text.replace(placed, "- _124_ NAND2xp5_ASAP7_75t_R + UNPLACED ;"))
        code, output, _ = self.cover(broken)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_cover: net n6 names _124_, which is no placed cell", output)

    def test_cover_matches_whole_module_names(self):
        renamed = self.write("renamed.def", self.base.read_text().replace("u_b\\.", "u_ab\\."))
        out = self.folder / "cover.txt"
        code, output = self.run_script("spare_cover.py", "--def", renamed, "--lef", self.lef,
                                       "--modules", "u_a|u_c", "--out", out)
        self.assertEqual(code, 0, output)
        self.assertFalse([name for name in names(out) if name.startswith("u_ab.")], names(out))
        self.assertNotIn("_124_", names(out))

    # spare_plan.py

    def check_plan(self, *options):
        code, output, plan = self.plan(self.base, "--cover", ".*", "--halo", 0.27, "--pin-halo", "fakeram.*:0.54", *options)
        self.assertEqual(code, 0, output)
        text = plan.read_text()
        removed = set(re.search(r"^set spare_fill_removed \{(.*)\}$", text, re.M).group(1).split())
        block = text.split("set spare_cells {\n", 1)[1].split("\n}\n", 1)[0]
        planned = [(name, master, round(float(x) * 1000), round(float(y) * 1000), orient, "PLACED")
                   for name, master, x, y, orient in PLANNED.findall(block)]
        self.assertTrue(planned, text)
        groups = {name.split("_")[1] for name, *_ in planned}
        self.assertIn(f"spare_plan: {len(groups)} groups, {len(planned)} cells", output)
        self.assertIn("{spare_g000_flop_tie spare_g000_tielo_flop L {spare_g000_flop_0 CLK spare_g000_flop_0 D "
                      "spare_g000_flop_0 SE spare_g000_flop_0 SI}}", text)

        # legal sites, clear of the straps, on fill only
        base = layout_cells()
        kept = [cell for cell in base if cell[0] not in removed]
        self.assertTrue(removed <= {cell[0] for cell in base if cell[0].startswith("FILLER_")}, removed)
        for cell in planned:
            x0, y0, x1, y1 = box(cell)
            row = (y0 - 540) // 270
            self.assertIn(row, range(ROWS), cell)
            self.assertEqual((y0, cell[4]), (row_y(row), row_orient(row)), cell)
            self.assertEqual((x0 - ROW_START) % 54, 0, cell)
            self.assertTrue(ROW_START <= x0 and x1 <= ROW_END, cell)
            for strap in STRAPS:
                self.assertFalse(x0 < strap + STRAP_WIDTH / 2 and x1 > strap - STRAP_WIDTH / 2, cell)
            for other in kept + planned:
                if other is not cell:
                    ox0, oy0, ox1, oy1 = box(other)
                    self.assertFalse(x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1, (cell, other))

        placed = self.write("planned.def", def_text(kept + planned))
        code, report = self.reach(placed, "--cover", ".*")
        self.assertEqual(code, 0, report)
        self.assertIn(f"groups {len(groups)}, spare and tie cells {len(planned)} of", report)
        self.assertIn("spare_reach: pass", report)
        return output

    def test_plan_brings_every_cell_within_reach(self):
        output = self.check_plan()
        self.assertIn("0 grid points without room", output)

    def test_plan_closes_the_cover_with_extra_groups(self):
        # a narrow window leaves every grid point without room
        output = self.check_plan("--window", 0.5)
        self.assertIn("3 grid points without room", output)
        self.assertIn("spare_plan: no room at (13.8, 1.5); covered by the extra groups", output)

    def test_plan_refuses_a_start_with_spares(self):
        code, output, plan = self.plan(self.spared, "--cover", ".*")
        self.assertEqual(code, 1, output)
        self.assertIn("spare_plan: the start already has cells named spare_*", output)
        self.assertFalse(plan.exists())

    def test_plan_fails_without_room_near_a_cell(self):
        # no free site within reach/2 of u_a's cells
        blocked = self.write("blocked.def", def_text(layout_cells(), blockages=[(0, 0, 9720, DIE[1])]))
        code, output, plan = self.plan(blocked, "--cover", ".*")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"spare_plan: no room for a group within 5\.0 um of \(\d+\.\d, \d+\.\d\), "
                                 r"\d+\.\d um from the nearest spare")
        self.assertFalse(plan.exists())

    def test_plan_places_under_a_soft_blockage_over_a_cell(self):
        # the same keep-out as above, soft: the cells under it take groups there
        blocked = self.write("blocked.def", def_text(layout_cells(), blockages=[(0, 0, 9720, DIE[1])], soft=True))
        code, output, plan = self.plan(blocked, "--cover", ".*")
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"spare_plan: group for \(\d+\.\d, \d+\.\d\) placed under its soft blockage")
        cells = [(name, float(x)) for name, _, x, _, _ in PLANNED.findall(plan.read_text())]
        self.assertTrue(any(x < 9.72 for _, x in cells), cells)

    def test_plan_needs_vertical_straps(self):
        code, output, _ = self.plan(self.base, "--cover", ".*", "--strap-layer", "M6")
        self.assertEqual(code, 1, output)
        self.assertIn("spare_plan: no vertical M6 straps found", output)

    # spare_reach.py

    def test_reach_passes_with_a_group_near_each_module(self):
        code, output = self.reach(self.spared, "--cover", ".*")
        self.assertEqual(code, 0, output)
        self.assertIn("groups 2, spare and tie cells 12 of 22", output)
        self.assertIn("spare_reach: pass, farthest 7.34 um against 10.0 um", output)

    def test_reach_fails_without_a_group(self):
        code, output = self.reach(self.without("spare_g001_"), "--cover", ".*")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"\nflop +1 +18\.23  u_b\.state_reg_1_\n")
        self.assertIn("spare_reach: fail, farthest 18.23 um against 10.0 um", output)

    def test_reach_fails_without_a_kind(self):
        code, output = self.reach(self.without("_flop_0$"), "--cover", ".*")
        self.assertEqual(code, 1, output)
        self.assertIn("spare_reach: fail, farthest 7.34 um against 10.0 um, no spare of kind flop", output)

    def test_reach_fails_on_a_cover_cell_not_in_the_layout(self):
        cover = self.write("cover.txt", "u_a.count_reg_0_\nu_a.count_reg_2_\n")
        code, output = self.reach(self.spared, "--cover-file", cover)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_reach: 1 cells of the cover file are not functional cells of the layout, "
                      "such as u_a.count_reg_2_", output)

    def test_reach_gives_gap_cells_apart(self):
        left_out = self.folder / "apart.txt"
        code, output, cover = self.cover(self.base, "--narrow-gap", 2, "--left-out", left_out)
        self.assertEqual(code, 0, output)

        # the gap cell is beyond reach of the west group, the only one left
        code, output = self.reach(self.without("spare_g001_"), "--cover-file", cover, "--apart", left_out)
        self.assertEqual(code, 0, output)
        self.assertIn(f"given apart, not judged ({left_out}):\n  _125_ at (13.8, 1.5): farthest kind 11.23 um", output)
        self.assertIn("spare_reach: pass", output)

        code, output = self.reach(self.without("spare_g001_"), "--cover-file", cover, "--apart", left_out,
                                  "--apart-reach", 10)
        self.assertEqual(code, 1, output)
        self.assertIn(f"given apart, against 10.0 um ({left_out}):", output)
        self.assertIn("spare_reach: fail, farthest 3.05 um against 10.0 um, a cell given apart at 11.23 um "
                      "against 10.0 um", output)

        code, output = self.reach(self.without("spare_g001_"), "--cover-file", cover, "--apart", left_out,
                                  "--apart-reach", 12)
        self.assertEqual(code, 0, output)

    def test_reach_gives_gap_cells_apart_without_spares(self):
        left_out = self.folder / "apart.txt"
        code, output, cover = self.cover(self.base, "--narrow-gap", 2, "--left-out", left_out)
        self.assertEqual(code, 0, output)

        code, output = self.reach(self.base, "--cover-file", cover, "--apart", left_out)
        self.assertEqual(code, 1, output)
        self.assertIn("  _125_ at (13.8, 1.5): no spare in the layout", output)
        self.assertIn("no spare of kind inv", output)


if __name__ == "__main__":
    unittest.main()
