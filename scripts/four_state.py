#!/usr/bin/env python3
"""Verdict of the four-state start-up runs: no unknown control output after reset."""

import argparse
import re
import sys
from pathlib import Path

SIGNALS = ("pb_tvalid", "pb_tlast", "pb_terr", "pb_tkeep", "desc_valid", "desc_data", "ring_out_valid",
           "ring_out_first")


def read_run(log):
    summary = None
    signals = {}
    unknown_lines = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = re.match(r"^FOUR_STATE cycles (\d+) ring_cycles (\d+) pb_beats (\d+) descriptors (\d+) ring_flits (\d+)$",
                         line)
        if match:
            summary = [int(value) for value in match.groups()]
            continue
        match = re.match(r"^FOUR_STATE signal (\w+) checked (\d+) unknown (\d+)$", line)
        if match:
            signals[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        if line.startswith("FOUR_STATE unknown "):
            unknown_lines.append(line[len("FOUR_STATE "):])
        elif line == "FOUR_STATE done":
            done = True
    return summary, signals, unknown_lines, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "STATUS"),
                        help="a run: its name, its log and the simulator's exit status")
    arguments = parser.parse_args()

    failures = 0
    for name, log, status in arguments.run:
        log = Path(log)
        if not log.is_file():
            print(f"four_state: FAIL: {name}: no log {log}")
            failures += 1
            continue
        summary, signals, unknown_lines, done = read_run(log)
        if not done or summary is None:
            print(f"four_state: FAIL: {name}: the simulation did not finish (exit {status})")
            failures += 1
            continue
        cycles, ring_cycles, beats, descriptors, flits = summary
        print(f"{name}: {cycles} clk and {ring_cycles} ring_clk cycles checked, {beats} pb beats, "
              f"{descriptors} descriptors, {flits} ring flits out")
        problems = []
        for signal in SIGNALS:
            checked, unknown = signals.get(signal, (0, 0))
            print(f"  {signal:15} {checked:7} checked {unknown:6} unknown")
            if signal not in signals:
                problems.append(f"{signal} never checked")
            elif unknown:
                problems.append(f"{signal} unknown {unknown} times")
        if min(beats, descriptors, flits) == 0:
            problems.append("no traffic through one of the ports")
        if status != "0" and not problems:
            problems.append(f"simulator exit {status}")
        for line in unknown_lines[:10]:
            print(f"  {line}")
        if problems:
            print(f"four_state: FAIL: {name}: " + ", ".join(problems))
            failures += 1
        else:
            print(f"four_state: {name} PASS")
    if failures:
        print(f"four_state: FAIL ({failures} failures)")
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
