#!/usr/bin/env python3
"""Placement picture of a built revision, with the standard cells coloured by unit."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import check_floorplan

# Units by instance name prefix, the first match wins
UNITS = [
    ("clock", "Clock gates (ringed) and enables", 0x000000,
     ["u_clock_control.", "u_ingress.u_beat_gate."]),
    ("checksum", "Checksum units", 0x59A14F,
     ["u_beat_sum.", "u_descriptor.u_outer_checksum.", "u_descriptor.u_inner_checksum."]),
    ("ingress", "Ingress and pass-through", 0x4E79A7, ["u_ingress.", "u_passthrough."]),
    ("parser", "Capture and parser", 0xF28E2B, ["u_capture.", "u_parser."]),
    ("lookup", "Lookup", 0xB07AA1, ["u_lookup."]),
    ("descriptor", "Descriptor", 0xE15759, ["u_descriptor."]),
    ("ring", "Ring node and registers", 0x76B7B2,
     ["u_ring_node.", "u_registers.", "u_core_reset_sync.", "u_ring_reset_sync."]),
]
GROUP_LABELS = {key: label for key, label, _, _ in UNITS}
GROUP_COLOURS = {key: colour for key, _, colour, _ in UNITS}
GROUP_LABELS["buffers"] = "Clock tree and repair buffers"
GROUP_COLOURS["buffers"] = 0xBBBBBB
LEGEND_ORDER = ["ingress", "parser", "checksum", "lookup", "descriptor", "ring", "clock", "buffers"]

# Pin groups by port name, with the colour of the unit behind them
PIN_GROUPS = [
    ("mac", "mac_*", re.compile(r"mac_"), 0x2B4F7A),
    ("pb", "pb_*", re.compile(r"pb_"), 0x2B4F7A),
    ("desc", "desc_*", re.compile(r"desc_"), 0xB01E22),
    ("south", "ring_*, clk, rst_n, scan_*", re.compile(r"(ring_|scan_|clk$|rst_n$)"), 0x2F6F6A),
]
PIN_LABELS = {key: label for key, label, _, _ in PIN_GROUPS}

PHYSICAL_MASTERS = re.compile(r"(FILLER|TAPCELL|DECAP)")
FLAVOR_LABELS = {"R": "Regular-Vt", "L": "Low-Vt", "SL": "Super-low-Vt"}
SYNTHESIS_NAME = re.compile(r"_\d+_(_\d+)?$")
SRAM_CLASS = "BLOCK"
SPARE_PREFIX = "spare_"
HOLD_NAME = re.compile(r"hold\d+$")

# Pins that carry no data: clocks, scan and the clock gates' test enable
NO_DATA_PINS = {"CLK", "clk", "SE", "SI"}


def read_lef(folder):
    """The floorplan check's LEF reader, with each master's output pins as a set."""
    masters = check_floorplan.read_lef(folder)
    for master in masters.values():
        master["outputs"] = {pin for pin, direction in master["pins"].items() if direction == "OUTPUT"}
    return masters


def read_def(path):
    """Die, placed components, pins and net connections."""
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    connections = None
    for line in open(path):
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue

        # Nets: only the connections ahead of the routing
        if section == "NETS":
            if words[0] == "-":
                connections = []
                design["nets"].append((words[1], connections))
                words = words[2:]
            elif connections is None or words[0] != "(":
                connections = None
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    connections = None
                    break
                if word == "(":
                    connections.append((words[index + 1], words[index + 2]))
            continue

        statement.extend(words)
        if words[-1] != ";":
            continue
        words, statement = statement, []
        if section == "COMPONENTS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    design["components"][words[1]] = (words[2], float(words[index + 2]),
                                                       float(words[index + 3]), words[index + 5])
        elif section == "PINS":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    design["pins"][words[1].replace("\\", "")] = (float(words[index + 2]), float(words[index + 3]))
    return design


def unit_of(name):
    for key, _, _, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return key
    return None


def assign_units(design, masters):
    """Unit of every placed cell other than fill and taps."""
    units = {}
    for name, (master, *_rest) in design["components"].items():
        if PHYSICAL_MASTERS.match(master):
            continue
        units[name] = unit_of(name)

    # Drivers and sinks of each net
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for _, connections in design["nets"]:
        driver = None
        sinks = []
        for instance, pin in connections:
            if instance not in units:
                continue
            if pin in masters[design["components"][instance][0]]["outputs"]:
                driver = instance
            elif pin not in NO_DATA_PINS:
                sinks.append(instance)
        if driver is None:
            continue
        for sink in sinks:
            inputs[sink].append(driver)
            outputs[driver].append(sink)

    # The netlist keeps the hierarchy only in the names of registers, clock
    # gates and SRAMs, and synthesis numbered the logic cells (_057641_). Each
    # of those takes the majority unit of the nearest named cells in its
    # fan-out, else in its fan-in.
    for neighbours in (inputs, outputs):
        frontier = [name for name, unit in units.items() if unit is not None]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours.get(name, ()):
                    if units[other] is None:
                        votes[other][units[name]] += 1
            for name, counter in votes.items():
                units[name] = counter.most_common(1)[0][0]
            frontier = list(votes)
    return units


def display_group(name, unit):
    if unit_of(name) is None and not SYNTHESIS_NAME.match(name):
        return "buffers"
    return unit or "buffers"


def cell_box(place, masters, units):
    master, x, y, orientation = place
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def pin_group(name):
    for key, _, pattern, _ in PIN_GROUPS:
        if pattern.match(name):
            return key
    return None


def pin_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def region_density(design, masters, box):
    """Share of a box covered by standard cells, less fill and taps."""
    units = design["units"]
    covered = 0.0
    count = 0
    for name, place in design["components"].items():
        master = place[0]
        if PHYSICAL_MASTERS.match(master) or masters[master]["class"] == SRAM_CLASS:
            continue
        overlap = cell_box(place, masters, units) & box
        if not overlap.empty() and overlap.area() > 0:
            covered += overlap.area()
            count += 1
    return covered / box.area(), count


def faded(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(channel + (255 - channel) * 0.75) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def box_path(box):
    return [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]


def draw_cells(top, layers, design, masters, cell_units):
    units = design["units"]
    counts = collections.Counter()
    srams = []
    for name, place in design["components"].items():
        if name not in cell_units:
            continue
        box = cell_box(place, masters, units)
        if masters[place[0]]["class"] == SRAM_CLASS:
            srams.append((name, box))
            continue
        group = display_group(name, cell_units[name])
        counts[group] += 1
        top.shapes(layers[group]).insert(box)

        # Clock gates are about 1 um wide, so each is ringed to be seen
        if place[0].startswith("ICG"):
            center = box.center()
            ring = db.DPolygon.ellipse(db.DBox(center.x - 2.0, center.y - 2.0, center.x + 2.0, center.y + 2.0), 32)
            ring = db.Region(ring.to_itype(0.001)) - db.Region(ring.sized(-0.4).to_itype(0.001))
            top.shapes(layers["clock"]).insert(ring)

    for name, box in srams:
        top.shapes(layers["sram"]).insert(box)
        index = re.search(r"\[(\d+)\]", name.replace("\\", ""))
        label = f"SRAM {index.group(1)}" if index else "SRAM"
        top.shapes(layers["text"]).insert(db.DText(label, box.left + 3.0, box.center().y))
    return counts, len(srams)


def draw_pins(top, layers, pin_layers, design, die, highlight):
    """Pin marks outside the die, drawn wider and deeper than the pins so that
    each group reads as a bar, and a label beside each group."""
    depth = 2.5
    width = 0.6
    spans = collections.defaultdict(list)
    for name, place in design["pins"].items():
        key = pin_group(name)
        if key is None:
            continue
        x, y = place[0] / design["units"], place[1] / design["units"]
        edge = pin_edge((x, y), [die.left, die.bottom, die.right, die.top])
        spans[(key, edge)].append(x if edge in ("north", "south") else y)
        if edge == "west":
            mark = db.DBox(die.left - depth, y - width / 2, die.left, y + width / 2)
        elif edge == "east":
            mark = db.DBox(die.right, y - width / 2, die.right + depth, y + width / 2)
        elif edge == "south":
            mark = db.DBox(x - width / 2, die.bottom - depth, x + width / 2, die.bottom)
        else:
            mark = db.DBox(x - width / 2, die.top, x + width / 2, die.top + depth)
        top.shapes(pin_layers[key]).insert(mark)

    text = top.shapes(layers["text"])
    for (key, edge), positions in sorted(spans.items()):
        low, high = min(positions), max(positions)
        label = f"{PIN_LABELS[key]} ({len(positions)})"
        middle = (low + high) / 2
        if edge == "west":
            text.insert(db.DText(label, die.left - 24.0, middle))
        elif edge == "east":
            text.insert(db.DText(label, die.right + 4.0, middle))
        elif edge == "south":
            text.insert(db.DText(label, middle - 15.0, die.bottom - 8.0))
        else:
            text.insert(db.DText(label, middle - 10.0, die.top + 4.0))
        if key == highlight:
            if edge in ("north", "south"):
                text.insert(db.DText(f"{edge} edge, x = {low:.2f} to {high:.2f} um", middle - 10.0, die.top + 9.0))
            else:
                text.insert(db.DText(f"{edge} edge, y = {low:.2f} to {high:.2f} um", die.right + 4.0, middle - 5.0))
        print(f"unit_picture: {PIN_LABELS[key]} {len(positions)} pins on the {edge} edge, {low:.2f} to {high:.2f} um")


def draw_port_cells(top, layers, design, masters, cell_units, highlight):
    """Cells on the highlighted pins' nets, drawn wider so that the column reads."""
    cells = set()
    for _, connections in design["nets"]:
        if any(instance == "PIN" and pin_group(pin.replace("\\", "")) == highlight for instance, pin in connections):
            cells.update(instance for instance, _ in connections if instance in cell_units)
    for name in cells:
        box = cell_box(design["components"][name], masters, design["units"])
        top.shapes(layers["ports"]).insert(box.enlarged(1.0, 0.1))
    return len(cells)


