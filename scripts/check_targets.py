#!/usr/bin/env python3
"""Hold the levels' final stage reports to the targets that sign-off does not measure."""
import argparse
import math
import sys
from pathlib import Path

# The hierarchy's skew limit is 100 ps; a partition keeps its own under half of it,
# so the top's tree and the two levels' spread fit together. The top has no skew row,
# because the flat timing holds the whole hierarchy to the 100 ps. Hold buffers must
# stay under their limit, and the other figures may reach theirs.
LIMITS = [
    ("slow", "slvt_pct", 28.0, False, "SLVT share of cells (%)", {"top", "partition"}),
    ("slow", "hold_buffer_area_pct", 10.0, True, "hold buffers' share of cell area (%)",
     {"top", "partition"}),
    ("slow", "clock_skew_ps", 50.0, False, "partition clock skew (ps)", {"partition"}),
    ("fast", "clock_skew_ps", 50.0, False, "partition clock skew (ps)", {"partition"}),
]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split()
        value = None
        if len(parts) == 2:
            try:
                value = float(parts[1])
            except ValueError:
                pass
        if value is None or not math.isfinite(value):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[parts[0]] = value
    return figures


def check(folder, level):
    misses = []
    reports = {}
    for corner, key, limit, strict, meaning, levels in LIMITS:
        if level not in levels:
            continue
        path = folder / f"{corner}.txt"
        if corner not in reports:
            reports[corner] = read_figures(path) if path.is_file() else None
            if reports[corner] is None:
                misses.append(f"{path}: missing")
        figures = reports[corner]
        if figures is None:
            continue
        if key not in figures:
            misses.append(f"{path}: no {key}")
            continue
        value = figures[key]
        within = value < limit if strict else value <= limit
        bound = "under" if strict else "limit"
        verdict = "pass" if within else "FAIL"
        print(f"  {verdict} {level} {folder} {corner} {meaning}: {value:g} ({bound} {limit:g})")
        if not within:
            misses.append(f"{level} {folder} {corner} {key} {value:g}, {bound} {limit:g}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path, help="the top's report folder")
    parser.add_argument("partitions", nargs="+", type=Path, help="each partition's report folder")
    args = parser.parse_args()

    misses = []
    for folder, level in [(args.top, "top")] + [(folder, "partition") for folder in args.partitions]:
        try:
            misses += check(folder, level)
        except ValueError as error:
            misses.append(str(error))
    for miss in misses:
        print(f"check_targets: {miss}")
    print(f"check_targets: {'FAIL' if misses else 'pass'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
