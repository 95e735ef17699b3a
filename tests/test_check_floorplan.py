# ============================================================================
# test_check_floorplan.py
# Floorplan check against the built databases and bad copies
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.sh"
CASES = ROOT / "tests" / "cases" / "floorplan"
PLACED = Path(os.environ.get("FLOORPLAN_ODB", ROOT / "build" / "fcu_partition" / "placed.odb"))

# Chains exist from the scan stage on. The untouched scan and top databases
# can fail other rules (utilisation, top aspect), so only the case's own
# message is compared against them. CI builds neither, so their cases are
# skipped when the database is absent.
BASES = {
    "placed": ("fcu_partition", PLACED, "place-partition"),
    "scan":   ("fcu_partition", Path(os.environ.get("FLOORPLAN_SCAN_ODB",
                                                    ROOT / "build" / "fcu_partition" / "scan.odb")),
               "scan-partition"),
    "top":    ("fcu_top", Path(os.environ.get("FLOORPLAN_TOP_ODB", ROOT / "build" / "fcu_top" / "placed.odb")),
               "place-top"),
    "placed8": ("fcu8_partition", Path(os.environ.get("FLOORPLAN_FCU8_ODB",
                                                      ROOT / "build" / "fcu8_partition" / "placed.odb")),
                "place-fcu8-partition"),
}

BAD_CASES = [
    ("macro_flipped", "placed", "in column 2 is MY, R0 expected"),
    ("cell_in_halo", "placed", "halo of g_bank\\[0\\].u_bank.u_macro (2.0 um) holds 1 cells"),
    ("pin_north", "placed", "pin fill_valid is on the north edge, south expected"),
    ("wire_above_top_layer", "placed", "signal nets are wired above M6, for example fill_valid (M7)"),
    ("chain_short", "placed", "chain 1 breaks after scan_in[1]"),
    ("chain_functional_end", "scan", "chain 0 breaks after case_chain_last"),
    ("channel_wide", "top",
     "channel between g_partition\\[1\\].u_partition and g_partition\\[2\\].u_partition "
     "is 12.32 um wide, 12 um allowed"),
    ("partitions_removed", "top", "0 fcu_partition instances found, 6 expected"),
]

# The eight-partition unit's limits on copies of the six-partition unit's
# top and of the derivative's partition. Each message must appear at the
# derivative's level and not on the untouched base. Where the limit is the
# derivative's own, the base's level must not give it either.
FCU8_CASES = [
    ("die_stretched", "top", "fcu8_top", "FAIL  die aspect 2.15:1 is above 2.1:1 (target 2:1)", True),
    ("channel_wide", "top", "fcu8_top",
     "FAIL  channel between g_partition\\[1\\].u_partition and g_partition\\[2\\].u_partition is 12.32 um wide, "
     "12 um allowed", False),
    ("partitions_removed", "top", "fcu8_top", "0 fcu_partition instances found, 8 expected", True),
    ("die_widened", "placed8", "fcu8_partition", "is above 1.1:1 (target 1:1)", True),
    ("die_widened", "placed8", "fcu8_partition", "um2 is above 20300 um2 (target 19700 um2)", True),
]


def check(odb, level="fcu_partition"):
    return subprocess.run([str(CHECK), level, str(odb)],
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


@pytest.fixture(scope="module")
def base_reports(placed_report):
    return {"placed": placed_report}


def base_report(reports, base, level=None):
    own_level, odb, target = BASES[base]
    level = level or own_level
    key = base if level == own_level else (base, level)
    if key not in reports:
        if not odb.exists():
            pytest.skip(f"no {base} database at {odb}: run 'make {target}' first")
        reports[key] = check(odb, level)
    return reports[key]


def bad_copy(tmp_path, case, odb):
    bad = tmp_path / f"{case}.odb"
    made = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(CASES / f"{case}.tcl")],
                          env={**os.environ, "IN_ODB": str(odb), "OUT_ODB": str(bad)},
                          capture_output=True, text=True, timeout=900)
    assert bad.exists(), f"case {case} wrote no database:\n{made.stdout}{made.stderr}"
    return bad


def test_placed_partition_passes(placed_report):
    assert verdict(placed_report) == "FLOORPLAN CHECK PASS", placed_report.stdout + placed_report.stderr
    assert placed_report.returncode == 0


def test_scanned_chains_complete(base_reports):
    report = base_report(base_reports, "scan")
    assert "FAIL  chain" not in report.stdout, report.stdout
    assert "scan flops are on no chain" not in report.stdout, report.stdout
    for chain in range(8):
        assert f"chain {chain}: " in report.stdout, report.stdout


@pytest.mark.parametrize("case, base, message", BAD_CASES, ids=[case for case, _, _ in BAD_CASES])
def test_bad_copy_fails(base_reports, tmp_path, case, base, message):
    level, odb, _ = BASES[base]
    untouched = base_report(base_reports, base)
    bad = bad_copy(tmp_path, case, odb)

    result = check(bad, level)
    assert result.returncode == 1
    assert verdict(result) == "FLOORPLAN CHECK FAIL"
    assert "\nFAIL  " in "\n" + result.stdout
    assert message in result.stdout, result.stdout
    assert message not in untouched.stdout


@pytest.mark.parametrize("case, base, level, message, own_limit", FCU8_CASES,
                         ids=[f"{case}-{level}-{index}" for index, (case, _, level, _, _) in enumerate(FCU8_CASES)])
def test_fcu8_limit_fails(base_reports, tmp_path, case, base, level, message, own_limit):
    own_level, odb, _ = BASES[base]
    untouched = base_report(base_reports, base, level)
    bad = bad_copy(tmp_path, case, odb)

    result = check(bad, level)
    assert result.returncode == 1
    assert verdict(result) == "FLOORPLAN CHECK FAIL"
    assert message in result.stdout, result.stdout
    assert message not in untouched.stdout
    if own_limit and own_level != level:
        assert message not in check(bad, own_level).stdout


def test_fcu8_partition_placed_passes(base_reports):
    report = base_report(base_reports, "placed8")
    assert verdict(report) == "FLOORPLAN CHECK PASS", report.stdout + report.stderr
    assert "die area" in report.stdout and "die aspect" in report.stdout


def test_six_partition_top_fails_as_fcu8(base_reports):
    report = base_report(base_reports, "top", "fcu8_top")
    assert verdict(report) == "FLOORPLAN CHECK FAIL"
    assert "FAIL  6 fcu_partition instances found, 8 expected" in report.stdout
    assert "instances found" not in base_report(base_reports, "top").stdout


def test_wide_partition_fails_as_fcu8(base_reports):
    report = base_report(base_reports, "placed", "fcu8_partition")
    assert verdict(report) == "FLOORPLAN CHECK FAIL"
    assert "FAIL  die aspect 1.38:1 is above 1.1:1 (target 1:1)" in report.stdout
    assert "die aspect" not in base_report(base_reports, "placed").stdout


@pytest.mark.parametrize("level", ["fcu_partition", "fcu_top", "fcu8_partition", "fcu8_top"])
def test_missing_database_fails(tmp_path, level):
    result = check(tmp_path / "absent.odb", level)
    assert result.returncode == 1
    assert "no placed database" in result.stdout
    assert verdict(result) == "FLOORPLAN CHECK FAIL"

