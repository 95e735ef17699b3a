#!/usr/bin/env python3
# ============================================================================
# levels.py
# Module, partition level and sizing of each level
# ============================================================================
"""Usage: levels.py LEVEL FIELD

FIELD is module, partition_level, partitions or defines. Exits 2 on an
unknown level or field and 1 when the level's design file cannot be read.
"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Partition level of each top, None at a partition
LEVELS = {
    "fcu_partition": None,
    "fcu_top": "fcu_partition",
    "fcu8_partition": None,
    "fcu8_top": "fcu8_partition",
}
FIELDS = ("module", "partition_level", "partitions", "defines")


class LevelError(Exception):
    pass


def design(level):
    if level not in LEVELS:
        raise LevelError(f"unknown level {level}, one of {', '.join(LEVELS)} expected")
    path = ROOT / "designs" / f"{level}.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise LevelError(f"cannot read {path}: {error}")


def module(level):
    name = design(level).get("top")
    if not name:
        raise LevelError(f"designs/{level}.json names no top module")
    return name


def partition_level(level):
    design(level)
    return LEVELS[level]


def defines(level):
    return design(level).get("defines", {})


# The sizing parameter that synthesis reads, so the count follows the design
def partitions(level):
    if LEVELS.get(level) is None:
        design(level)
        return 0
    count = defines(level).get("FCU_NUM_PARTITIONS")
    if not isinstance(count, int) or count <= 0:
        raise LevelError(f"designs/{level}.json gives no FCU_NUM_PARTITIONS")
    return count


def main(arguments):
    if len(arguments) != 2 or arguments[1] not in FIELDS:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, field = arguments
    try:
        if field == "module":
            print(module(level))
        elif field == "partition_level":
            print(partition_level(level) or "")
        elif field == "partitions":
            print(partitions(level))
        else:
            print(" ".join(f"{name}={value}" for name, value in defines(level).items()))
    except LevelError as error:
        print(f"levels: {error}", file=sys.stderr)
        return 2 if level not in LEVELS else 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
