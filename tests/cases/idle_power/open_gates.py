#!/usr/bin/env python3
"""A copy of a netlist whose root clock gates are forced open: their enables are tied high."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("pass", "parse", "csum", "lookup", "desc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    opened = []
    for group in GROUPS:
        gate = re.compile(r"(\\u_clock_control\.u_%s_gate\.u_cell\s+\([^;]*?\.ENA\()([^()]*)(\))" % group, re.S)
        text, count = gate.subn(r"\g<1>1'b1\g<3>", text)
        if count != 1:
            print(f"open_gates: {count} root gates of group {group} in {arguments.netlist}")
            return 1
        opened.append(group)
    arguments.out.write_text(text)
    print(f"open_gates: enables of the {', '.join(opened)} gates tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
