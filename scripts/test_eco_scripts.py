import json
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

# only the kit's combinational cells, so the Liberty read stays short
LIBERTY = [f"/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_RVT_SS_nldm_2*.lib*"
           for group in ("SIMPLE", "INVBUF")]

COMPONENTS = [
    ("u_ctrl\\.flag_reg", "DFFHQNx1_ASAP7_75t_R", 1080, 540, "N"),
    ("_10_", "NAND2xp5_ASAP7_75t_R", 2700, 540, "N"),
    ("spare_g000_inv_0", "INVx1_ASAP7_75t_R", 3240, 810, "FS"),
]

PINS = """PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) N ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 1080 ) N ;
END PINS"""

SPECIALNETS = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 224 + SHAPE STRIPE ( 5000 0 ) ( * 5400 ) ;
END SPECIALNETS"""

# wiring of each net, first the pins, then one line per ROUTED or NEW segment
ROUTES = [
    ("clk", "( PIN clk ) ( u_ctrl\\.flag_reg CLK )", "CLOCK",
     ["M4 ( 0 1620 ) ( 1200 * ) VIA34", "M3 ( 1200 1620 ) ( * 700 ) VIA23", "M2 ( 1200 700 ) VIA12"]),
    ("n1", "( u_ctrl\\.flag_reg QN ) ( _10_ A )", "SIGNAL",
     ["M1 ( 1300 600 ) ( * 700 ) VIA12", "M2 ( 1300 700 ) ( 2750 * ) VIA23", "M3 ( 2750 700 ) ( * 900 )",
      "M2 ( 2750 700 ) RECT ( -20 -9 20 9 )"]),
    ("flag", "( _10_ Y ) ( PIN flag )", "SIGNAL",
     ["M2 ( 2900 700 ) ( 10000 * ) VIA23", "M3 ( 10000 700 ) ( * 1080 ) VIA34"]),
]


def layout_def(routes=ROUTES):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 5400 ) ;", f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in COMPONENTS]
    lines += ["END COMPONENTS", PINS, SPECIALNETS, f"NETS {len(routes)} ;"]
    for net, pins, use, segments in routes:
        lines.append(f"    - {net} {pins} + USE {use}")
        lines.append("      + ROUTED " + "\n      NEW ".join(segments) + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


CHAINS = """chain 0 clock core_clk flops 3 first u_a.count_reg_0_ last u_a.count_reg_2_
  u_a.count_reg_0_
  u_a.count_reg_1_
  u_a.count_reg_2_
chain 1 clock core_clk flops 2 first u_b.data\\[0\\]$_DFF_P_ last u_b.data\\[1\\]$_DFF_P_
  u_b.data\\[0\\]$_DFF_P_
  u_b.data\\[1\\]$_DFF_P_
chain 2 clock ring_clk flops 1 first u_ring.valid_reg last u_ring.valid_reg
  u_ring.valid_reg
"""

# two flops with QN outputs, their AND made of a NAND2 and an inverter, an
# inverter on the input port, and a NAND2 with one input tied high
POINTS_NETLIST = r"""module eco_block (clk, in_a, out_y, tied_y);
 input clk;
 input in_a;
 output out_y;
 output tied_y;
 wire first_n;
 wire second_n;
 wire nand_y;
 wire and_y;
 wire one;

 DFFHQNx1_ASAP7_75t_R \u_ctrl.first$_DFF_P_  (.CLK(clk),
    .D(in_a),
    .QN(first_n));
 DFFHQNx1_ASAP7_75t_R \u_ctrl.second$_DFF_P_  (.CLK(clk),
    .D(and_y),
    .QN(second_n));
 NAND2xp5_ASAP7_75t_R _10_ (.A(first_n),
    .B(second_n),
    .Y(nand_y));
 INVx1_ASAP7_75t_R _11_ (.A(nand_y),
    .Y(and_y));
 INVx1_ASAP7_75t_R _12_ (.A(in_a),
    .Y(out_y));
 TIEHIx1_ASAP7_75t_R _13_ (.H(one));
 NAND2xp5_ASAP7_75t_R _14_ (.A(in_a),
    .B(one),
    .Y(tied_y));
