# ============================================================================
# test_compare_wires.py
# The ECO's wire comparison against good and bad wire tables
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "eco" / "compare_wires.py"
CASES = ROOT / "tests" / "cases" / "eco_wires"


def compare(eco, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / "start.txt"), str(CASES / eco),
                           str(CASES / "changed.txt"), "--clock-nets", str(CASES / "clock.txt"), *extra],
                          capture_output=True, text=True)


def test_only_changed_nets_pass():
    result = compare("eco_good.txt")
    assert result.returncode == 0, result.stdout
    assert "clock nets with the same wire         1" in result.stdout
    assert result.stdout.endswith("wires: pass\n")


def test_wire_cut_into_other_segments_passes():
    result = compare("eco_resegmented.txt")
    assert result.returncode == 0, result.stdout


def test_moved_clock_wire_fails():
    result = compare("eco_clock_moved.txt")
    assert result.returncode == 1
    assert "clock net changed: clk_leaf_0" in result.stdout


def test_unlisted_net_is_listed_as_moved():
    result = compare("eco_unlisted.txt")
    assert result.returncode == 0
    assert "moved by the router: net_a" in result.stdout
    assert "moved by the router, unlisted         1" in result.stdout


def test_malformed_table_cannot_pass():
    result = compare("malformed.txt")
    assert result.returncode == 2


def test_missing_table_cannot_pass():
    result = compare("absent.txt")
    assert result.returncode == 2
