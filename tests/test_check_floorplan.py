# ============================================================================
# test_check_floorplan.py
# Floorplan check against the placed partition and bad copies
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.sh"
CASES = ROOT / "tests" / "cases" / "floorplan"
PLACED = Path(os.environ.get("FLOORPLAN_ODB", ROOT / "build" / "fcu_partition" / "placed.odb"))

BAD_CASES = [
    ("macro_flipped", "in column 2 is MY, R0 expected"),
    ("cell_in_halo", "halo of g_bank\\[0\\].u_bank.u_macro (2.0 um) holds 1 cells"),
    ("pin_north", "pin fill_valid is on the north edge, south expected"),
    ("wire_above_top_layer", "signal nets are wired above M6, for example fill_valid (M7)"),
    ("chain_short", "chain 1 breaks after scan_in[1]"),
]


def check(odb):
    return subprocess.run([str(CHECK), "fcu_partition", str(odb)],
                          capture_output=True, text=True, timeout=900)


def verdict(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


@pytest.fixture(scope="module")
def placed():
    if not PLACED.exists():
        pytest.fail(f"no placed partition database at {PLACED}: run 'make place-partition' first")
    return PLACED


@pytest.fixture(scope="module")
def placed_report(placed):
    return check(placed)


def test_placed_partition_passes(placed_report):
    assert verdict(placed_report) == "FLOORPLAN CHECK PASS", placed_report.stdout + placed_report.stderr
    assert placed_report.returncode == 0


@pytest.mark.parametrize("case, message", BAD_CASES, ids=[case for case, _ in BAD_CASES])
def test_bad_copy_fails(placed, placed_report, tmp_path, case, message):
    bad = tmp_path / f"{case}.odb"
    made = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(CASES / f"{case}.tcl")],
                          env={**os.environ, "IN_ODB": str(placed), "OUT_ODB": str(bad)},
                          capture_output=True, text=True, timeout=900)
    assert bad.exists(), f"case {case} wrote no database:\n{made.stdout}{made.stderr}"

    result = check(bad)
    assert result.returncode == 1
    assert verdict(result) == "FLOORPLAN CHECK FAIL"
    assert "\nFAIL  " in "\n" + result.stdout
    assert message in result.stdout, result.stdout
    assert message not in placed_report.stdout


def test_missing_database_fails(tmp_path):
    result = check(tmp_path / "absent.odb")
    assert result.returncode == 1
    assert "no placed database" in result.stdout
    assert verdict(result) == "FLOORPLAN CHECK FAIL"