endmodule
"""

# release: the response bit reads the status register through a buffer and
# the spare flop has its inputs tied low; after the change the spare holds
# the flag and feeds the response bit
SCOPE_RELEASE = r"""module eco_block (clk, status_in, rsp_rdata);
 input clk;
 input status_in;
 output [1:0] rsp_rdata;
 wire status_n;
 wire low;

 DFFHQNx1_ASAP7_75t_R \u_cfg.status$_DFF_P_  (.CLK(clk),
    .D(status_in),
    .QN(status_n));
 DFFHQNx1_ASAP7_75t_R \u_cfg.rsp_rdata[16]$_DFF_P_  (.CLK(clk),
    .D(status_n),
    .QN(rsp_rdata[1]));
 DFFHQNx1_ASAP7_75t_R \u_cfg.rsp_rdata[0]$_DFF_P_  (.CLK(clk),
    .D(status_in),
    .QN(rsp_rdata[0]));
 TIELOx1_ASAP7_75t_R spare_g000_tielo_flop (.L(low));
 SDFHx1_ASAP7_75t_R spare_g000_flop_0 (.CLK(low),
    .D(low),
    .SE(low),
    .SI(low),
    .QN(spare_q));
 NAND2xp5_ASAP7_75t_R spare_g000_nand2_0 (.A(low),
    .B(low),
    .Y(spare_y));
