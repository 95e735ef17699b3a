# ============================================================================
# test_reset_check.py
# Reset check on the RTL, the netlist and a forced unknown
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "reset_check.sh"
CASES = ROOT / "tests" / "cases" / "reset"
PARTITION_NETLIST = ROOT / "build" / "fcu_partition" / "synth.v"
FCU8_PARTITION_NETLIST = ROOT / "build" / "fcu8_partition" / "synth.v"


def check(tmp_path, level, *arguments):
    return subprocess.run([str(CHECK), level, *map(str, arguments)],
                          env={**os.environ, "RESET_CHECK_DIR": str(tmp_path / "work")},
                          capture_output=True, text=True, timeout=900)


def verdict(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


@pytest.fixture
def partition_netlist():
    if not PARTITION_NETLIST.exists():
        pytest.fail(f"no partition netlist at {PARTITION_NETLIST}: run 'make synth-partition' first")
    return PARTITION_NETLIST


@pytest.mark.parametrize("level", ["fcu_partition", "fcu_top", "fcu8_partition", "fcu8_top"])
def test_rtl_passes(tmp_path, level):
    result = check(tmp_path, level)
    assert verdict(result) == "RESET CHECK PASS", result.stdout + result.stderr
    assert result.returncode == 0


def test_partition_netlist_passes(tmp_path, partition_netlist):
    result = check(tmp_path, "fcu_partition", "--netlist", partition_netlist)
    assert verdict(result) == "RESET CHECK PASS", result.stdout + result.stderr
    assert result.returncode == 0


def test_forced_unknown_fails(tmp_path, partition_netlist):
    result = check(tmp_path, "fcu_partition", "--netlist", partition_netlist,
                   "--case", CASES / "res_valid_unknown.sv")
    assert result.returncode == 1
    assert verdict(result) == "RESET CHECK FAIL"
    assert "core     FAIL" in result.stdout
    assert "res_valid unknown from" in result.stdout
    assert "fill_ready unknown" not in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path, "fcu_partition", "--netlist", tmp_path / "absent.v")
    assert result.returncode == 1
    assert "no netlist" in result.stdout
    assert verdict(result) == "RESET CHECK FAIL"


# ----------------------------------------------------------------------------
# Eight-partition unit
# ----------------------------------------------------------------------------
def test_fcu8_partition_forced_unknown_fails(tmp_path):
    result = check(tmp_path, "fcu8_partition", "--case", CASES / "res_valid_unknown.sv")
    assert result.returncode == 1
    assert verdict(result) == "RESET CHECK FAIL"
    assert "res_valid unknown from" in result.stdout


def test_fcu8_top_forced_unknown_fails(tmp_path):
    result = check(tmp_path, "fcu8_top", "--case", CASES / "out_fwd_valid_unknown.sv")
    assert result.returncode == 1
    assert verdict(result) == "RESET CHECK FAIL"
    for scenario in ("core", "fabric", "both"):
        assert f"{scenario:<8} FAIL" in result.stdout
    assert "out_fwd_valid unknown from" in result.stdout
    assert "in_fwd_ready unknown" not in result.stdout


def test_fcu8_partition_netlist_passes(tmp_path):
    if not FCU8_PARTITION_NETLIST.exists():
        pytest.skip(f"no partition netlist at {FCU8_PARTITION_NETLIST}: run 'make synth-fcu8-partition' first")
    result = check(tmp_path, "fcu8_partition", "--netlist", FCU8_PARTITION_NETLIST)
    assert verdict(result) == "RESET CHECK PASS", result.stdout + result.stderr