def draw_flavor(top, layers, design, masters, flavor):
    """Cells of one threshold flavor, drawn over the faded units."""
    suffix = f"_ASAP7_75t_{flavor}"
    count = 0
    for name, place in design["components"].items():
        master = place[0]
        if PHYSICAL_MASTERS.match(master) or not master.endswith(suffix):
            continue
        top.shapes(layers["flavor"]).insert(cell_box(place, masters, design["units"]))
        count += 1
    return count


def draw_hold(top, layers, design, masters):
    """Hold buffers drawn over the faded units."""
    count = 0
    for name, place in design["components"].items():
        if not HOLD_NAME.match(name):
            continue
        top.shapes(layers["flavor"]).insert(cell_box(place, masters, design["units"]))
        count += 1
    return count


def draw_spares(top, layers, design, masters, used):
    """Spare cells drawn taller than they are over the faded units, and those in use ringed."""
    count = 0
    used_count = 0
    for name, place in design["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        box = cell_box(place, masters, design["units"]).enlarged(0.0, 0.6)
        top.shapes(layers["flavor"]).insert(box)
        count += 1
        if name in used:
            top.shapes(layers["used"]).insert(db.DPath(box_path(box.enlarged(2.5, 2.5)), 0.6))
            used_count += 1
    return count, used_count


def draw_legend(top, layers, pin_layers, die, counts, sram_count, port_count, highlight_pins, flavor=None, flavor_count=0,
                spares=None, hold_count=None):
    x = die.right + 30.0
    y = die.top - 10.0
    text = top.shapes(layers["text"])

    def entry(layer, label, thin=False):
        nonlocal y
        top.shapes(layer).insert(db.DBox(x, y + 1.0, x + 5.0, y + 3.0) if thin else db.DBox(x, y, x + 5.0, y + 4.0))
        text.insert(db.DText(label, x + 7.0, y + 0.5))
        y -= 8.0

    for key in LEGEND_ORDER:
        entry(layers[key], f"{GROUP_LABELS[key]} ({counts[key]:,})")
    entry(layers["sram"], f"SRAM, fakeram_256x64 ({sram_count})")
    text.insert(db.DText("Pin marks outside the die edge, drawn enlarged", x, y + 0.5))
    y -= 8.0
    for key, label, *_ in PIN_GROUPS:
        entry(pin_layers[key], label, thin=True)
    if port_count:
        entry(layers["ports"], f"Port buffers of the {PIN_LABELS[highlight_pins]} pins ({port_count})")
    if flavor:
        entry(layers["flavor"], f"{FLAVOR_LABELS.get(flavor, flavor)} cells ({flavor_count:,})")
    if hold_count is not None:
        entry(layers["flavor"], f"Hold buffers ({hold_count:,})")
    if spares:
        entry(layers["flavor"], f"Spare cells, drawn taller ({spares[0]:,})")
        entry(layers["used"], f"Spares in use by the metal fix, ringed ({spares[1]})", thin=True)
    y -= 4.0
    text.insert(db.DText("Fill and tap cells are not drawn.", x, y))
    text.insert(db.DText(f"Die {die.width():.2f} x {die.height():.2f} um", x, y - 6.0))
    return x


def render(layout, layers, pin_layers, frame, out, height, highlight, highlight_pins, fade_all=False):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                          ("text-color", "#000000"), ("text-font", "0"), ("text-lazy-rendering", "false")):
        view.set_config(option, value)

    # Fill, frame, dither pattern (0 solid, 1 hollow), frame width
    styles = {}
    for key in LEGEND_ORDER:
        colour = GROUP_COLOURS[key]
        if (highlight and key != highlight) or fade_all:
            colour = faded(colour)
        styles[layers[key]] = (colour, colour, 0, 1)
    styles[layers["sram"]] = (0xE8E8E8, 0x333333, 0, 2)
    styles[layers["die"]] = (0x333333, 0x333333, 0, 1)
    styles[layers["text"]] = (0x000000, 0x000000, 0, 1)
    styles[layers["mark"]] = (0x000000, 0x000000, 1, 2)
    styles[layers["ports"]] = (0x5C0A0C, 0x5C0A0C, 0, 1)
    styles[layers["flavor"]] = (0x000000, 0x000000, 0, 1)
    styles[layers["used"]] = (0xD00000, 0xD00000, 0, 2)
    for key, _, _, colour in PIN_GROUPS:
        if highlight_pins and key != highlight_pins:
            colour = faded(colour)
        styles[pin_layers[key]] = (colour, colour, 0, 1)

    # Later entries of the layer list are drawn over earlier ones
    order = [layers["text"], layers["mark"], layers["used"], layers["flavor"], layers["ports"], layers["clock"], layers["sram"], layers["die"]]
    order += list(pin_layers.values())
    if highlight:
        order.append(layers[highlight])
    order += [layers[key] for key in LEGEND_ORDER if layers[key] not in order]
    view.clear_layers()
    for index in reversed(order):
        properties = lay.LayerProperties()
        properties.source_layer_index = index
        properties.fill_color, properties.frame_color, properties.dither_pattern, properties.width = styles[index]
        if index == layers["mark"]:
            properties.line_style = 2
        view.insert_layer(view.end_layers(), properties)

    # Resolution 0.8 draws the text and lines a quarter larger than on screen
    width = round(height * frame.width() / frame.height())
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    view.save_image_with_options(out, width, height, 0, 1, 0.8, frame, False)
    return width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="built DEF of the revision")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="line above the picture")
    parser.add_argument("--highlight", choices=[key for key, *_ in UNITS],
                        help="unit drawn in full colour, the others faded")
    parser.add_argument("--highlight-pins", choices=[key for key, *_ in PIN_GROUPS],
                        help="pin group drawn with its span and its port buffers, the others faded")
    parser.add_argument("--height", type=int, default=1200, help="picture height in pixels")
    parser.add_argument("--mark", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box to outline and measure (um)")
    parser.add_argument("--mark-label", default="", help="text in the outlined box")
    parser.add_argument("--flavor", choices=sorted(FLAVOR_LABELS),
                        help="threshold flavor whose cells are drawn in black over the faded units")
    parser.add_argument("--congestion", help="the global router's congestion report, each edge over capacity ringed")
    parser.add_argument("--spares", action="store_true", help="spare cells drawn in black over the faded units")
    parser.add_argument("--hold", action="store_true", help="hold buffers drawn in black over the faded units")
    parser.add_argument("--used", help="the metal fix's report of the spares it took, each of them ringed")
    args = parser.parse_args()

    masters = read_lef(args.lef_dir)
    design = read_def(args.def_file)
    missing = sorted({place[0] for place in design["components"].values()} - set(masters))
    if missing:
        sys.exit(f"unit_picture: no LEF for {', '.join(missing[:5])}")
    die = db.DBox(*[value / design["units"] for value in design["die"]])
    cell_units = assign_units(design, masters)

    # Layout in um, one layer per group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(LEGEND_ORDER)}
    for number, key in enumerate(["sram", "die", "text", "mark", "ports", "flavor", "used"]):
        layers[key] = layout.layer(20 + number, 0)
    pin_layers = {key: layout.layer(30 + number, 0) for number, (key, *_) in enumerate(PIN_GROUPS)}

    counts, sram_count = draw_cells(top, layers, design, masters, cell_units)
    port_count = 0
    if args.highlight_pins:
        port_count = draw_port_cells(top, layers, design, masters, cell_units, args.highlight_pins)
    flavor_count = 0
    if args.flavor:
        flavor_count = draw_flavor(top, layers, design, masters, args.flavor)
        print(f"unit_picture: {flavor_count} {FLAVOR_LABELS[args.flavor]} cells marked")
    hold_count = None
    if args.hold:
        hold_count = draw_hold(top, layers, design, masters)
        if not hold_count:
            sys.exit("unit_picture: no hold buffer in the layout")
        print(f"unit_picture: {hold_count} hold buffers marked")
    spares = None
    if args.spares:
        used = set()
        if args.used:
            used = {line.split("\t")[0] for line in open(args.used) if line.startswith(SPARE_PREFIX)}
            if not used:
                sys.exit(f"unit_picture: no spare named in {args.used}")
        spares = draw_spares(top, layers, design, masters, used)
        if spares[1] != len(used):
            sys.exit(f"unit_picture: {len(used)} spares in {args.used}, {spares[1]} of them in the layout")
        print(f"unit_picture: {spares[0]} spare cells, {spares[1]} in use marked")
    top.shapes(layers["die"]).insert(db.DPath(box_path(die), 0.3))
    draw_pins(top, layers, pin_layers, design, die, args.highlight_pins)

    if args.mark:
        marked = db.DBox(*args.mark)
        top.shapes(layers["mark"]).insert(marked)
        top.shapes(layers["text"]).insert(db.DText(args.mark_label, marked.left + 2.0, marked.center().y))
        density, count = region_density(design, masters, marked)
        print(f"unit_picture: box {marked.width():.2f} x {marked.height():.2f} um ({marked.area():.0f} um2) "
              f"at ({marked.left:.2f}, {marked.bottom:.2f}): {count} cells, cell density {100 * density:.1f}%")

    # Gcell edges over capacity, each ringed 4 um wide so that a single one shows
    if args.congestion:
        edges = [[float(value) for value in match] for match in re.findall(
            r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(args.congestion).read())]
        for x0, y0, x1, y1 in edges:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(layers["mark"]).insert(db.DPath(box_path(db.DBox(x - 2, y - 2, x + 2, y + 2)), 0.4))
        print(f"unit_picture: {len(edges)} congested gcell edges from {args.congestion}")

    if args.title:
        top.shapes(layers["text"]).insert(db.DText(args.title, die.left, die.top + 16.0))
    legend_x = draw_legend(top, layers, pin_layers, die, counts, sram_count, port_count, args.highlight_pins,
                           args.flavor, flavor_count, spares, hold_count)

    frame = db.DBox(die.left - 26.0, die.bottom - 12.0, legend_x + 80.0, die.top + 22.0)
    width = render(layout, layers, pin_layers, frame, args.out, args.height, args.highlight, args.highlight_pins,
                   fade_all=bool(args.flavor) or args.spares or args.hold)
    summary = ", ".join(f"{GROUP_LABELS[key].lower()} {counts[key]}" for key in LEGEND_ORDER)
    print(f"unit_picture: wrote {args.out} ({width} x {args.height} px): {summary}")


if __name__ == "__main__":
    main()