endmodule
"""

SCOPE_ECO = SCOPE_RELEASE.replace(".D(status_n),", ".D(spare_y),").replace(
    "SDFHx1_ASAP7_75t_R spare_g000_flop_0 (.CLK(low),\n    .D(low),",
    "SDFHx1_ASAP7_75t_R spare_g000_flop_0 (.CLK(clk),\n    .D(status_in),").replace(
    ".A(low),\n    .B(low),", ".A(status_n),\n    .B(spare_q),")


def listed(path):
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


class EcoScriptsTest(unittest.TestCase):

    def setUp(self):
        work = tempfile.TemporaryDirectory()
        self.addCleanup(work.cleanup)
        self.folder = Path(work.name)

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def run_script(self, script, *arguments):
        result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                                capture_output=True, text=True, timeout=60)
        return result.returncode, result.stdout + result.stderr

    # eco_layers.py

    def layers(self, final_text, *held, start_text=None):
        start = self.write("start.def", start_text or layout_def())
        final = self.write("final.def", final_text)
        out = self.folder / "layers.txt"
        out.unlink(missing_ok=True)
        code, output = self.run_script("eco_layers.py", "--start", start, "--final", final, "--held", *held,
                                       "--out", out)
        report = out.read_text() if out.exists() else ""
        masks = re.search(r"^mask list:(.*)$", report, re.M)
        return code, output, report, masks.group(1).split() if masks else None

    def changed(self, old, new):
        text = layout_def()
        self.assertIn(old, text)
        return text.replace(old, new)

    def extended(self, segment):
        end = "M3 ( 2750 700 ) ( * 900 )"
        return self.changed(end, f"{end}\n      NEW {segment}")

    def test_layers_same_layout(self):
        code, output, report, masks = self.layers(layout_def())
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, [], report)
        self.assertIn("nets with other wiring: 0", report)

    def test_layers_wire_added(self):
        wire = self.extended("M2 ( 2750 900 ) ( 4000 * )")
        code, output, report, masks = self.layers(wire, "M5")
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, ["M2"], report)
        self.assertIn("layer M2: 1 nets, such as n1", report)

        code, output, report, masks = self.layers(wire, "M2", "M5")
        self.assertEqual(code, 1, output)
        self.assertEqual(masks, ["M2"], report)
        self.assertIn("fault: held layer M2 changed on 1 nets", report)

    def test_layers_via_added(self):
        via = self.extended("M4 ( 2750 900 ) VIA45")
        code, output, report, masks = self.layers(via)
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, ["M4", "V4", "M5"], report)

        code, output, report, masks = self.layers(via, "V4")
        self.assertEqual(code, 1, output)
        self.assertIn("fault: held layer V4 changed on 1 nets", report)

    def test_layers_fixed_parts(self):
        for section, old, new in (("COMPONENTS", "( 3240 810 ) FS", "( 3294 810 ) FS"),
                                  ("PINS", "PLACED ( 10000 1080 )", "PLACED ( 10000 1350 )"),
                                  ("SPECIALNETS", "STRIPE ( 5000 0 )", "STRIPE ( 5400 0 )")):
            with self.subTest(section=section):
                code, output, report, masks = self.layers(self.changed(old, new))
                self.assertEqual(code, 1, output)
                self.assertIn(f"fault: {section} differ", report)
                self.assertEqual(masks, [], report)

    def test_layers_star_and_rect(self):
        spelled = self.changed("M2 ( 1300 700 ) ( 2750 * ) VIA23\n      NEW M3 ( 2750 700 ) ( * 900 )",
                               "M2 ( 1300 700 ) ( 2750 700 ) VIA23\n      NEW M3 ( 2750 700 ) ( 2750 900 )")
        code, output, report, masks = self.layers(spelled)
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, [], report)

        # the star takes the new corner, so only M3 moves
        moved = self.changed("M3 ( 2750 700 ) ( * 900 )", "M3 ( 2750 700 ) ( * 950 )")
        code, output, report, masks = self.layers(moved)
        self.assertEqual(masks, ["M3"], report)

        patch = self.changed("RECT ( -20 -9 20 9 )", "RECT ( -20 -9 30 9 )")
        code, output, report, masks = self.layers(patch)
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, ["M2"], report)

        added = self.extended("M3 ( 2750 900 ) RECT ( -9 -20 9 20 )")
        code, output, report, masks = self.layers(added)
        self.assertEqual(code, 0, output)
        self.assertEqual(masks, ["M3"], report)

    def test_layers_unknown_via(self):
        unknown = self.changed("M3 ( 2750 700 ) ( * 900 )", "M3 ( 2750 700 ) ( * 900 ) VIA3x4")
        for start, final in ((None, unknown), (unknown, layout_def())):
            code, output, _, _ = self.layers(final, start_text=start)
            self.assertNotEqual(code, 0, output)
            self.assertIn("eco_layers: unknown via VIA3x4", output)

    # eco_chains.py

    def chains(self, after, before, report=CHAINS):
        out = self.folder / "chains.rpt"
        out.unlink(missing_ok=True)
        code, output = self.run_script("eco_chains.py", "--report", self.write("start.rpt", report), "--after", after,
                                       "--spare", "spare_g000_flop_0", "--before", before, "--out", out)
        return code, output, out

    def test_chains_insert_between_neighbours(self):
        code, output, out = self.chains("u_a.count_reg_1_", "u_a.count_reg_2_")
        self.assertEqual(code, 0, output)
        self.assertIn("spare_g000_flop_0 goes between u_a.count_reg_1_ and u_a.count_reg_2_ in chain 0, now 4 flops",
                      output)
        expected = CHAINS.replace("flops 3", "flops 4").replace("  u_a.count_reg_1_\n",
                                                                "  u_a.count_reg_1_\n  spare_g000_flop_0\n")
        self.assertEqual(out.read_text(), expected)

        # escaped names match their plain form
        code, output, out = self.chains("u_b.data[0]$_DFF_P_", "u_b.data[1]$_DFF_P_")
        self.assertEqual(code, 0, output)
        self.assertIn("chain 1 clock core_clk flops 3 first", out.read_text())
        self.assertIn("  u_b.data\\[0\\]$_DFF_P_\n  spare_g000_flop_0\n  u_b.data\\[1\\]$_DFF_P_\n", out.read_text())

    def test_chains_need_neighbours(self):
        for after, before in (("u_a.count_reg_0_", "u_a.count_reg_2_"), ("u_a.count_reg_2_", "u_a.count_reg_1_"),
                              ("u_a.count_reg_2_", "u_b.data[0]$_DFF_P_"), ("u_c.gone_reg", "u_c.lost_reg")):
            with self.subTest(after=after, before=before):
                code, output, out = self.chains(after, before)
                self.assertEqual(code, 1, output)
                self.assertIn(f"eco_chains: {after} then {before} found in 0 chains, not one", output)
                self.assertFalse(out.exists())

    def test_chains_count_against_list(self):
        report = CHAINS.replace("flops 3", "flops 5")
        code, output, out = self.chains("u_a.count_reg_0_", "u_a.count_reg_1_", report)
        self.assertEqual(code, 1, output)
        self.assertIn("eco_chains: chain 0 counts 5 flops and lists 3", output)
        self.assertFalse(out.exists())

    # eco_points.py

    def points(self, spec, samples=1024):
        out = self.folder / "points.json"
        out.unlink(missing_ok=True)
        code, output = self.run_script("eco_points.py", "--netlist", self.write("block.v", POINTS_NETLIST),
                                       "--liberty", *LIBERTY, "--points", self.write("spec.json", json.dumps(spec)),
                                       "--samples", samples, "--out", out)
        return code, output, json.loads(out.read_text()) if out.exists() else None

    def test_points_finds_nets_of_both_polarities(self):
        spec = {"groups": [], "points": [
            {"name": "both_low", "expr": "~v('u_ctrl.first') & ~v('u_ctrl.second')", "required": True},
            {"name": "input_low", "expr": "~v('in_a')", "required": True},
        ]}
        code, output, found = self.points(spec)
        self.assertEqual(code, 0, output)
        self.assertEqual(found["both_low"], ["+and_y", "-nand_y"])

        # the tie holds its NAND2 to an inverter of the port
        self.assertEqual(found["input_low"], ["+out_y", "+tied_y", "-in_a"])

    def test_points_fails_on_a_required_point_without_net(self):
        point = {"name": "mixed", "expr": "v('u_ctrl.first') & v('in_a')"}
        code, output, found = self.points({"groups": [], "points": [point]})
        self.assertEqual(code, 0, output)
        self.assertEqual(found, {"mixed": []})

        code, output, found = self.points({"groups": [], "points": [dict(point, required=True)]})
        self.assertEqual(code, 1, output)
        self.assertIn("eco_points: no net carries mixed", output)
        self.assertIsNone(found)

    def test_points_fails_on_a_constant_point(self):
        point = {"name": "status", "expr": "eq('u_ctrl.address', 24, 1)"}
        code, output, found = self.points({"groups": [], "points": [point]})
        self.assertEqual(code, 1, output)
        self.assertIn("eco_points: status is constant in the samples; the groups do not exercise it", output)
        self.assertIsNone(found)

        # a group that drives the address to the value exercises it
        group = {"name": "u_ctrl.address", "width": 24, "value": 1}
        code, output, found = self.points({"groups": [group], "points": [point]})
        self.assertEqual(code, 0, output)
        self.assertEqual(found, {"status": []})

    # eco_scope_list.py

    def scope(self, *arguments):
        release = self.write("release.v", SCOPE_RELEASE)
        eco = self.write("eco.v", SCOPE_ECO)
        return self.run_script("eco_scope_list.py", "--release", release, "--eco", eco,
                               "--registers", "u_cfg.rsp_rdata[16]$*", "spare_g000_flop_0", *arguments)

    def test_scope_list_writes_and_checks_clocks(self):
        scope_list = self.folder / "scope.txt"
        code, output = self.scope("--clocks", "spare_g000_flop_0=clk", "--write", scope_list)
        self.assertEqual(code, 0, output)
        self.assertIn("eco_scope_list: 2 registers, 1 output ports (rsp_rdata[1])", output)
        self.assertEqual(listed(scope_list), ["register spare_g000_flop_0", "register u_cfg.rsp_rdata[16]$_DFF_P_",
                                              "clock spare_g000_flop_0 clk", "port rsp_rdata[1]"])

        code, output = self.scope("--clocks", "spare_g000_flop_0=clk", "--check", scope_list)
        self.assertEqual(code, 0, output)
        self.assertIn(f"eco_scope_list: {scope_list} matches", output)

        # the list must name exactly the clocks of the change
        for clocks in ([], ["spare_g000_flop_0=ring_clk"], ["spare_g000_flop_0=clk", "u_cfg.status=clk"]):
            with self.subTest(clocks=clocks):
                code, output = self.scope("--clocks", *clocks, "--check", scope_list)
                self.assertEqual(code, 1, output)
                self.assertIn(f"eco_scope_list: {scope_list} lists clocks ['spare_g000_flop_0 clk']", output)

    def test_scope_list_fails_on_a_wrong_clock_line(self):
        scope_list = self.folder / "scope.txt"
        code, output = self.scope("--clocks", "spare_g000_flop_0=clk", "--write", scope_list)
        self.assertEqual(code, 0, output)
        text = scope_list.read_text()

        for wrong in ("clock spare_g000_flop_0 ring_clk\n", "clock spare_g000_flop_1 clk\n", ""):
            with self.subTest(wrong=wrong):
                self.write("scope.txt", text.replace("clock spare_g000_flop_0 clk\n", wrong))
                code, output = self.scope("--clocks", "spare_g000_flop_0=clk", "--check", scope_list)
                self.assertEqual(code, 1, output)
                self.assertIn("the change ['spare_g000_flop_0 clk']", output)

        # without clocks the list has no clock lines
        code, output = self.scope("--write", scope_list)
        self.assertEqual(code, 0, output)
        self.assertNotIn("clock", scope_list.read_text())
        code, output = self.scope("--check", scope_list)
        self.assertEqual(code, 0, output)


if __name__ == "__main__":
    unittest.main()
