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
