# ============================================================================
# test_ir_share.py
# IR share script on small sign-off reports
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_share.py"


def report(path, status, drops, figures=None):
    items = [{"name": f"drop/{rail}", "status": "pass", "text": text} for rail, text in drops.items()]
    if figures is None:
        figures = {"power_mw": 62.3} if path.name.startswith("partition") else {"macro_power_mw": 373.8}
    path.write_text(json.dumps({"figures": figures, "checks": {"ir": {"status": status, "items": items}}}))
    return path


def run(partition, top, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--partition", str(partition), "--top", str(top),
                             *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def partition_report(tmp_path):
    return report(tmp_path / "partition.json", "pass", {
        "VDD": "0.457 % (at most 0.75), 3.2 mV at a (1, 2)",
        "VSS": "0.431 % (at most 0.75), 3.02 mV at b (1, 2)"})


def test_within_budget(tmp_path):
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"})
    code, output = run(partition_report(tmp_path), top)
    assert code == 0 and "IR SHARE PASS" in output


def test_top_over_share(tmp_path):
    top = report(tmp_path / "top.json", "fail", {
        "VDD": "2.600 % (at most 2.25), 18.2 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1 and "IR SHARE FAIL" in output


def test_missing_rail(tmp_path):
    top = report(tmp_path / "top.json", "pass", {"VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)"})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1 and "no figure from fcu_top" in output


def test_unparsed_item(tmp_path):
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "drop 1.9 percent",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1 and "unparsed" in output


def test_check_not_run(tmp_path):
    top = report(tmp_path / "top.json", "not run", {})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1


def test_missing_report(tmp_path):
    code, output = run(partition_report(tmp_path), tmp_path / "absent.json")
    assert code == 1 and "cannot read" in output


def test_partitions_without_power(tmp_path):
    # Run T16: no partition run beside the top, so sign-off loaded the
    # partitions at no power and the top's drop passed on its own cells.
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "0.481 % (at most 2.25), 3.4 mV at c (1, 2)",
        "VSS": "0.408 % (at most 2.25), 2.9 mV at d (1, 2)"}, {"macro_power_mw": 0.0})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1 and "not counted" in output


def test_power_figure_missing(tmp_path):
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"}, {})
    code, output = run(partition_report(tmp_path), top)
    assert code == 1 and "no figure macro_power_mw" in output


# ----------------------------------------------------------------------------
# Eight-partition unit
# ----------------------------------------------------------------------------
def test_eight_copies_counted(tmp_path):
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"}, {"macro_power_mw": 498.4})
    code, output = run(partition_report(tmp_path), top, "--level", "fcu8_top")
    assert code == 0 and "for 8 copies: pass" in output and "IR SHARE PASS" in output


def test_six_copies_short_of_eight(tmp_path):
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"})
    code, output = run(partition_report(tmp_path), top, "--level", "fcu8_top")
    assert code == 1 and "for 8 copies: FAIL, the partitions are not counted" in output

    code, output = run(partition_report(tmp_path), top)
    assert code == 0 and "for 6 copies: pass" in output


def test_fcu8_partition_over_share(tmp_path):
    partition = report(tmp_path / "partition.json", "fail", {
        "VDD": "0.800 % (at most 0.75), 5.6 mV at a (1, 2)",
        "VSS": "0.431 % (at most 0.75), 3.02 mV at b (1, 2)"})
    top = report(tmp_path / "top.json", "pass", {
        "VDD": "1.900 % (at most 2.25), 13.3 mV at c (1, 2)",
        "VSS": "1.700 % (at most 2.25), 11.9 mV at d (1, 2)"}, {"macro_power_mw": 498.4})
    code, output = run(partition, top, "--level", "fcu8_top")
    assert code == 1 and "IR SHARE FAIL" in output
    assert "VDD           0.800    1.900    2.700      3.00  FAIL" in output


def test_missing_fcu8_report_named(tmp_path):
    code, output = run(partition_report(tmp_path), tmp_path / "absent.json", "--level", "fcu8_top")
    assert code == 1 and "cannot read fcu8_top report" in output


def test_partition_level_refused(tmp_path):
    code, output = run(partition_report(tmp_path), tmp_path / "absent.json", "--level", "fcu8_partition")
    assert code == 1 and "fcu8_partition is not a top level" in output
