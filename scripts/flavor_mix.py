#!/usr/bin/env python3
"""Standard cells of a placed DEF by threshold flavor, in count and area."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    counts, areas, other = Counter(), Counter(), Counter()
    in_components = False
    for line in open(arguments.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if not match or PHYSICAL.match(match.group(1)):
            continue
        master = match.group(1)
        flavor = FLAVOR.search(master)
        if not flavor:
            other[master] += 1
            continue
        if master not in sizes:
            sys.exit(f"flavor_mix: no LEF size for {master}")
        counts[flavor.group(1)] += 1
        areas[flavor.group(1)] += sizes[master]

    total_count, total_area = sum(counts.values()), sum(areas.values())
    if not total_count:
        sys.exit(f"flavor_mix: no standard cell in {arguments.def_file}")
    print(f"{'flavor':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for flavor in ("R", "L", "SL"):
        print(f"{flavor:8} {counts[flavor]:8d} {100 * counts[flavor] / total_count:6.1f}% "
              f"{areas[flavor]:10.1f} {100 * areas[flavor] / total_area:6.1f}%")
    print(f"{'total':8} {total_count:8d} {'':7} {total_area:10.1f}")
    if other:
        print("not counted: " + ", ".join(f"{name} {number}" for name, number in sorted(other.items())))


if __name__ == "__main__":
    main()
