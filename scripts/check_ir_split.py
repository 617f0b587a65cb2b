#!/usr/bin/env python3
"""Hold each level's static IR drop, from its sign-off report, to its share of the rail."""
import argparse
import json
import math
import sys

TOP = "fdr_top"
SHARE_PCT = {"fdr_top": 2.0, "flow_slice": 1.0, "reseq": 1.0}
RAIL_PCT = 3.0


def read(path):
    """Level, drop in percent and the reason when there is no drop to judge."""
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        return None, None, f"{path}: {error.strerror}"
    except json.JSONDecodeError as error:
        return None, None, f"{path}: not a report ({error.msg})"
    if not isinstance(report, dict):
        return None, None, f"{path}: not a report"

    level = report.get("top")
    if level not in SHARE_PCT:
        return None, None, f"{path}: design {level!r} is none of {', '.join(SHARE_PCT)}"
    check = (report.get("checks") or {}).get("ir")
    if check is None or "ir" in (report.get("not_run") or []):
        return level, None, f"{level}: the ir check was not run ({path})"

    # an error or n/a leaves no figure to trust, even where one is present
    status = check.get("status")
    if status not in ("pass", "fail", "open"):
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        return level, None, f"{level}: the ir check ended {status!r}" + (f" ({reasons[0]})" if reasons else "")
    figure = ((check.get("figures") or {}).get("ir_drop_pct") or {}).get("value")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
        return level, None, f"{level}: the ir check gave no ir_drop_pct figure ({path})"
    return level, float(figure), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    args = parser.parse_args()

    misses = []
    drops = {}
    seen = set()
    for path in args.reports:
        level, drop, reason = read(path)
        if level in seen:
            misses.append(f"{level}: more than one report given")
            continue
        seen.add(level)
        if reason:
            misses.append(reason)
        else:
            drops[level] = drop
    misses += [f"{level}: no report given" for level in SHARE_PCT if level not in seen]

    # SHARES
    for level, drop in drops.items():
        print(f"  {level:<10} {drop:.3f}% of {SHARE_PCT[level]:g}%")
        if drop > SHARE_PCT[level]:
            misses.append(f"{level}: static IR drop {drop:.3f}% is over its share of {SHARE_PCT[level]:g}%")

    # RAIL
    partitions = {level: drop for level, drop in drops.items() if level != TOP}
    if TOP in drops and len(partitions) == len(SHARE_PCT) - 1:
        worst = max(partitions, key=partitions.get)
        total = drops[TOP] + partitions[worst]
        print(f"  {TOP} + {worst} {total:.3f}% of {RAIL_PCT:g}%")
        if total > RAIL_PCT:
            misses.append(f"rail: {TOP} and {worst} drop {total:.3f}% together, over {RAIL_PCT:g}%")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"check_ir_split: {len(misses)} misses")
        sys.exit(1)
    print("check_ir_split: pass")


if __name__ == "__main__":
    main()
