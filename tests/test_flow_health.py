# ============================================================================
# test_flow_health.py
# Stage-health and strict SDC checks on bad inputs
# ============================================================================

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLACED = ROOT / "build" / "fcu_partition" / "placed.odb"


def run_openroad(script):
    assert PLACED.is_file(), f"{PLACED} is missing: run make place-partition first"
    environment = dict(os.environ, LEVEL="fcu_partition", BUILD_DIR=str(PLACED.parent),
                       KIT_DIR=str(ROOT / "build" / "kit" / "asap7"))
    return subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script], cwd=ROOT,
                          env=environment, capture_output=True, text=True, timeout=900)


def test_damaged_database_fails():
    result = run_openroad("tests/cases/flow/health_bad.tcl")
    assert result.returncode != 0
    assert "is not fixed" in result.stdout
    assert "is on no net" in result.stdout
    assert "unconstrained endpoints" in result.stdout


def test_unmatched_constraint_fails():
    result = run_openroad("tests/cases/flow/sdc_bad.tcl")
    assert result.returncode != 0
    assert "get_ports fill_strobe matches nothing" in result.stdout + result.stderr
