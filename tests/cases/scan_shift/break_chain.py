#!/usr/bin/env python3
"""A copy of a stitched netlist in which one flop of a scan chain is bypassed.

The scan input of the flop in the middle of the chain is moved to the net that
feeds the flop before it, so the chain is one flop shorter and its polarity
flips, while the bypassed flop stays on no chain.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    statements = text.split(";")
    loads = {}
    outputs = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output"):
            continue
        master = match.group(1)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if master.startswith("SDFH"):
            loads.setdefault(pins.get("SI"), []).append(("flop", index))
            outputs[index] = pins.get("QN")
        elif BUFFER.match(master) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("buffer", pins.get("Y")))

    # Follow the chain from its input through any buffers
    def next_flop(net):
        pending = [net]
        while pending:
            for kind, value in loads.get(pending.pop(), []):
                if kind == "flop":
                    return value
                pending.append(value)
        return None

    chain = []
    flop = next_flop(f"scan_in[{arguments.chain}]")
    while flop is not None and flop not in chain:
        chain.append(flop)
        flop = next_flop(outputs[flop])
    if len(chain) < 3:
        print(f"break_chain: chain {arguments.chain} has {len(chain)} flops in {arguments.netlist}")
        return 1

    middle = len(chain) // 2
    before = statements[chain[middle - 1]]
    feed = SCAN_INPUT.search(before).group(1).strip()
    # An escaped name ends at a space
    replacement = f".SI({feed} )" if feed.startswith("\\") else f".SI({feed})"
    target = statements[chain[middle]]
    statements[chain[middle]] = SCAN_INPUT.sub(lambda _: replacement, target, count=1)
    arguments.out.write_text(";".join(statements))
    name = INSTANCE.match(target).group(2)
    print(f"break_chain: chain {arguments.chain} of {len(chain)} flops, flop {middle} ({name.strip()}) "
          f"now takes {feed}, bypassing flop {middle - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
