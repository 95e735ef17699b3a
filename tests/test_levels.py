# ============================================================================
# test_levels.py
# Level table against the design files
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "levels.py"


def query(level, field):
    return subprocess.run([sys.executable, str(SCRIPT), level, field], capture_output=True, text=True)


@pytest.mark.parametrize("level, module, partition_level, partitions", [
    ("fcu_partition", "fcu_partition", "", "0"),
    ("fcu_top", "fcu_top", "fcu_partition", "6"),
    ("fcu8_partition", "fcu_partition", "", "0"),
    ("fcu8_top", "fcu_top", "fcu8_partition", "8"),
])
def test_known_levels(level, module, partition_level, partitions):
    assert query(level, "module").stdout.strip() == module
    assert query(level, "partition_level").stdout.strip() == partition_level
    assert query(level, "partitions").stdout.strip() == partitions


def test_derivative_defines():
    assert query("fcu8_top", "defines").stdout.split() == ["FCU_NUM_PARTITIONS=8", "FCU_MAX_ITERATIONS=6"]


@pytest.mark.parametrize("level, field", [("fcu_top_eco", "module"), ("fcu8_top", "copies"), ("", "module")])
def test_unknown_level_or_field_fails(level, field):
    result = query(level, field)
    assert result.returncode == 2
    assert result.stdout == ""
