#!/usr/bin/env python3
"""Idle power of the workload run against full load: windows, pin activity and verdict."""

import argparse
import re
import sys
from pathlib import Path

import figures as figure_table

LIMIT_PCT = 15.0
IDLE_CYCLES_MIN = 300
PERIOD_NS = 1.0
WINDOWS = ("busy", "idle")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG (\d+)\))?\)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def plain(name):
    """A name as the netlist and the SAIF both mean it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# The SAIF reader takes dots and dollars as they are, and brackets escaped
def saif_name(name):
    return re.sub(r"([\[\]()\\ ])", r"\\\1", name)


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^(?:FIGURE|WINDOW) (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Windows from the plain workload run: busy from the monitor beside the
# testbench, idle from the testbench's own figures
def windows(arguments):
    log = arguments.log
    if not log.is_file():
        print(f"idle_power: FAIL: no workload log {log}")
        return 1
    lines = log.read_text(errors="replace").splitlines()
    mismatches = [line for line in lines if line.startswith("BENCH FAIL")]
    if mismatches or "BENCH PASS" not in lines:
        print(f"idle_power: FAIL: the testbench did not pass on this netlist ({len(mismatches)} failures), "
              "so its activity is not the workload's")
        for line in mismatches[:3]:
            print(f"  {line}")
        return 1
    found = figures(log)
    missing = [name for name in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns") if name not in found]
    if missing:
        print(f"idle_power: FAIL: the workload run printed no {', '.join(missing)}")
        return 1
    idle_cycles = (found["idle_end_ns"] - found["idle_start_ns"]) / arguments.period_ns
    busy_cycles = (found["busy_end_ns"] - found["busy_start_ns"]) / arguments.period_ns
    if idle_cycles < IDLE_CYCLES_MIN or busy_cycles < IDLE_CYCLES_MIN:
        print(f"idle_power: FAIL: windows of {busy_cycles:.0f} busy and {idle_cycles:.0f} idle cycles are too short")
        return 1
    arguments.out.write_text(
        f"busy {found['busy_start_ns']} {found['busy_end_ns']}\n"
        f"idle {found['idle_start_ns']} {found['idle_end_ns']}\n")
    print(f"idle_power: busy window {found['busy_start_ns']:.1f} to {found['busy_end_ns']:.1f} ns "
          f"({busy_cycles:.0f} cycles), idle window {found['idle_start_ns']:.1f} to {found['idle_end_ns']:.1f} ns "
          f"({idle_cycles:.0f} cycles)")
    return 0


def netlist_pins(netlist):
    """Instance pins of a flat netlist, grouped by the net they sit on."""
    text = netlist.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pins = {}
    ports = set()
    instances = 0
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                ports.update(f"{plain(bus.group(3))}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(plain(words[-1]))
            continue
        if not words or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        instances += 1
        instance = plain(match.group(2))
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if not net or "'" in net or net.startswith("{"):
                continue
            pins.setdefault(plain(net), []).append((instance, pin))
    return pins, ports, instances


# Nets of the scope itself: the SRAM models below it have nets of their own,
# and the same names (clk) must not take their activity
def read_activity(saif, depth):
    nets = {}
    header = {}
    scopes = []
    for line in saif.read_text().splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE") or line.startswith("(NET"):
            scopes.append(line.split()[0])
            continue
        if line == ")":
            if scopes:
                scopes.pop()
            continue
        match = NET_LINE.match(line)
        if match:
            if scopes.count("(INSTANCE") == depth:
                nets[plain(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
            continue
        match = re.match(r"^\((TIMESCALE|DURATION) (.+)\)$", line)
        if match:
            header[match.group(1)] = match.group(2)
    return header, nets


# Net activity of the simulation, moved onto every cell pin of the net, since
# power analysis reads activity by pin and not by net
def annotate(arguments):
    for path in (arguments.netlist, arguments.saif):
        if not path.is_file():
            print(f"idle_power: FAIL: no file {path}")
            return 1
    header, nets = read_activity(arguments.saif, len(arguments.scope))
    if "DURATION" not in header or not nets:
        print(f"idle_power: FAIL: {arguments.saif} holds no activity")
        return 1
    duration_ns = int(header["DURATION"]) * {"1 ps": 1e-3, "1 ns": 1.0}.get(header.get("TIMESCALE"), 0.0)
    if abs(duration_ns - arguments.window_ns) > 1.0:
        print(f"idle_power: FAIL: {arguments.saif} covers {duration_ns:.1f} ns, not the window's "
              f"{arguments.window_ns:.1f} ns")
        return 1

    pins, ports, instances = netlist_pins(arguments.netlist)
    by_instance = {}
    missing = 0
    for net, connected in pins.items():
        activity = nets.get(net)
        if activity is None:
            missing += len(connected)
            continue
        for instance, pin in connected:
            by_instance.setdefault(instance, []).append((pin, activity))

    toggles = sum(activity[3] for activity in nets.values())
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})",
             f"(INSTANCE {arguments.scope[0]}"]
    for scope in arguments.scope[1:]:
        lines.append(f"(INSTANCE {scope}")
    lines.append("(NET")
    for net, activity in nets.items():
        lines.append(f"({saif_name(net)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
    lines.append(")")
    written = 0
    for instance, entries in by_instance.items():
        lines.append(f"(INSTANCE {saif_name(instance)}")
        lines.append("(NET")
        for pin, activity in entries:
            lines.append(f"({pin} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
            written += 1
        lines.append(")")
        lines.append(")")
    lines.extend([")"] * len(arguments.scope))
    lines.append(")")
    arguments.out.write_text("\n".join(lines) + "\n")
    port_nets = len(ports & nets.keys())
    Path(f"{arguments.out}.pins").write_text(f"{written + port_nets}\n")
    print(f"idle_power: {arguments.out.name}: {len(nets)} nets, {toggles} toggles in {duration_ns:.1f} ns, "
          f"{written} pins of {instances} instances and {port_nets} ports, {missing} pins on nets without activity")
    if missing > 0.01 * max(written, 1):
        print(f"idle_power: FAIL: {missing} pins have no activity from the simulation")
        return 1
    return 0


def judge(arguments):
    if not arguments.report.is_file():
        print(f"idle_power: FAIL: no power report {arguments.report}")
        return 1
    text = arguments.report.read_text(errors="replace")
    power = {}
    leakage = {}
    for line in text.splitlines():
        match = re.match(r"^idle_power: (\w+) cells ([0-9.eE+-]+) W macros ([0-9.eE+-]+) W", line)
        if match:
            power[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"^idle_power: (\w+) leakage cells ([0-9.eE+-]+) W", line)
        if match:
            leakage[match.group(1)] = float(match.group(2))
    annotated = [int(value) for value in re.findall(r"Annotated (\d+) pin activities", text)]
    written = {}
    for window in WINDOWS:
        count = arguments.activity / f"{window}.saif.pins"
        written[window] = int(count.read_text()) if count.is_file() else 0
    failures = 0
    for window in WINDOWS:
        if window not in power:
            print(f"idle_power: FAIL: the report has no {window} power")
            failures += 1
        if window not in leakage:
            print(f"idle_power: FAIL: the report has no {window} leakage")
            failures += 1
    if len(annotated) != len(WINDOWS):
        print("idle_power: FAIL: the report does not say how many pins took activity in each window")
        failures += 1
    else:
        for window, count in zip(WINDOWS, annotated):
            if count < 0.99 * written[window]:
                print(f"idle_power: FAIL: only {count} of the {written[window]} pins of the {window} window took activity")
                failures += 1
    if failures:
        print(f"idle_power: {failures} failures")
        return 1

    parasitics = re.search(r"^idle_power: (parasitics .*)$", text, re.M)
    print(f"idle_power: {parasitics.group(1) if parasitics else 'parasitics not stated'}")
    busy, idle = power["busy"][0], power["idle"][0]
    ratio = 100.0 * idle / busy if busy > 0 else float("inf")
    print(f"{'window':8} {'cells mW':>10} {'leakage mW':>11} {'SRAMs mW':>10}")
    for window in WINDOWS:
        print(f"{window:8} {1e3 * power[window][0]:10.3f} {1e3 * leakage[window]:11.4f} {1e3 * power[window][1]:10.3f}")
    print(f"idle_power: idle {1e3 * idle:.3f} mW is {ratio:.1f}% of full load {1e3 * busy:.3f} mW "
          f"(limit {arguments.limit:.0f}%), {min(annotated)} pins annotated")
    passed = busy > 0 and ratio <= arguments.limit
    if arguments.figures:
        suffix = f"_{arguments.corner}" if arguments.corner else ""
        figure_table.update(arguments.figures, arguments.revision, {
            f"idle_share_pct{suffix}": (f"{ratio:.1f}", f"{arguments.limit:.0f}", passed),
            f"busy_cells_mw{suffix}": (f"{1e3 * busy:.3f}", "", True),
            f"idle_cells_mw{suffix}": (f"{1e3 * idle:.3f}", "", True),
            f"leakage_cells_mw{suffix}": (f"{1e3 * leakage['busy']:.4f}", "", True),
            f"busy_srams_mw{suffix}": (f"{1e3 * power['busy'][1]:.3f}", "", True),
            f"idle_srams_mw{suffix}": (f"{1e3 * power['idle'][1]:.3f}", "", True),
        })
    if not passed:
        print("idle_power: FAIL")
        return 1
    print("idle_power: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("windows", help="busy and idle windows from the workload log")
    step.add_argument("log", type=Path)
    step.add_argument("--out", type=Path, required=True)
    step.add_argument("--period-ns", type=float, default=PERIOD_NS, help="core period of the workload run")

    step = steps.add_parser("annotate", help="pin activity from net activity")
    step.add_argument("--netlist", type=Path, required=True)
    step.add_argument("--saif", type=Path, required=True)
    step.add_argument("--window-ns", type=float, required=True)
    step.add_argument("--scope", nargs="+", default=["chiloe_rxp_tb", "dut"])
    step.add_argument("--out", type=Path, required=True)

    step = steps.add_parser("judge", help="ratio of idle to busy power")
    step.add_argument("report", type=Path)
    step.add_argument("--activity", type=Path, required=True, help="folder of the activity files")
    step.add_argument("--limit", type=float, default=LIMIT_PCT)
    step.add_argument("--figures", type=Path, help="CSV of figures to update")
    step.add_argument("--revision", default="base", help="revision that the figures belong to")
    step.add_argument("--corner", default="", help="corner that the figures' names end in")

    arguments = parser.parse_args()
    return {"windows": windows, "annotate": annotate, "judge": judge}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
