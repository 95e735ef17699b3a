# ============================================================================
# test_scan_shift.py
# Scan shift simulation on small stitched netlists
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_shift.sh"
CASES = ROOT / "tests" / "cases" / "scan_shift"


# Each bad partition is the good one with one fault, written as edits
FAULTS = {
    "broken":   [(" wire link_3;", " wire link_3;\n wire link_2_open;"),
                 (".SI(link_2_hold));", ".SI(link_2_open));")],
    "short":    [(".D(link_2),\n    .SE(enable_0),\n    .SI(link_2));",
                  ".D(link_2),\n    .SE(enable_0),\n    .SI(link_2_hold));")],
    "swapped":  [(".D(_000_),\n    .SE(enable_0),\n    .SI(link_0));",
                  ".D(_000_),\n    .SE(enable_0),\n    .SI(link_2));"),
                 (".SI(link_2_hold));", ".SI(link_0));"),
                 (".D(link_2),\n    .SE(enable_0),\n    .SI(link_2));",
                  ".D(link_2),\n    .SE(enable_0),\n    .SI(link_2_hold));")],
    "crossed":  [(".Y(scan_out[0]));", ".Y(scan_out[2]));"),
                 (".Y(scan_out[1]));", ".Y(scan_out[0]));"),
                 (".Y(scan_out[2]));", ".Y(scan_out[1]));")],
    "enable":   [(" wire link_3;", " wire link_3;\n wire enable_low;"),
                 (".D(link_4),\n    .SE(enable_0),", ".D(link_4),\n    .SE(enable_low),"),
                 ("endmodule", " TIELOx1_ASAP7_75t_R tie_0 (.L(enable_low));\nendmodule")],
    "inverted": [("BUFx2_ASAP7_75t_R hold1", "INVx1_ASAP7_75t_R hold1")],
}
TOP_FAULTS = {
    "top_crossed": [("scan_out_buffer_3 (.A(net4),", "scan_out_buffer_3 (.A(net_swap),"),
                    ("scan_out_buffer_4 (.A(net5),", "scan_out_buffer_4 (.A(net4),"),
                    ("scan_out_buffer_3 (.A(net_swap),", "scan_out_buffer_3 (.A(net5),")],
}


def faulty(tmp_path, fault, base="good.v", faults=FAULTS):
    text = (CASES / base).read_text()
    for old, new in faults[fault]:
        assert text.count(old) == 1, f"{fault}: {old!r} is not unique in {base}"
        text = text.replace(old, new)
    path = tmp_path / f"{fault}.v"
    path.write_text(text)
    return path


def shift(tmp_path, level, netlist, chains, *arguments):
    return subprocess.run([str(CHECK), level, "--netlist", str(CASES / netlist),
                           "--chains", str(CASES / chains), *map(str, arguments)],
                          env={**os.environ, "SCAN_SHIFT_DIR": str(tmp_path / "work")},
                          capture_output=True, text=True, timeout=300)


# The small cases hold fewer chains than the levels' targets.
def partition(tmp_path, netlist, *arguments):
    return shift(tmp_path, "fcu_partition", netlist, "chains.txt", "--chain-count", 2, *arguments)


def top(tmp_path, netlist):
    return shift(tmp_path, "fcu_top", netlist, "top_chains.txt",
                 "--partition-netlist", CASES / "good.v",
                 "--partition-chains", CASES / "chains.txt",
                 "--chain-count", 1, "--partition-chain-count", 2, "--partition-count", 2)


def fcu8_top(tmp_path, netlist, partition_netlist="fcu8_good.v", partition_chains="fcu8_chains.txt"):
    return shift(tmp_path, "fcu8_top", netlist, "fcu8_top_chains.txt",
                 "--partition-netlist", CASES / partition_netlist,
                 "--partition-chains", CASES / partition_chains)


def verdict(result):
    lines = result.stdout.strip().splitlines()
    return lines[-1] if lines else ""


def row(result, chain):
    for line in result.stdout.splitlines():
        if line.split()[:1] == [chain]:
            return line
    return ""


@pytest.mark.parametrize("arguments", [(), ("--full",)])
def test_good_partition_passes(tmp_path, arguments):
    result = partition(tmp_path, "good.v", *arguments)
    assert verdict(result) == "SCAN SHIFT PASS", result.stdout + result.stderr
    assert result.returncode == 0
    assert row(result, "0").split()[3:7] == ["4", "4", "true", "PASS"]
    assert row(result, "1").split()[3:7] == ["3", "3", "inverted", "PASS"]


@pytest.mark.parametrize("fault, chain, reason", [
    ("broken",   "0", "unknown at scan_out after flush, first wrong flop at position 2"),
    ("short",    "0", "length 3, report has 4"),
    ("swapped",  "0", "2 flops out of place, first at position 1"),
    ("crossed",  "0", "data comes from scan_in[1]"),
    ("crossed",  "1", "data comes from scan_in[0]"),
    ("enable",   "1", "unknown at scan_out after flush"),
    ("inverted", "0", "polarity inverted"),
])
def test_bad_partition_fails(tmp_path, fault, chain, reason):
    result = partition(tmp_path, faulty(tmp_path, fault))
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdict(result) == "SCAN SHIFT FAIL"
    assert "FAIL" in row(result, chain) and reason in row(result, chain), result.stdout


