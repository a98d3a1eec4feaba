#!/usr/bin/env python3
"""Share of super-low-Vt cells in a gate-level netlist, against the project's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import figures

LIMIT_PCT = 28.0

# ASAP7 cell names end in the flavor: _R, _L, _SL (and _SRAM for the SRAM row cells).
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\(", re.S)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


def count(netlist, top):
    modules = {}
    current = None
    flavors = Counter()
    for statement in statements(netlist.read_text()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\s*module\s+(\\\S+|\w+)", statement).group(1)
            modules[current] = []
            continue
        if words[0] in KEYWORDS:
            continue
        match = CELL.match(statement)
        if match and current is not None:
            modules[current].append(match.group(1))
    if top not in modules:
        raise SystemExit(f"slvt_share: FAIL: module {top} not found in {netlist}")
    if len(modules) > 1:
        raise SystemExit(f"slvt_share: FAIL: {netlist} is hierarchical ({len(modules)} modules); give a flat netlist")

    unknown = Counter()
    for master in modules[top]:
        flavor = FLAVOR.search(master)
        if PHYSICAL.match(master):
            continue
        if flavor:
            flavors[flavor.group(1)] += 1
        else:
            unknown[master] += 1
    return flavors, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--macros", default="", help="masters that are macros and not counted, by comma")
    parser.add_argument("--figures", type=Path, help="CSV of figures to update")
    parser.add_argument("--revision", default="base", help="revision that the figures belong to")
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        print(f"slvt_share: FAIL: no netlist {arguments.netlist}")
        return 1
    flavors, unknown = count(arguments.netlist, arguments.top)
    macros = {name for name in arguments.macros.split(",") if name}
    for name in macros:
        unknown.pop(name, None)
    if unknown:
        print(f"slvt_share: FAIL: cells of no known flavor: {', '.join(sorted(unknown))}")
        return 1

    cells = sum(flavors.values())
    if cells == 0:
        print(f"slvt_share: FAIL: no standard cells in {arguments.netlist}")
        return 1
    share = 100.0 * flavors["SL"] / cells
    passed = share <= arguments.limit
    print(f"slvt_share: {cells} cells: " + ", ".join(f"{name} {flavors[name]}" for name in ("R", "L", "SL", "SRAM") if flavors[name]))
    print(f"slvt_share: SLVT {share:.2f}% against {arguments.limit:.0f}%: {'PASS' if passed else 'FAIL'}")

    if arguments.figures:
        figures.update(arguments.figures, arguments.revision, {
            "slvt_share_pct": (f"{share:.2f}", f"{arguments.limit:.0f}", passed),
            "slvt_cells": (str(flavors["SL"]), "", True),
            "standard_cells": (str(cells), "", True),
        })
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
