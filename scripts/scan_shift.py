#!/usr/bin/env python3
"""Scan shift through every chain: lengths, polarity and the pattern, from the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

import figures

CHAINS = 16
RING_CHAIN = 15
MIN_COMPARED = 64

SCAN_FLOP = re.compile(r"^\s*(SDFH\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def stitch_lengths(log):
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"scan stitch: chain lengths ([\d ]+)$", line.strip())
        if match:
            return [int(value) for value in match.group(1).split()]
    return None


def read_streams(log):
    shifts = None
    chains = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = re.match(r"^SCAN shifts (\d+)", line)
        if match:
            shifts = int(match.group(1))
            continue
        match = re.match(r"^SCAN chain (\d+) clock (\w+) moved (\d+)$", line)
        if match:
            chains.setdefault(int(match.group(1)), {}).update(clock=match.group(2), moved=int(match.group(3)))
            continue
        match = re.match(r"^SCAN chain (\d+) (sent|seen) ([01xXzZ]+)$", line)
        if match:
            chains.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3).lower()[::-1]
            continue
        if line == "SCAN done":
            done = True
    return shifts, chains, done


# Bit t seen after shift edge t left the chain's input at edge t - length + 1,
# inverted once per flop
def fit_length(sent, seen, shifts):
    for length in range(1, shifts - MIN_COMPARED + 2):
        flip = "1" if length % 2 else "0"
        good = True
        for t in range(length - 1, shifts):
            bit_in = sent[t - length + 1]
            bit_out = seen[t]
            if bit_out not in "01" or bit_in not in "01" or (bit_in != bit_out) != (flip == "1"):
                good = False
                break
        if good:
            return length, shifts - length + 1
    return None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True, help="log of the shift simulation")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--stitch-log", type=Path, required=True, help="log of the scan stitch stage")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--figures", type=Path, help="CSV of figures to update")
    parser.add_argument("--revision", default="base", help="revision that the figures belong to")
    arguments = parser.parse_args()

    for path in (arguments.log, arguments.stitch_log, arguments.netlist):
        if not path.is_file():
            print(f"scan_shift: FAIL: no file {path}")
            return 1
    expected = stitch_lengths(arguments.stitch_log)
    if expected is None or len(expected) != CHAINS:
        print(f"scan_shift: FAIL: {arguments.stitch_log} gives no length for each of the {CHAINS} chains")
        return 1
    scan_flops = len(SCAN_FLOP.findall(arguments.netlist.read_text()))
    shifts, chains, done = read_streams(arguments.log)
    if arguments.status != 0 or not done or shifts is None:
        print(f"scan_shift: FAIL: the simulation did not finish (exit {arguments.status})")
        return 1

    failures = 0
    total = 0
    print(f"netlist {arguments.netlist}, {scan_flops} scan flip-flops, {shifts} shifts a chain at 10 ns")
    print(f"{'chain':>5} {'clock':9} {'expected':>8} {'length':>6} {'polarity':11} {'compared':>8} {'held':>5}  verdict")
    for chain in range(CHAINS):
        record = chains.get(chain, {})
        if "sent" not in record or "seen" not in record or "moved" not in record:
            print(f"{chain:5} the simulation printed nothing for this chain")
            failures += 1
            continue
        length, compared = fit_length(record["sent"], record["seen"], shifts)
        clock = record["clock"]
        problems = []
        if length is None:
            known = next((t for t, bit in enumerate(record["seen"][:shifts]) if bit in "01"), None)
            problems.append("no length fits" + (f", first known bit after shift {known}" if known is not None else ""))
        elif length != expected[chain]:
            problems.append("length differs from the stitch")
        if length is not None and compared < length:
            problems.append("pattern shorter than the chain")
        if record["moved"]:
            problems.append(f"moved {record['moved']} times with its clock stopped")
        if (chain == RING_CHAIN) != (clock == "ring_clk"):
            problems.append("wrong clock")
        polarity = "-" if length is None else ("inverting" if length % 2 else "true")
        held = "yes" if not record["moved"] else "no"
        verdict = "PASS" if not problems else "FAIL " + ", ".join(problems)
        shown = "-" if length is None else str(length)
        print(f"{chain:5} {clock:9} {expected[chain]:8} {shown:>6} {polarity:11} {compared:8} {held:>5}  {verdict}")
        failures += bool(problems)
        total += length or 0

    print(f"scan_shift: {total} flip-flops on chains, {sum(expected)} stitched, {scan_flops} in the netlist")
    if total != scan_flops or sum(expected) != scan_flops:
        print("scan_shift: FAIL: not every scan flip-flop shifts on a chain")
        failures += 1
    if arguments.figures:
        figures.update(arguments.figures, arguments.revision, {
            "scan_flops_shifted": (str(total), str(scan_flops), total == scan_flops),
            "scan_chains_failed": (str(failures), "0", failures == 0),
        })
    if failures:
        print(f"scan_shift: FAIL ({failures} failures)")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