def test_good_top_passes(tmp_path):
    result = top(tmp_path, "top_good.v")
    assert verdict(result) == "SCAN SHIFT PASS", result.stdout + result.stderr
    assert result.returncode == 0
    assert [row(result, chain).split()[6] for chain in ("0", "p0/0", "p0/1", "p1/0", "p1/1")] == ["PASS"] * 5


def test_crossed_top_fails(tmp_path):
    result = top(tmp_path, faulty(tmp_path, "top_crossed", "top_good.v", TOP_FAULTS))
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"
    assert "PASS" in row(result, "p0/0")
    assert "data comes from scan_in[4]" in row(result, "p1/0")
    assert "data comes from scan_in[3]" in row(result, "p1/1")


def test_report_mismatch_fails(tmp_path):
    result = shift(tmp_path, "fcu_partition", "good.v", "top_chains.txt", "--chain-count", 2)
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"
    assert "is not a scan flop of the netlist" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = partition(tmp_path, "absent.v")
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"


# ----------------------------------------------------------------------------
# Eight-partition unit
# ----------------------------------------------------------------------------
def long_chain(tmp_path, flops):
    """The eight-chain partition with chain 0 grown to the given length"""
    text = (CASES / "fcu8_good.v").read_text()
    added = range(2, flops)
    wires = "".join(f" wire link_0_{index};\n" for index in added)
    cells = "".join(f" SDFHx1_ASAP7_75t_R \\u_chain0/stage[{index}]$_DFF_P_  (.CLK(clknet_0),\n"
                    f"    .QN(link_0_{index}),\n    .D(data_in),\n    .SE(enable_0),\n"
                    f"    .SI(link_0_{index - 1}));\n" for index in added)
    text = text.replace(" wire link_0_1;\n", " wire link_0_1;\n" + wires)
    old = " BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(link_0_1),"
    assert text.count(old) == 1
    text = text.replace(old, cells + f" BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(link_0_{flops - 1}),")
    netlist = tmp_path / "long.v"
    netlist.write_text(text)

    report = (CASES / "fcu8_chains.txt").read_text().splitlines(keepends=True)
    end = report.index("0      out       scan_out[0]\n")
    report[end:end] = [f"0      {index:<9} u_chain0/stage\\[{index}\\]$_DFF_P_\n" for index in added]
    chains = tmp_path / "long_chains.txt"
    chains.write_text("".join(report))
    return netlist, chains


def test_fcu8_partition_passes(tmp_path):
    result = shift(tmp_path, "fcu8_partition", "fcu8_good.v", "fcu8_chains.txt")
    assert verdict(result) == "SCAN SHIFT PASS", result.stdout + result.stderr
    assert "fcu_partition: 8 chains on 8 scan ports, longest 2 flops (800 allowed)" in result.stdout


def test_fcu8_top_runs_all_68_chains(tmp_path):
    result = fcu8_top(tmp_path, "fcu8_top_good.v")
    assert verdict(result) == "SCAN SHIFT PASS", result.stdout + result.stderr
    assert result.returncode == 0
    assert "fcu_top: 68 chains on 68 scan ports" in result.stdout
    labels = [str(chain) for chain in range(4)] + [f"p{part}/{chain}" for part in range(8) for chain in range(8)]
    assert [row(result, label).split()[6] for label in labels] == ["PASS"] * 68
    assert row(result, "p7/7").split()[1:3] == ["scan_in[67]", "scan_out[67]"]


def test_fcu8_top_missing_partition_fails(tmp_path):
    text = (CASES / "fcu8_top_good.v").read_text()
    start = text.index(" fcu_partition \\g_partition[7].u_partition")
    netlist = tmp_path / "seven.v"
    netlist.write_text(text[:start] + "endmodule\n")
    result = shift(tmp_path, "fcu8_top", netlist, "fcu8_top_chains.txt",
                   "--partition-netlist", CASES / "fcu8_good.v", "--partition-chains", CASES / "fcu8_chains.txt")
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"
    assert "fcu_top: 7 partition instances, 8 expected" in result.stdout
    assert "scan_in bits [60, 61, 62, 63, 64, 65, 66, 67] carry no chain" in result.stdout


def test_six_partition_top_fails_as_fcu8(tmp_path):
    result = shift(tmp_path, "fcu8_top", "top_good.v", "top_chains.txt",
                   "--partition-netlist", CASES / "good.v", "--partition-chains", CASES / "chains.txt")
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"
    for problem in ("fcu_top: 1 chains, 4 expected", "fcu_top: 2 partition instances, 8 expected",
                    "partition: 2 chains, 8 expected", "fcu_top: 5 scan ports, 68 expected"):
        assert problem in result.stdout


def test_chain_over_limit_fails(tmp_path):
    netlist, chains = long_chain(tmp_path, 801)
    result = shift(tmp_path, "fcu8_partition", netlist, chains)
    assert result.returncode == 1
    assert verdict(result) == "SCAN SHIFT FAIL"
    assert "chain 0 holds 801 flops, 800 allowed" in result.stdout
    assert row(result, "0").split()[3:7] == ["801", "801", "inverted", "PASS"]


def test_chain_at_limit_passes(tmp_path):
    netlist, chains = long_chain(tmp_path, 800)
    result = shift(tmp_path, "fcu8_partition", netlist, chains)
    assert verdict(result) == "SCAN SHIFT PASS", result.stdout + result.stderr
