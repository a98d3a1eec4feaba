#!/usr/bin/env python3
"""Where a routed layout's power, area and hold buffers go.

Reads the sign-off run's files of one layout (power/instances.tsv, and the
hold slack of every endpoint at FF in timing/MODE/FF/sta.tsv), the routed DEF,
the kit's LEF and the flow's own hold table of the same layout
(scripts/hold_endpoints.tcl), and writes four tables:

  power and area by group: clock tree, clock gates, registers, the logic of
    each unit, hold buffers, repair buffers by kind, spares, SRAMs;
  hold buffers by the endpoint class that they pad: input ports, scan shift
    (SI pins), SRAM pins, register to register in the functional mode, and
    output ports;
  the flow's hold slack against sign-off's, endpoint by endpoint, by class;
  a summary of figures for runs/runs.csv.

A missing file, a missing column or a line that can't be read stops it with
exit 1. Power is in mW, area in um2, delay and slack in ps.
"""

import argparse
import collections
import os
import re
import sys

import unit_picture

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"(DFF|SDF)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_TREE = re.compile(r"(clkbuf_|sram_clock_|ring_clock_root)")
REPAIR = [("port buffers", re.compile(r"(input|output)\d+$")),
          ("setup repair buffers", re.compile(r"rebuffer\d+$")),
          ("slew and load buffers", re.compile(r"(load_slew|split|wire|max_cap|max_length)\d+$"))]
HOLD = re.compile(r"hold\d+$")
SPARE = re.compile(r"spare_")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("input port", "scan shift", "SRAM pin", "register to register", "output port")
UNIT_NAMES = {key: label for key, label, _, _ in unit_picture.UNITS}


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    return path


def read_power(path):
    """Internal, switching and leakage power of each instance, in mW."""
    power = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in POWER_COLUMNS}
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            try:
                power[words[index["instance"]]] = (words[index["cell"]],) + tuple(
                    float(words[index[column]]) * 1e3 for column in POWER_COLUMNS[2:5])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: can't read {line.strip()!r}")
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_signoff_hold(path):
    """{endpoint: (slack ps, startpoint)} of the hold checks in sign-off's table."""
    ends = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "min" or words[2] not in ("hold", "output hold"):
                continue
            if len(words) < 7:
                raise Failure(f"{path}:{number}: a hold line without its endpoint and startpoint")
            try:
                slack = float(words[4]) * 1e3
            except ValueError:
                raise Failure(f"{path}:{number}: can't read the slack {words[4]!r}")
            ends[words[5]] = (slack, words[6])
    if not ends:
        raise Failure(f"{path}: no hold slack")
    return ends


