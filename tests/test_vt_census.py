# ============================================================================
# test_vt_census.py
# Census script against good and bad netlists
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_census.py"
CASES = ROOT / "tests" / "cases" / "vt_census"


def census(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_clean_netlist_passes():
    result = census("--netlist", str(CASES / "clean.v"))
    assert result.returncode == 0
    assert "LVT       1 ( 50.0%)" in result.stdout


def test_slvt_cell_fails():
    result = census("--netlist", str(CASES / "slvt_cell.v"))
    assert result.returncode == 1
    assert "SLVT       1" in result.stdout


def test_missing_file_fails():
    result = census("--netlist", str(CASES / "absent.v"))
    assert result.returncode == 1
