# ============================================================================
# test_flat_timing.py
# Flat timing and clock checks on the two-partition case
# ============================================================================

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"
TIMING = ROOT / "scripts" / "flat_timing.sh"
CLOCKS = ROOT / "scripts" / "clock_hierarchy.sh"


# The case holds two partition instances.
def run(script, work, *options, top_spef="top.spef", partition_spef="partition.spef", count=2,
        sdc="constraints.sdc"):
    command = [str(script), "--work", str(work),
               "--top", str(CASES / "top.v"), "--partition", str(CASES / "partition.v"),
               "--partition-spef", str(CASES / partition_spef), "--sdc", str(CASES / sdc)]
    if top_spef:
        command += ["--top-spef", str(CASES / top_spef)]
    if count:
        command += ["--partition-count", str(count)]
    return subprocess.run(command + list(options), capture_output=True, text=True, timeout=300)


def verdict(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


# ----------------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------------
def test_good_case_passes(tmp_path):
    result = run(TIMING, tmp_path)
    assert verdict(result) == "FLAT TIMING PASS", result.stdout + result.stderr
    assert result.returncode == 0
    for row in ("func   ss     setup", "func   ff     hold", "shift  ss     setup", "shift  ff     hold"):
        assert row in result.stdout
    assert "g_partition[1].u_partition/fill_reg/D (from g_partition[0].u_partition/res_reg/QN)" in result.stdout


def test_good_clocks_pass(tmp_path):
    result = run(CLOCKS, tmp_path)
    assert verdict(result) == "CLOCK HIERARCHY PASS", result.stdout + result.stderr
    assert result.returncode == 0
    core = re.search(r"insertion (\S+) ps within 600 ps, skew (\S+) ps within 100 ps\n", result.stdout)
    assert core, result.stdout
    assert 100 < float(core.group(1)) < 300 and 20 < float(core.group(2)) < 80
    assert "(report only)" in result.stdout
    assert re.search(r"partition register skew +0\.0 ps \(report only\)", result.stdout), result.stdout


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
def test_slow_boundary_wire_fails_setup(tmp_path):
    result = run(TIMING, tmp_path, "--modes", "func", partition_spef="partition_slow.spef")
    assert verdict(result) == "FLAT TIMING FAIL"
    assert result.returncode == 1
    assert "FAIL  func setup at ss" in result.stdout
    worst = result.stdout.split("Worst endpoints")[1].splitlines()[2]
    assert "g_partition[1].u_partition/fill_reg/D (from g_partition[0].u_partition/res_reg/QN)" in worst


def test_skewed_partition_clock_fails(tmp_path):
    clocks = run(CLOCKS, tmp_path / "clocks", top_spef="top_skewed.spef")
    assert verdict(clocks) == "CLOCK HIERARCHY FAIL"
    assert clocks.returncode == 1
    assert "FAIL  core_clk skew" in clocks.stdout

    timing = run(TIMING, tmp_path / "timing", "--modes", "func", top_spef="top_skewed.spef")
    assert verdict(timing) == "FLAT TIMING FAIL"
    assert "FAIL  func hold at ff" in timing.stdout


def test_spef_that_does_not_match_fails(tmp_path):
    result = run(TIMING, tmp_path, "--modes", "func", partition_spef="partition_renamed.spef")
    assert verdict(result) == "FLAT TIMING FAIL"
    assert result.returncode == 1
    assert "net res_qq not found" in result.stdout
    assert "unannotated drivers" in result.stdout


def test_missing_top_spef_fails(tmp_path):
    result = run(TIMING, tmp_path, top_spef="absent.spef")
    assert verdict(result) == "FLAT TIMING FAIL"
    assert result.returncode == 1
    assert "no top SPEF" in result.stdout


def test_estimate_never_passes(tmp_path):
    result = run(TIMING, tmp_path, "--estimate", top_spef=None)
    assert verdict(result) == "FLAT TIMING ESTIMATE", result.stdout + result.stderr
    assert result.returncode == 3
    assert "PASS" not in result.stdout


# ----------------------------------------------------------------------------
# Eight-partition unit
# ----------------------------------------------------------------------------
def test_two_partitions_fail_as_fcu8(tmp_path):
    result = run(TIMING, tmp_path, "--level", "fcu8_top", "--modes", "func", count=None)
    assert verdict(result) == "FLAT TIMING FAIL"
    assert result.returncode == 1
    assert "level            fcu8_top, 8 partition instances" in result.stdout
    assert "FAIL  2 instances of fcu_partition, 8 expected at fcu8_top" in result.stdout


def test_fcu8_clock_limits(tmp_path):
    result = run(CLOCKS, tmp_path, "--level", "fcu8_top")
    assert verdict(result) == "CLOCK HIERARCHY FAIL"
    for line in ("partition pin latency                    56.9 ps, within 320 ps",
                 "partition pin spread                      0.0 ps, within 10 ps",
                 "partition mean leaf behind its pin       97.7 ps, within 230 ps",
                 "partition register skew                   0.0 ps, within 30 ps"):
        assert line in result.stdout, result.stdout
    # The case's top registers are clocked ahead of every partition leaf.
    assert "FAIL  core_clk top registers' mean 110.1 ps is outside the partitions' earliest leaf 154.6 ps " \
           "to mean leaf 155.0 ps" in result.stdout


def test_fcu8_skewed_partition_pins_fail(tmp_path):
    result = run(CLOCKS, tmp_path, "--level", "fcu8_top", top_spef="top_skewed.spef")
    assert verdict(result) == "CLOCK HIERARCHY FAIL"
    for message in ("partition pin latency 328.1 ps over the limit of 320 ps",
                    "partition pin spread 270.1 ps over the limit of 10 ps",
                    "partition mean leaf behind its pin 250.0 ps over the limit of 230 ps"):
        assert f"FAIL  core_clk {message}" in result.stdout, result.stdout


def test_fcu8_skewed_partition_tree_fails(tmp_path):
    result = run(CLOCKS, tmp_path, "--level", "fcu8_top", partition_spef="partition_register_skewed.spef")
    assert verdict(result) == "CLOCK HIERARCHY FAIL"
    assert re.search(r"FAIL  core_clk partition register skew \d+\.\d ps over the limit of 30 ps", result.stdout), \
        result.stdout

    release = run(CLOCKS, tmp_path / "release", partition_spef="partition_register_skewed.spef")
    assert "partition register skew" in release.stdout
    assert "FAIL  core_clk partition register skew" not in release.stdout


# A bank clocked late moves the totals but not the partition's register tree.
def test_fcu8_late_bank_is_no_register_skew(tmp_path):
    result = run(CLOCKS, tmp_path, "--level", "fcu8_top", partition_spef="partition_tree_skewed.spef")
    assert "partition register skew                   0.0 ps, within 30 ps" in result.stdout, result.stdout
    assert re.search(r"g_partition\[0\]\.u_partition +2 +119\.8 .* 247\.9\n", result.stdout), result.stdout
    assert "FAIL  core_clk skew 137.7 ps over the limit of 100 ps" in result.stdout


# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
# Flat, the budgets count from the top's registers, never from a partition's.
def test_port_budgets_count_from_top_registers(tmp_path):
    result = run(TIMING, tmp_path, "--modes", "func", sdc="constraints_mean.sdc")
    assert "Port budgets counted from the top's registers: 2" in result.stdout, result.stdout + result.stderr
    references = re.findall(r"Port budgets of (\S+) count from (\S+),", result.stdout)
    assert references, result.stdout
    for clock, pin in references:
        assert not pin.startswith("g_partition"), pin
    assert ("core_clk", "in_reg/CLK") in references or ("core_clk", "out_reg/CLK") in references
    assert ("fab_clk", "fab_reg/CLK") in references