def read_flow_hold(path):
    """The flow's table: endpoints' slack, hold buffers' delays, reference."""
    table = {"end": {}, "buffer": {}, "sink": {}, "reference": None, "stage": None}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "# stage":
                    table["stage"] = words[1]
                elif words[0] == "end":
                    table["end"][words[1]] = float(words[2])
                elif words[0] == "buffer":
                    table["buffer"][words[1]] = (words[2], float(words[3]))
                elif words[0] == "sink":
                    table["sink"][words[2]] = float(words[3])
                elif words[0] == "reference":
                    table["reference"] = (words[2], float(words[3]), float(words[4]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: can't read {line.strip()!r}")
    for key in ("end", "buffer", "sink"):
        if not table[key]:
            raise Failure(f"{path}: no '{key}' line")
    if table["reference"] is None or table["stage"] is None:
        raise Failure(f"{path}: no reference or stage line")
    return table


def group_of(name, master, units):
    """Power group of one instance."""
    if master.startswith("fakeram"):
        return "SRAMs"
    if SPARE.match(name):
        return "spares"
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK_TREE.match(name):
        return "clock tree buffers and wires"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    for label, pattern in REPAIR:
        if pattern.match(name):
            return label
    return "logic: " + UNIT_NAMES.get(units.get(name) or "", "unassigned")


def endpoint_class(pin, start):
    if "/" not in pin:
        return "output port"
    if pin.endswith("/SI"):
        return "scan shift"
    if "/" in pin and "u_macro/" in pin:
        return "SRAM pin"
    if "/" not in start:
        return "input port"
    return "register to register"


def hold_classes(design, masters, signoff_ends, buffers):
    """Endpoint class of each hold buffer: of the endpoint with the least
    sign-off slack that its output reaches through logic."""
    pin_of = {}
    sinks = collections.defaultdict(list)
    for _, connections in design["nets"]:
        driver = None
        loads = []
        for instance, pin in connections:
            if instance == "PIN":
                loads.append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            if pin in masters[component[0]]["outputs"]:
                driver = instance
            else:
                loads.append((instance, pin))
        if driver is not None:
            sinks[driver].extend(loads)
    classes = {}
    for name in buffers:
        seen = {name}
        frontier = [name]
        best = None
        for _ in range(64):
            following = []
            for instance in frontier:
                for load, pin in sinks.get(instance, ()):
                    if load == "PIN":
                        end = pin
                    else:
                        master = design["components"][load][0]
                        if not (REGISTER.match(master) or master.startswith("fakeram")):
                            if load not in seen:
                                seen.add(load)
                                following.append(load)
                            continue
                        end = f"{unit_picture.check_floorplan.unescape(load)}/{pin}"
                    if end in signoff_ends:
                        slack, start = signoff_ends[end]
                        if best is None or slack < best[0]:
                            best = (slack, end, start)
            if not following:
                break
            frontier = following
        if best is None:
            raise Failure(f"hold buffer {name} reaches no endpoint that sign-off timed")
        classes[name] = (endpoint_class(best[1], best[2]), best[1])
    return classes


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="the layout's sign-off output folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow-hold", required=True, help="table of scripts/hold_endpoints.tcl")
    parser.add_argument("--label", required=True, help="name of the layout in the tables")
    parser.add_argument("--out", required=True, help="the tables, as text")
    parser.add_argument("--macro-mw", type=float, default=2.0, help="power that sign-off adds to each SRAM")
    args = parser.parse_args()

    try:
        power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
        signoff_ends = read_signoff_hold(os.path.join(args.signoff, "timing", "func", "FF", "sta.tsv"))
        shift_ends = read_signoff_hold(os.path.join(args.signoff, "timing", "shift", "FF", "sta.tsv"))
        flow = read_flow_hold(args.flow_hold)
        masters = unit_picture.read_lef(args.lef_dir)
        design = unit_picture.read_def(need(args.def_path))
        if not design["components"]:
            raise Failure(f"{args.def_path}: no component")
        units = unit_picture.assign_units(design, masters)
        plain = {unit_picture.check_floorplan.unescape(name): name for name in design["components"]}
        unit_by_plain = {plain_name: units.get(name) for plain_name, name in plain.items()}

        # Power, area and count by group
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (master, internal, switching, leakage) in power.items():
            if PHYSICAL.match(master):
                continue
            if name not in plain:
                raise Failure(f"{name} has power but is not in {args.def_path}")
            if master.startswith("fakeram"):
                internal += args.macro_mw
            row = rows[group_of(name, master, unit_by_plain)]
            width, height = masters[master]["size"]
            row[0] += 1
            row[1] += 0.0 if master.startswith("fakeram") else width * height
            row[2] += internal
            row[3] += switching
            row[4] += leakage
        missing = [name for name, component in design["components"].items()
                   if not PHYSICAL.match(component[0]) and unit_picture.check_floorplan.unescape(name) not in power]
        if missing:
            raise Failure(f"{len(missing)} placed cells have no power line, such as {missing[0]}")

        # Hold buffers by class, with their delay at FF from the flow's table
        buffers = [name for name in design["components"] if HOLD.match(name)]
        if set(unit_picture.check_floorplan.unescape(b) for b in buffers) != set(flow["buffer"]):
            raise Failure("the flow's hold table and the DEF name different hold buffers")
        all_ends = dict(signoff_ends)
        for end, value in shift_ends.items():
            if end.endswith("/SI") and (end not in all_ends or value[0] < all_ends[end][0]):
                all_ends[end] = value
        classes = hold_classes(design, masters, all_ends, buffers)
        by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
        for name in buffers:
            kind, end = classes[name]
            master, delay = flow["buffer"][unit_picture.check_floorplan.unescape(name)]
            width, height = masters[master]["size"]
            row = by_class[kind]
            row[0] += 1
            row[1] += width * height
            row[2] += delay
            row[3].add(end)

        # The flow's hold slack against sign-off's, functional mode at FF
        correlation = collections.defaultdict(list)
        for end, (slack, start) in signoff_ends.items():
            if end in flow["end"]:
                correlation[endpoint_class(end, start)].append((slack - flow["end"][end], flow["end"][end], slack))
        unmatched = len(signoff_ends) - sum(len(v) for v in correlation.values())
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}")
        return 1

    out = []
    total = [sum(row[i] for row in rows.values()) for i in range(5)]
    out.append(f"power_breakdown: {args.label}")
    out.append(f"sign-off {args.signoff}, DEF {args.def_path}, flow hold table of stage {flow['stage']}")
    out.append("")
    out.append("Power at TT on the workload (mW) and cell area (um2) by group")
    out.append(f"{'group':44s} {'cells':>7s} {'area':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    order = sorted(rows, key=lambda g: -(rows[g][2] + rows[g][3] + rows[g][4]))
    for group in order:
        count, area, internal, switching, leakage = rows[group]
        out.append(f"{group:44s} {count:7d} {area:9.1f} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:8.3f}")
    out.append(f"{'total':44s} {total[0]:7d} {total[1]:9.1f} {total[2]:9.3f} {total[3]:9.3f} {total[4]:8.4f} {total[2] + total[3] + total[4]:8.3f}")
    cells_power = sum(total[2:5]) - rows["SRAMs"][2] - rows["SRAMs"][3] - rows["SRAMs"][4]
    out.append(f"standard cells: {cells_power:.3f} mW; SRAMs {sum(rows['SRAMs'][2:5]):.3f} mW with {args.macro_mw} mW each added")
    out.append("")
    out.append("Hold buffers by the endpoint class that they pad (delay at FF, flow's estimate)")
    out.append(f"{'class':24s} {'buffers':>8s} {'area':>8s} {'endpoints':>10s} {'delay':>9s} {'per endpoint':>13s}")
    for kind in CLASSES:
        count, area, delay, ends = by_class.get(kind, [0, 0.0, 0.0, set()])
        per = delay / len(ends) if ends else 0.0
        out.append(f"{kind:24s} {count:8d} {area:8.1f} {len(ends):10d} {delay:9.0f} {per:13.1f}")
    out.append("")
    out.append(f"Hold slack at FF, functional mode: sign-off minus the flow ({flow['stage']}), by endpoint class")
    out.append(f"{'class':24s} {'ends':>6s} {'worst':>7s} {'1%':>7s} {'median':>7s} {'near ends':>10s} {'near worst':>11s} {'sign-off min':>13s}")
    for kind in CLASSES:
        values = correlation.get(kind, [])
        if not values:
            out.append(f"{kind:24s} {0:6d}")
            continue
        losses = [v[0] for v in values]
        near = [v[0] for v in values if v[1] < 20.0]
        out.append(f"{kind:24s} {len(values):6d} {min(losses):7.1f} {percentile(losses, 0.01):7.1f} {percentile(losses, 0.5):7.1f} "
                   f"{len(near):10d} {(min(near) if near else 0.0):11.1f} {min(v[2] for v in values):13.1f}")
    out.append(f"(near: the flow's slack under 20 ps; {unmatched} sign-off endpoints not in the flow's table)")
    reference, arrival, mean = flow["reference"]
    out.append(f"flow's port-delay reference at FF: {reference} at {arrival:.1f} ps, register mean {mean:.1f} ps")
    out.append("")
    out.append("Summary")
    out.append(f"summary\t{args.label}\tstandard_cell_power_mw\t{cells_power:.3f}")
    out.append(f"summary\t{args.label}\tcell_area_um2\t{total[1]:.1f}")
    out.append(f"summary\t{args.label}\thold_buffers\t{sum(r[0] for r in by_class.values())}")
    out.append(f"summary\t{args.label}\thold_buffer_mw\t{sum(rows['hold buffers'][2:5]):.3f}")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
