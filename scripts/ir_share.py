#!/usr/bin/env python3
# ============================================================================
# ir_share.py
# Static IR drop of both levels against the rail budget
# ============================================================================

import argparse
import json
import re
import sys

import levels

RAIL_BUDGET_PCT = 3.0
PARTITION_SHARE_PCT = 0.75
TOP_SHARE_PCT = 2.25
# The top's drop counts the partitions only when their own sign-off run
# lies beside it; without one, sign-off loads them at no power and the drop
# passes on the top's own cells (0.41% of VSS in run T16). The top's macro power
# must hold every copy's power.
POWER_TOLERANCE = 0.95
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def read_report(level, path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_share: cannot read {level} report {path}: {error}")


def figure(level, report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise SystemExit(f"ir_share: no figure {name} for {level}")
    return float(value)


def level_drops(level, report, path):

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"ir_share: {path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise SystemExit(f"ir_share: the ir check of {level} did not run ({check.get('status')})")

    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"ir_share: unparsed ir item of {level}: {item}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise SystemExit(f"ir_share: no drop figure for {level} in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels against the rail budget")
    parser.add_argument("--level", default="fcu_top", help="top level, fcu_top or fcu8_top")
    parser.add_argument("--partition", help="partition report, build/signoff/PARTITION_LEVEL/report.json by default")
    parser.add_argument("--top", help="top report, build/signoff/LEVEL/report.json by default")
    args = parser.parse_args()

    try:
        partition_level = levels.partition_level(args.level)
        copies = levels.partitions(args.level)
    except levels.LevelError as error:
        raise SystemExit(f"ir_share: {error}")
    if not partition_level:
        raise SystemExit(f"ir_share: {args.level} is not a top level")
    top_level = args.level
    partition_path = args.partition or f"build/signoff/{partition_level}/report.json"
    top_path = args.top or f"build/signoff/{top_level}/report.json"

    reports = {
        partition_level: read_report(partition_level, partition_path),
        top_level: read_report(top_level, top_path),
    }
    drops = {
        partition_level: level_drops(partition_level, reports[partition_level], partition_path),
        top_level: level_drops(top_level, reports[top_level], top_path),
    }
    failed = False
    partition_mw = figure(partition_level, reports[partition_level], "power_mw")
    macro_mw = figure(top_level, reports[top_level], "macro_power_mw")
    counted = macro_mw >= POWER_TOLERANCE * copies * partition_mw
    print(f"partition power {partition_mw:.1f} mW, the top's macro power {macro_mw:.1f} mW "
          f"for {copies} copies: {'pass' if counted else 'FAIL, the partitions are not counted'}")
    failed = not counted

    rails = sorted(set(drops[partition_level]) | set(drops[top_level]))
    print(f"{'rail':<6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'budget %':>9}  result")
    for rail in rails:
        missing = [level for level in drops if rail not in drops[level]]
        if missing:
            print(f"{rail:<6} no figure from {', '.join(missing)}  FAIL")
            failed = True
            continue
        partition = drops[partition_level][rail]
        top = drops[top_level][rail]
        total = partition + top
        result = "pass"
        if partition > PARTITION_SHARE_PCT or top > TOP_SHARE_PCT or total > RAIL_BUDGET_PCT:
            result = "FAIL"
            failed = True
        print(f"{rail:<6} {partition:>12.3f} {top:>8.3f} {total:>8.3f} {RAIL_BUDGET_PCT:>9.2f}  {result}")

    print("IR SHARE FAIL" if failed else "IR SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
