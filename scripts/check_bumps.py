#!/usr/bin/env python3
"""Hold every bump of the top's feed file to two M9 straps of its rail, four points on each."""
import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")
STRAPS = 2
POINTS = 4
PAD_UM = 16.0


def strap_feeds(points):
    """{(x, y centre): point count}: a strap's points under one pad lie within one pad's height."""
    feeds = {}
    for x, y in sorted(points):
        key = next((key for key in feeds if key[0] == x and y - key[1] < PAD_UM), None)
        if key is None:
            feeds[(x, y)] = [y]
        else:
            feeds[key].append(y)
    return {(x, sum(ys) / len(ys)): len(ys) for (x, _), ys in feeds.items()}


def bumps(feeds):
    """[(y, [(strap x, points)])]: the strap feeds that stand under one pad."""
    found = []
    for (x, y), count in sorted(feeds.items(), key=lambda item: (item[0][1], item[0][0])):
        bump = next((bump for bump in found if abs(bump[0] - y) < PAD_UM / 2 and abs(x - bump[1][-1][0]) < PAD_UM), None)
        if bump is None:
            found.append((y, [(x, count)]))
        else:
            bump[1].append((x, count))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", help="power_sources.toml of the top's floorplan, or its committed copy")
    args = parser.parse_args()

    try:
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except OSError as error:
        sys.exit(f"check_bumps: {args.sources}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        sys.exit(f"check_bumps: {args.sources}: no [power] sources ({error})")

    misses = []
    for net in NETS:
        points = []
        for point in sources.get(net, []):
            if len(point) != 3 or point[0] != "M9":
                misses.append(f"{net}: feed point {point} is not on M9")
                continue
            points.append((float(point[1]), float(point[2])))
        found = bumps(strap_feeds(points))
        print(f"  {net} {len(points)} feed points, {len(found)} bumps")
        if not found:
            misses.append(f"{net}: no bumps")
        for y, straps in found:
            if len(straps) != STRAPS:
                where = ", ".join(f"{strap:.3f}" for strap, _ in straps)
                misses.append(f"{net} bump at y {y:.3f} um: {len(straps)} of {STRAPS} straps fed (x {where} um)")
            for strap, count in straps:
                if count != POINTS:
                    misses.append(f"{net} bump at y {y:.3f} um: {count} of {POINTS} points on the strap at x {strap:.3f} um")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"check_bumps: {len(misses)} misses")
        sys.exit(1)
    print("check_bumps: pass")


if __name__ == "__main__":
    main()
