#!/usr/bin/env python3
"""Check that the sign-off configuration's bump feed points are the grid's.

The top's sign-off configuration lists the M9 points at which the bumps feed
the grid. make top-bumps writes them from the top's grid into bumps.toml.
This check compares the two lists, rail by rail and point by point, and
fails on any difference, on a missing file or on a list that it cannot read.

Usage: check_bumps.py BUMPS_TOML SIGNOFF_TOML
"""
import re
import sys

POINT = re.compile(r'\["(M\d)",\s*([-\d.]+),\s*([-\d.]+)\]')


def read_points(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"check_bumps: FAIL: cannot read {path}: {error}")
    points = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^sources\.%s = \[(.*?)^\]" % net, text, re.S | re.M)
        if not match:
            sys.exit(f"check_bumps: FAIL: {path} has no sources.{net} list")
        body = match.group(1)
        found = [(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in POINT.findall(body)]
        leftover = POINT.sub("", body).replace(",", "").split()
        if leftover or not found:
            sys.exit(f"check_bumps: FAIL: {path} sources.{net} has text that is not a point: {' '.join(leftover)[:80]}")
        points[net] = found
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    grid = read_points(sys.argv[1])
    config = read_points(sys.argv[2])
    failed = False
    for net in ("VDD", "VSS"):
        only_grid = sorted(set(grid[net]) - set(config[net]))
        only_config = sorted(set(config[net]) - set(grid[net]))
        if only_grid or only_config or len(grid[net]) != len(config[net]):
            failed = True
            print(f"check_bumps: {net}: {len(grid[net])} points from the grid, {len(config[net])} in the configuration,"
                  f" {len(only_grid)} only in the grid (first {only_grid[:1]}),"
                  f" {len(only_config)} only in the configuration (first {only_config[:1]})")
        else:
            print(f"check_bumps: {net}: {len(grid[net])} points agree")
    print("check_bumps: FAIL" if failed else "check_bumps: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
