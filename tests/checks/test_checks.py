import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "checks"


def make(target, **settings):
    included = "tools/checks.mk" in (ROOT / "Makefile").read_text()
    command = ["make", "--no-print-directory"] + ([] if included else ["-f", "Makefile", "-f", "tools/checks.mk"])
    command += [target] + [f"{name}={value}" for name, value in settings.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


@pytest.mark.skipif(not os.environ.get("PDK_ROOT"), reason="needs the PDK")
def test_reset_x_fails_without_synchronizer_clear():
    result = make("reset-x", RESET_X_REPLACE=CASES / "reset_x_sync" / "dpd_reset_sync.sv",
                  RESET_X_DIR="build/checks/test/reset_x")
    assert result.returncode != 0
    assert "reset-x: FAIL" in result.stdout
    assert "pkt_in_tready x" in result.stdout


@pytest.mark.skipif(not os.environ.get("PDK_ROOT"), reason="needs the PDK")
def test_scan_shift_fails_on_cell_without_scan_enable():
    result = make("scan-shift", SCAN_DESIGN=CASES / "scan_shift_enable" / "santorini_dpd.v",
                  SCAN_DIR="build/checks/test/scan")
    assert result.returncode != 0
    assert "scan-shift: FAIL" in result.stdout
    assert "chain 5 of 3 cells did not shift its pattern through" in result.stdout
    assert "chain 0 of" not in result.stdout


REVISIONS = CASES / "revisions"


def compare(a_def, b_def):
    command = ["python3", str(ROOT / "checks" / "compare_revisions.py"), str(a_def), str(b_def)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_compare_revisions_passes_on_kept_edges(tmp_path):
    report = tmp_path / "report.txt"
    result = subprocess.run(["python3", "checks/compare_revisions.py", REVISIONS / "a.def", REVISIONS / "b.def",
                             "--report", report], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0
    assert result.stdout.splitlines() == [
        "compare-revisions: pins west 2, east 1, south 3, north 4, 2 macros compared, "
        "die height 2094.12 um in A, 1968.47 um in B, 0 differences: PASS"]
    assert report.read_text() == result.stdout


@pytest.mark.parametrize("case, messages", [
    ("b_east_moved", ["east pin scan_in[0]: location (2723.64 1453.2) in A, (2723.64 1457.04) in B"]),
    ("b_north_x", ["north pin coef_data[1]: x 1342.56 in A, 1344.48 in B"]),
    ("b_north_order", ["north pin coef_data[0]: number 1 from the west in A, 2 in B",
                       "north pin coef_data[1]: number 2 from the west in A, 1 in B"]),
    ("b_macro_moved", [r"macro g_lane\[0\].u_lane.u_bank.u_macro: location (2011.57 971.46) in A, "
                       "(2011.57 980.28) in B"]),
])
def test_compare_revisions_fails_on_changed_revision(case, messages):
    result = compare(REVISIONS / "a.def", REVISIONS / f"{case}.def")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert lines[-1].endswith("FAIL")
    for message in messages:
        assert message in lines


@pytest.mark.parametrize("old, new, message", [
    ("+ FIXED ( 1465440 1968110 )", "+ FIXED ( 1465440 2093760 )",
     "north pin coef_valid: location (1465.44 2093.76) is not on B's north edge at y 1968.47"),
    ("    - tx_tdata[0] + NET tx_tdata[0] + DIRECTION INPUT + USE SIGNAL\n", "    - tx_data[0] + NET tx_tdata[0]"
     " + DIRECTION INPUT + USE SIGNAL\n", "pin tx_tdata[0] is in A only"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "sg13g2_buf_2",
     "macro u_capture.u_tx_bank_0.u_macro: master RM_IHPSG13_1P_512x64_c2_bm_bist in A, sg13g2_buf_2 in B"),
    ("FIXED ( 360 927780 ) N", "FIXED ( 360 927780 ) FS", "west pin fb_tdata[0]: orientation N in A, FS in B"),
    ("+ USE POWER", "+ USE POWER + SHIELDNET VSS", "cannot read pin clause 'SHIELDNET VSS'"),
    ("PINS 10 ;", "PINS 11 ;", "PINS announces 11 entries and holds 10"),
    ("END PINS\n", "", "cannot read 'SPECIALNETS 2'"),
    ("\nPINS 10 ;", "\nPIN_LIST 10 ;", "PINS missing"),
    ("FIXED ( 2011570 971460 ) N ;", "FIXED ( 2011570 971460 ) N",
     "line 10: cannot read 'FIXED ( 2011570 971460 ) N - u_capture"),
])
def test_compare_revisions_fails_on_unreadable_or_changed_input(tmp_path, old, new, message):
    text = (REVISIONS / "b.def").read_text()
    assert old in text
    b_def = tmp_path / "b.def"
    b_def.write_text(text.replace(old, new, 1))
    result = compare(REVISIONS / "a.def", b_def)
    assert result.returncode == 1
    assert message in result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


def test_compare_revisions_fails_on_missing_file(tmp_path):
    result = compare(REVISIONS / "a.def", tmp_path / "missing.def")
    assert result.returncode == 1
    assert result.stdout.rstrip().endswith("a DEF file could not be read: FAIL")


IR_SOURCES = CASES / "ir_sources"


def test_ir_sources_feeds_each_strap_at_chip_crossings(tmp_path):
    out = tmp_path / "sources.toml"
    result = subprocess.run(["python3", "flow/ir_sources.py", IR_SOURCES / "grid.def", out], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert 'sources.VDD = [["TopMetal1", 29.600, 45.000], ["TopMetal1", 29.600, 225.000], ' \
        '["TopMetal1", 105.200, 45.000], ["TopMetal1", 105.200, 225.000]]' in text
    assert 'sources.VSS = [["TopMetal1", 67.400, 135.000]]' in text


def test_ir_sources_fails_on_net_without_straps(tmp_path):
    result = subprocess.run(["python3", "flow/ir_sources.py", IR_SOURCES / "no_vss_strap.def", tmp_path / "out.toml"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "no TopMetal1 straps on VSS" in result.stdout + result.stderr


VIEWS = CASES / "views"


def check_views(*arguments):
    return subprocess.run(["python3", "flow/check_views.py", *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_lef_check_fails_without_ground_pin_and_metal5_obstruction():
    result = check_views("lef", VIEWS / "santorini_dpd.lef", "--macro", "santorini_dpd",
                         "--netlist", VIEWS / "santorini_dpd.v")
    assert result.returncode == 1
    assert "lef: no supply pin VSS" in result.stdout
    assert "lef: no obstruction on Metal5" in result.stdout
    assert "lef: obstruction on TopMetal2, which the block must leave free" in result.stdout
    assert "lef: netlist ports without a pin (1): scan_en" in result.stdout
    assert result.stdout.rstrip().endswith("lef: FAIL")


def test_lef_check_passes_once_the_faults_are_mended(tmp_path):
    text = (VIEWS / "santorini_dpd.lef").read_text()
    text = text.replace("    LAYER TopMetal2 ;\n     RECT  0 0 200 150 ;\n", "")
    text = text.replace("    LAYER TopMetal1 ;\n     RECT", "    LAYER Metal5 ;\n     RECT  0 0 200 150 ;\n"
                        "    LAYER TopMetal1 ;\n     RECT")
    ground = ("  PIN VSS\n    DIRECTION INOUT ;\n    USE GROUND ;\n    PORT\n      LAYER TopMetal1 ;\n"
              "        RECT  70 0 74 150 ;\n    END\n  END VSS\n")
    scan_en = ("  PIN scan_en\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n"
               "        RECT  199.28 40.1 200 40.3 ;\n    END\n  END scan_en\n")
    text = text.replace("  OBS\n", ground + scan_en + "  OBS\n")
    lef = tmp_path / "santorini_dpd.lef"
    lef.write_text(text)
    result = check_views("lef", lef, "--macro", "santorini_dpd", "--netlist", VIEWS / "santorini_dpd.v")
    assert result.returncode == 0, result.stdout
    assert "lef: 5 signal pins (Metal2 2, Metal3 3), supply shapes on TopMetal1 (VDD 2, VSS 1)" in result.stdout


def test_lef_check_fails_on_missing_file(tmp_path):
    result = check_views("lef", tmp_path / "santorini_dpd.lef", "--macro", "santorini_dpd")
    assert result.returncode == 1
    assert "was not written" in result.stdout


def test_liberty_check_fails_on_fast_view_with_slow_clock_to_output():
    result = check_views("liberty", *(VIEWS / f"santorini_dpd_{corner}.lib" for corner in ("slow", "typ", "fast")),
                         "--cell", "santorini_dpd")
    assert result.returncode == 1
    assert "liberty: coef_valid clock to output [2.99766, 1.88001, 2.99766] ns" in result.stdout
    assert "pkt_out_tvalid clock to output" not in result.stdout
    assert result.stdout.rstrip().endswith("liberty: FAIL")


def test_slack_check_fails_on_outputs_without_reconvergence_credit():
    result = check_views("slack", VIEWS / "slack_func_slow.project", VIEWS / "slack_func_slow.handoff",
                         "--label", "func slow")
    assert result.returncode == 1
    assert "slack: coef_valid setup slack 3.0952 ns against 3.1658 ns" in result.stdout
    assert "slack: coef_data[0] hold slack 0.5346 ns against 0.6051 ns" in result.stdout
    assert "coef_ready" not in result.stdout
    assert result.stdout.rstrip().endswith("slack: FAIL")


def test_slack_check_fails_on_missing_figures(tmp_path):
    result = check_views("slack", VIEWS / "slack_func_slow.project", tmp_path / "slack_func_slow.handoff")
    assert result.returncode == 1
    assert "was not written" in result.stdout


FLOORPLAN_BAD = ROOT / "tests" / "cases" / "floorplan_bad" / "placed.def"


def check_floorplan(*arguments):
    return subprocess.run(["python3", "flow/check_floorplan.py", *arguments, FLOORPLAN_BAD], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_check_floorplan_fails_on_bad_floorplan():
    result = check_floorplan()
    assert result.returncode != 0
    assert "floorplan check: FAIL" in result.stdout
    assert "0 scan chains, not 8" in result.stdout


def test_check_floorplan_fails_on_die_top_inside_the_strip():
    result = check_floorplan("--plan-die", "0", "0", "1300.32", "1060.44")
    assert result.returncode != 0
    assert "the die top at 1000.440 lies inside the north strip from 996.814" in result.stdout


SPARE_IN_CHAIN = ROOT / "tests" / "cases" / "checks" / "spare_in_chain" / "placed.def"


def test_check_floorplan_fails_on_a_spare_flop_in_a_chain():
    result = subprocess.run(["python3", "flow/check_floorplan.py", SPARE_IN_CHAIN], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "spare scan flip-flop spare_g002_flop is in a chain" in result.stdout
    assert "spare scan flip-flop spare_g002_flop has its scan enable not tied low" in result.stdout


def excerpt(tmp_path, log_text, checks):
    log = tmp_path / "run.log"
    log.write_text(log_text)
    report = tmp_path / "report.json"
    report.write_text('{"name": "x", "verdict": "PASS", "release": false, "checks": '
                      '{"ir": {"items": [{"name": "drop/VDD", "status": "pass", "text": "0.1 %"}]}}}')
    return subprocess.run(["python3", str(ROOT / "runs" / "excerpt.py"), "--title", "t", "--log", str(log),
                           "--report", str(report)] + checks, capture_output=True, text=True, timeout=60)


def test_excerpt_lists_verdicts_and_items(tmp_path):
    result = excerpt(tmp_path, "signoff 1.6d: x\nPASS  ir  2 of 2\nnoise\nSIGNOFF PASS x: 1 passed\n", ["ir"])
    assert result.returncode == 0, result.stderr
    assert "PASS  ir  2 of 2" in result.stdout and "SIGNOFF PASS x" in result.stdout
    assert "noise" not in result.stdout
    assert "ir       drop/VDD: pass 0.1 %" in result.stdout


def test_excerpt_fails_without_verdict_line(tmp_path):
    result = excerpt(tmp_path, "signoff 1.6d: x\nPASS  ir  2 of 2\n", ["ir"])
    assert result.returncode != 0
    assert "no SIGNOFF verdict line" in result.stderr


def test_excerpt_fails_on_absent_check(tmp_path):
    result = excerpt(tmp_path, "SIGNOFF PASS x: 1 passed\n", ["ir", "clocks"])
    assert result.returncode != 0
    assert "no check named clocks" in result.stderr


def gds_bytes(year, x):
    """A small GDS library of one structure holding one box, dated in `year`, with one corner at `x`."""
    import struct

    def record(kind, payload=b""):
        return struct.pack(">HH", 4 + len(payload), kind) + payload

    date = struct.pack(">12H", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    points = struct.pack(">10i", 0, 0, x, 0, x, 10, 0, 10, 0, 0)
    return b"".join([record(0x0002, struct.pack(">H", 600)), record(0x0102, date), record(0x0206, b"LIB\0"),
                     record(0x0502, date), record(0x0606, b"TOP\0"), record(0x0800), record(0x0D02, b"\0\1"),
                     record(0x0E02, b"\0\0"), record(0x1003, points), record(0x1100), record(0x0700),
                     record(0x0400)])


def gds_compare(tmp_path, first, second):
    a, b = tmp_path / "a.gds", tmp_path / "b.gds"
    a.write_bytes(first)
    b.write_bytes(second)
    return subprocess.run(["python3", str(ROOT / "runs" / "gds_compare.py"), str(a), str(b)],
                          capture_output=True, text=True)


def test_gds_compare_leaves_out_dates(tmp_path):
    result = gds_compare(tmp_path, gds_bytes(2025, 20), gds_bytes(2026, 20))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 date records left out, 0 other records differ: PASS" in result.stdout


def test_gds_compare_fails_on_moved_shape(tmp_path):
    result = gds_compare(tmp_path, gds_bytes(2025, 20), gds_bytes(2025, 22))
    assert result.returncode == 1
    assert "1 other records differ: FAIL" in result.stdout


def test_gds_compare_fails_on_cut_file(tmp_path):
    result = gds_compare(tmp_path, gds_bytes(2025, 20), gds_bytes(2025, 20)[:-4])
    assert result.returncode == 1
    assert "no ENDLIB record" in result.stderr


MASK_LAYOUTS = '''
import sys
import klayout.db as db

def build(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    inverter = layout.create_cell("INV")
    inverter.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 400, 800))
    inverter.shapes(layout.layer(8, 0)).insert(db.Box(50, 50, 350, 750))
    via = layout.create_cell("VIA1")
    via.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 190, 190))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 5000, 200))
    if extra == "wire":
        top.shapes(layout.layer(10, 0)).insert(db.Box(0, 1000, 5000, 1200))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(100, 1000)))
    elif extra == "active":
        top.shapes(layout.layer(1, 0)).insert(db.Box(2000, 0, 2400, 800))
    elif extra == "cell":
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(3000, 0)))
    layout.write(path)

build(sys.argv[1], "")
build(sys.argv[2], sys.argv[3])
'''


def mask_layers(tmp_path, extra, base=None):
    python = os.environ.get("PYTHON_EXE") or "python3"
    found = subprocess.run([python, "-c", "import klayout.db"], capture_output=True)
    assert found.returncode == 0, f"{python} has no klayout module; PYTHON_EXE must name a Python that has it"
    script = tmp_path / "layouts.py"
    script.write_text(MASK_LAYOUTS)
    first, second = tmp_path / "base.gds", tmp_path / "changed.gds"
    subprocess.run([python, str(script), str(first), str(second), extra], check=True)
    lyp = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
    return subprocess.run([python, str(ROOT / "checks" / "mask_layers.py"), str(base or first), str(second),
                           "--layers", str(lyp)], capture_output=True, text=True)


@pytest.mark.skipif(not os.environ.get("PDK_ROOT"), reason="needs the PDK's layer table")
def test_mask_layers_lists_metal_and_via_changes(tmp_path):
    result = mask_layers(tmp_path, "wire")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "masks Via1 Metal2" in result.stdout
    assert "0 below Metal1 or outside the stack, 0 other differences: PASS" in result.stdout


@pytest.mark.skipif(not os.environ.get("PDK_ROOT"), reason="needs the PDK's layer table")
@pytest.mark.parametrize("extra", ["active", "cell"])
def test_mask_layers_fails_on_a_base_layer_change(tmp_path, extra):
    result = mask_layers(tmp_path, extra)
    assert result.returncode == 1
    assert "Activ.drawing" in result.stdout and "BELOW METAL1" in result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


@pytest.mark.skipif(not os.environ.get("PDK_ROOT"), reason="needs the PDK's layer table")
def test_mask_layers_fails_on_missing_file(tmp_path):
    result = mask_layers(tmp_path, "", base=tmp_path / "none.gds")
    assert result.returncode == 1
    assert "mask-layers:" in result.stderr


LIBERTY = '''library (cells) {
  cell (inv) { pin (A) { direction : "input"; } pin (Y) { direction : "output"; function : "!(A)"; } }
  cell (nand2) { pin (A) { direction : "input"; } pin (B) { direction : "input"; }
    pin (Y) { direction : "output"; function : "!(A*B)"; } }
  cell (flop) { ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : "input"; } pin (D) { direction : "input"; }
    pin (Q) { direction : "output"; function : "IQ"; } }
}
'''


def taps_netlist(path):
    registers = [f"u_pktctl.u_packet_tx.desc_address[{bit}]" for bit in range(5)]
    registers += [f"u_pktctl.u_packet_tx.index[{bit}]" for bit in range(5)]
    registers += ["u_pktctl.u_packet_tx.in_body", "u_pktctl.u_packet_tx.kind[0]", "u_pktctl.u_packet_tx.kind[1]"]
    registers += [f"u_rotparam.u_coef_out.u_coef_skid.{name}" for name in ("skid_valid", "in_ready", "out_valid")]
    registers += [f"u_pktctl.u_run_ctl.state[{bit}]" for bit in range(3)] + ["u_pktctl.u_run_ctl.aborted"]
    registers += [f"u_rotparam.u_train_ctl.state[{bit}]" for bit in range(4)]
    lines = ["module top(clk, coef_ready);", "  input clk;", "  input coef_ready;"]
    for number, name in enumerate(registers):
        lines.append(f"  flop \\{name}$_DFF_ (.CLK(clk), .D(q{number}), .Q(q{number}));")
    # the data of every output buffer bit is the body flag, so that no decode of the read address exists
    for bit in range(32):
        lines.append(f"  nand2 g{bit} (.A(q10), .B(q11), .Y(n{bit}));")
        lines.append(f"  flop \\u_pktctl.u_out_buffer.skid_data[{bit}]$_DFFE_ (.CLK(clk), .D(n{bit}), .Q(s{bit}));")
    # the event words take the body flag too, so that no net decodes the run phase
    for bit in range(1, 4):
        lines.append(f"  flop \\u_pktctl.u_packet_tx.done_status[{bit}]$_DFFE_ (.CLK(clk), .D(n{bit}), .Q(e{bit}));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def test_taps_fails_when_a_function_has_no_net(tmp_path):
    netlist, liberty = tmp_path / "net.v", tmp_path / "cells.lib"
    taps_netlist(netlist)
    liberty.write_text(LIBERTY)
    result = subprocess.run(["python3", str(ROOT / "eco" / "taps.py"), str(netlist), str(liberty), "--out",
                             str(tmp_path / "taps.tcl")], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "status_read: no net is a response word read from STATUS" in result.stderr
    assert "phase0: no net is bit 0 of the run phase" in result.stderr
    assert "run_train: no net is the run controller in RUN_TRAIN" in result.stderr
    assert not (tmp_path / "taps.tcl").exists()


def rename_registers(tmp_path, spares, netlist):
    (tmp_path / "spares.txt").write_text(spares)
    (tmp_path / "net.v").write_text(netlist)
    return subprocess.run(["python3", str(ROOT / "eco" / "rename_registers.py"), str(tmp_path / "net.v"),
                           str(tmp_path / "named.v"), "--spares", str(tmp_path / "spares.txt"),
                           "--map", str(ROOT / "eco" / "registers.txt")], capture_output=True, text=True)


NAMED_NETLIST = """module top(clk);
  input clk;
  sg13g2_sdfrbpq_1 spare_capture_06_flop (.CLK(clk), .D(a), .Q(b));
  sg13g2_sdfrbpq_1 spare_pktctl_02_flop (.CLK(clk), .D(b), .Q(a));
endmodule
"""


def test_rename_registers_names_each_spare_flop(tmp_path):
    result = rename_registers(tmp_path, "flag spare_capture_06_flop\ndone_flag spare_pktctl_02_flop\n",
                              NAMED_NETLIST)
    assert result.returncode == 0, result.stdout + result.stderr
    named = (tmp_path / "named.v").read_text()
    assert "\\coef_held$_DFFE_PP0P_  (" in named
    assert "\\u_pktctl.u_packet_tx.done_status[11]$_DFFE_PP0P_  (" in named
    assert "spare_capture_06_flop" not in named


def test_rename_registers_fails_on_a_missing_role_or_cell(tmp_path):
    result = rename_registers(tmp_path, "flag spare_capture_06_flop\n", NAMED_NETLIST)
    assert result.returncode != 0
    assert "no spare cell has the role done_flag" in result.stderr
    result = rename_registers(tmp_path, "flag spare_capture_08_flop\ndone_flag spare_pktctl_02_flop\n",
                              NAMED_NETLIST)
    assert result.returncode != 0
    assert "spare_capture_08_flop is instantiated 0 times" in result.stderr
