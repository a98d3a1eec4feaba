#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets of the plan
ASPECT = 1.5
UTILIZATION = {"base": 0.50, "compact": 0.68, "fast": 0.50}
# Outlines frozen at their first release: the base's, which the 1.2 GHz grade
# shares, and the compact derivative's. Since release 1.4 the derivative's
# netlist fills its die to 68%, not 70%.
FIXED_DIE = {"base": (142.56, 213.84), "fast": (142.56, 213.84), "compact": (120.96, 181.44)}
UTILIZATION_TOLERANCE = 0.02
SRAM_MASTER = "fakeram_256x64"
SRAM_COUNT = 8
SRAM_BLOCK_WIDTH = 90.0
SRAM_BLOCK_HEIGHT = 95.0
CHANNEL = 8.0
CHANNEL_SLACK = 0.5
CLOCK_PIN_OFFSET = 2.0
ROOT_GATE_REACH = 10.0
CHAINS = 16
CHAIN_DOMAINS = ["clk"] * 15 + ["ring_clk"]
SIGNAL_TOP_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
EAST_WEST_PIN_LAYERS = {"M4", "M6"}
LEGAL_ORIENTATIONS = {"N", "FN", "S", "FS"}
SPARE_PREFIX = "spare_"
PINS_ON_LEFT = {"N", "FS"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("PASS: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures += 1
        return ok


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(folder):
    """Size, class and pin directions of every macro in the folder's LEF files."""
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters.setdefault(name, {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": {}, "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x), float(y), int(count) * float(step_x)))
    parts = sections(text)

    for words in statements(parts.get("COMPONENTS", "")):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}

    for words in statements(parts.get("PINS", "")):
        pin = {"layer": None, "place": None, "box": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = [float(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][unescape(words[0])] = pin

    for words in statements(parts.get("NETS", "")):
        connections = []
        layers = set()
        index = 1
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        design["nets"][unescape(words[0])] = {"connections": connections, "layers": layers}

    for words in statements(parts.get("SPECIALNETS", "")):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["special_layers"][unescape(words[0])] = layers

    for words in statements(parts.get("BLOCKAGES", "")):
        if words[0] == "PLACEMENT" and "RECT" in words:
            index = words.index("RECT")
            design["blockages"].append([float(words[index + k]) for k in (2, 3, 6, 7)])
    return design


def component_box(component, masters, units):
    x, y, orientation, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x / units, y / units, x / units + width, y / units + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design, row_height=0.27):
    units = design["units"]
    return [min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[0] + row[2] for row in design["rows"]) / units, max(row[1] for row in design["rows"]) / units + row_height]


def check_outline(report, design, masters, label, utilization_target=None, fixed_die=None):
    units = design["units"]
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(height / width - ASPECT) < 0.005,
                 f"{label}: die {width:.3f} x {height:.3f} um, aspect {height / width:.4f} (target {ASPECT})")
    if fixed_die:
        report.check(abs(width - fixed_die[0]) < 1e-3 and abs(height - fixed_die[1]) < 1e-3,
                     f"{label}: die {width:.3f} x {height:.3f} um (frozen at {fixed_die[0]:.2f} x {fixed_die[1]:.2f} um)")
    core = core_box(design)
    if not utilization_target:
        return die, core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and component["place"]:
            area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    report.check(abs(utilization - utilization_target) <= UTILIZATION_TOLERANCE,
                 f"{label}: utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core "
                 f"(target {100 * utilization_target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f})")
    return die, core


def check_srams(report, design, masters, die, core, halo):
    units = design["units"]
    srams = {name: component for name, component in design["components"].items()
             if component["master"] == SRAM_MASTER}
    report.check(len(srams) == SRAM_COUNT, f"{len(srams)} instances of {SRAM_MASTER} (target {SRAM_COUNT})")
    if not srams:
        return []
    site_width, row_height = 0.054, 0.27
    boxes = {}
    for name, sram in sorted(srams.items()):
        if not report.check(sram["place"] is not None, f"{name} is placed"):
            continue
        x, y, orientation, status = sram["place"]
        box = component_box(sram, masters, units)
        boxes[name] = (box, orientation)
        report.check(orientation in LEGAL_ORIENTATIONS, f"{name} orientation {orientation} is legal")
        report.check(status in ("FIXED", "COVER"), f"{name} is fixed")
        on_grid = (abs(((box[0] - core[0]) / site_width) - round((box[0] - core[0]) / site_width)) < 1e-3
                   and abs(((box[1] - core[1]) / row_height) - round((box[1] - core[1]) / row_height)) < 1e-3)
        report.check(on_grid, f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is on the site and row grid")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.check(inside, f"{name} lies inside the core")

    names = sorted(boxes)
    clear = all(not overlaps(boxes[a][0], boxes[b][0]) for i, a in enumerate(names) for b in names[i + 1:])
    report.check(clear, "SRAMs do not overlap")
    block = [min(box[0] for box, _ in boxes.values()), min(box[1] for box, _ in boxes.values()),
             max(box[2] for box, _ in boxes.values()), max(box[3] for box, _ in boxes.values())]
    report.check(block[0] - die[0] <= 5.0 and die[3] - block[3] <= 5.0
                 and block[2] - block[0] <= SRAM_BLOCK_WIDTH and block[3] - block[1] <= SRAM_BLOCK_HEIGHT,
                 f"SRAM block {block[2] - block[0]:.1f} x {block[3] - block[1]:.1f} um in the north-west corner")

    # Each SRAM's pin edge faces a channel, across which its mirrored partner faces it
    for name, (box, orientation) in sorted(boxes.items()):
        pins_left = orientation in PINS_ON_LEFT
        partner = None
        for other, (other_box, other_orientation) in boxes.items():
            if other == name or abs(other_box[1] - box[1]) > 1e-3:
                continue
            gap = box[0] - other_box[2] if pins_left else other_box[0] - box[2]
            if (other_orientation in PINS_ON_LEFT) != pins_left and CHANNEL - 1e-3 <= gap <= CHANNEL + CHANNEL_SLACK:
                partner = (other, gap)
        report.check(partner is not None,
                     f"{name} ({orientation}) faces " + (f"{partner[0]} across a {partner[1]:.2f} um channel"
                                                         if partner else "no partner across a pin channel"))

    # Halos: a placement blockage around each SRAM and no cell inside it
    cells = [(name, component_box(component, masters, units)) for name, component in design["components"].items()
             if component["master"] != SRAM_MASTER and component["place"] and component["master"] in masters]
    blockages = [[value / units for value in box] for box in design["blockages"]]
    for name, (box, _) in sorted(boxes.items()):
        zone = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        covered = any(b[0] <= zone[0] + 1e-3 and b[1] <= zone[1] + 1e-3 and b[2] >= zone[2] - 1e-3
                      and b[3] >= zone[3] - 1e-3 for b in blockages)
        report.check(covered, f"{name} has a {halo} um placement halo")
        intruders = [cell for cell, cell_box in cells if overlaps(cell_box, zone)]
        report.check(not intruders, f"{name}: no cell inside its halo"
                     + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))
    return block


def pin_edge(pin, die):
    """The die edge that the pin's shape touches from inside, or 'outside' or 'inside'."""
    x, y = pin["place"]
    box = [x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3]]
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        return "outside"
    for edge, touches in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                          ("south", box[1] == die[1]), ("north", box[3] == die[3])):
        if touches:
            return edge
    return "inside"


def check_pins(report, design, die, sram_block, revision="base", settings=None):
    """Pin edges: the ECO revision has the descriptor pins on the north edge, the base on the east."""
    settings = settings or {}
    units = design["units"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["place"]}
    die_units = design["die"]
    groups = {
        "MAC receive": [name for name in pins if name.startswith("mac_")],
        "packet buffer": [name for name in pins if name.startswith("pb_")],
        "descriptor": [name for name in pins if name.startswith("desc_")],
        "south": [name for name in pins if re.match(r"(ring_|clk$|rst_n$|scan_)", name)],
    }
    expected = {"MAC receive": "west", "packet buffer": "east", "descriptor": "east", "south": "south"}
    allowed_layers = {"MAC receive": EAST_WEST_PIN_LAYERS, "packet buffer": EAST_WEST_PIN_LAYERS,
                      "descriptor": EAST_WEST_PIN_LAYERS}
    if revision == "eco":
        expected["descriptor"] = "north"
        allowed_layers["descriptor"] = set(settings.get("eco_north_layers", []))
    for group, names in groups.items():
        if not report.check(bool(names), f"{group} pins are placed"):
            continue
        wrong = [name for name in names if pin_edge(pins[name], die_units) != expected[group]]
        report.check(not wrong, f"{len(names)} {group} pins on the {expected[group]} edge"
                     + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
        if group in allowed_layers:
            layers = {pins[name]["layer"] for name in names}
            report.check(layers <= allowed_layers[group],
                         f"{group} pins on {', '.join(sorted(layers))} (allowed {', '.join(sorted(allowed_layers[group]))})")
    grouped = {name for names in groups.values() for name in names}
    others = sorted(name for name in pins if name not in grouped
                    and pin_edge(pins[name], die_units) == "north")
    report.check(not others, "no pin outside the descriptor group on the north edge"
                 + (f" ({len(others)}, such as {others[0]})" if others else ""))

    def span(names):
        values = [pins[name]["place"][1] / units for name in names]
        return min(values), max(values)

    if groups["MAC receive"] and groups["packet buffer"] and sram_block:
        mac, pb = span(groups["MAC receive"]), span(groups["packet buffer"])
        report.check(mac[1] < sram_block[1], f"MAC pins end at {mac[1]:.1f} um, below the SRAM block at {sram_block[1]:.1f} um")
        report.check(abs(mac[0] - pb[0]) <= 5.0 and abs(mac[1] - pb[1]) <= 5.0,
                     f"packet buffer pins span {pb[0]:.1f} to {pb[1]:.1f} um, matching the MAC pins' {mac[0]:.1f} to {mac[1]:.1f} um")
        if groups["descriptor"] and revision in ("base", "fast"):
            desc = span(groups["descriptor"])
            report.check(desc[0] > pb[1], f"descriptor pins from {desc[0]:.1f} um, above the packet buffer pins")
    if groups["descriptor"] and revision == "eco":
        xs = [pins[name]["place"][0] / units for name in groups["descriptor"]]
        reach = float(settings.get("eco_north_span", 0))
        end = die[2] - float(settings.get("core_margin", 0)) - 1.0
        report.check(reach > 0 and min(xs) >= end - reach - 0.05 and max(xs) <= end + 0.05,
                     f"descriptor pins from x = {min(xs):.2f} to {max(xs):.2f} um, in the {reach:.0f} um "
                     f"of the north edge that ends 1 um inside the core at {end:.2f} um")
    if "clk" in pins:
        middle = (die[0] + die[2]) / 2
        x = pins["clk"]["place"][0] / units
        report.check(abs(x - middle) <= CLOCK_PIN_OFFSET, f"clk at x = {x:.2f} um, the middle of the south edge being {middle:.2f} um")
    for supply in ("VDD", "VSS"):
        if supply in design["pins"]:
            report.check(design["pins"][supply]["layer"] == SUPPLY_PIN_LAYER,
                         f"{supply} pins on {design['pins'][supply]['layer']}")
        else:
            report.check(False, f"{supply} has block pins")


def check_clock_root(report, design, masters):
    """Every root clock gate lies within reach of the clk pin: on the pin's net, or
    once a clock tree is built, behind the tree's buffers from the pin."""
    units = design["units"]
    if "clk" not in design["pins"] or "clk" not in design["nets"]:
        report.check(False, "clk has a pin and a net")
        return
    x, y = design["pins"]["clk"]["place"]
    components = design["components"]
    outputs = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst in components and pin == "Y":
                outputs[inst] = net_name
    gates, buffers, seen, queue = [], 0, set(), ["clk"]
    while queue:
        net_name = queue.pop()
        if net_name in seen or net_name not in design["nets"]:
            continue
        seen.add(net_name)
        for inst, pin in design["nets"][net_name]["connections"]:
            master = components.get(inst, {}).get("master", "")
            if master.startswith("ICG") and inst not in gates:
                gates.append(inst)
            elif master.startswith(("BUF", "INV")) and pin == "A" and inst in outputs:
                buffers += 1
                queue.append(outputs[inst])
    report.check(bool(gates), f"{len(gates)} root clock gates on the clk net"
                 + (f", behind {buffers} tree buffers" if buffers else ""))
    for gate in gates:
        component = components[gate]
        box = component_box(component, masters, units)
        distance = max(abs((box[0] + box[2]) / 2 - x / units), abs((box[1] + box[3]) / 2 - y / units))
        report.check(distance <= ROOT_GATE_REACH, f"{gate} {distance:.1f} um from the clk pin (at most {ROOT_GATE_REACH})")


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def check_layers(report, design, settings):
    low, high = settings.get("signal_layers", "M1-M9").split("-")
    report.check(layer_number(high) <= SIGNAL_TOP_LAYER, f"signals routed up to {high} (M{SIGNAL_TOP_LAYER} at most)")
    clock_high = settings.get("clock_layers", "M1-M9").split("-")[1]
    report.check(layer_number(clock_high) <= SIGNAL_TOP_LAYER, f"clocks routed up to {clock_high}")
    power_only = set(settings.get("power_only_layers", []))
    report.check(power_only == POWER_ONLY_LAYERS, f"power-only layers {' '.join(sorted(power_only))}")
    signal_high = [name for name, net in design["nets"].items() if net["layers"] & POWER_ONLY_LAYERS]
    report.check(not signal_high, "no signal wire on M8 or M9"
                 + (f" ({len(signal_high)} nets, such as {signal_high[0]})" if signal_high else ""))
    others = [name for name, layers in design["special_layers"].items()
              if layers & POWER_ONLY_LAYERS and name not in ("VDD", "VSS")]
    report.check(not others, "M8 and M9 carry VDD and VSS alone")
    report.check(bool(design["special_layers"].get("VDD", set()) & POWER_ONLY_LAYERS), "VDD has straps on M8 and M9")


def check_settings(report, settings, utilization_target):
    report.check(float(settings.get("die_aspect", 0)) == ASPECT, f"settings: die aspect {settings.get('die_aspect')}")
    report.check(float(settings.get("target_utilization", 0)) == utilization_target,
                 f"settings: target utilization {settings.get('target_utilization')}")
    report.check(settings.get("sram_master") == SRAM_MASTER, f"settings: SRAM {settings.get('sram_master')}")
    report.check(float(settings.get("pin_channel", 0)) == CHANNEL, f"settings: pin channel {settings.get('pin_channel')} um")
    report.check(int(settings.get("scan_chains", 0)) == CHAINS, f"settings: {settings.get('scan_chains')} scan chains")
    report.check(set(settings.get("pin_layers_east_west", [])) == EAST_WEST_PIN_LAYERS,
                 f"settings: east and west pins on {' '.join(settings.get('pin_layers_east_west', []))}")


def check_chains(report, design, masters, synchronizers, ring_chain):
    components = design["components"]
    drivers = {}
    loads = {}
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_nets[(inst, pin)] = net_name
            if inst == "PIN":
                port_output = pin.startswith(("pb_", "desc_valid", "desc_data", "ring_out", "scan_out"))
                (loads if port_output else drivers).setdefault(net_name, []).append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master", ""), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net_name, []).append((inst, pin))
            else:
                loads.setdefault(net_name, []).append((inst, pin))

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    passing = ("BUF", "INV", "HB")

    def next_stops(net_name):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        stops, seen, queue = [], set(), [net_name]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((inst, pin))
                elif master_of(inst).startswith(passing):
                    output = pin_nets.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return stops

    def clock_root(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = drivers.get(net, [])
            if not source:
                return None
            driver, pin = source[0]
            if driver == "PIN":
                return pin
            master = master_of(driver)
            if master.startswith("ICG"):
                net = pin_nets.get((driver, "CLK"))
            elif master.startswith(passing):
                net = pin_nets.get((driver, "A"))
            else:
                return None
        return None

    def is_synchronizer(name):
        return any(name.startswith(prefix + ".") for prefix in synchronizers)

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    stitched = set()
    domains = list(CHAIN_DOMAINS)
    if ring_chain != CHAINS - 1:
        domains = ["clk"] * CHAINS
        domains[ring_chain] = "ring_clk"
    for chain in range(CHAINS):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        flops, net, ending, problem = [], start, None, None
        while net is not None and problem is None:
            stops = next_stops(net)
            scan_inputs = [stop for stop in stops if stop[1] == "SI"]
            outputs = [stop for stop in stops if stop[0] == "PIN" and stop[1].startswith("scan_out")]
            if len(scan_inputs) > 1:
                problem = f"{net} reaches {len(scan_inputs)} scan inputs"
            elif scan_inputs:
                flop = scan_inputs[0][0]
                if flop in stitched or flop in flops:
                    problem = f"{flop} is stitched twice"
                flops.append(flop)
                net = pin_nets.get((flop, "QN"))
            else:
                ending = outputs[0][1] if outputs else None
                net = None
        if problem:
            report.check(False, f"chain {chain}: {problem}")
            continue
        if not report.check(bool(flops) and ending == f"scan_out[{chain}]",
                            f"chain {chain}: scan_in[{chain}] through {len(flops)} flip-flops to {ending}"):
            continue
        stitched.update(flops)
        roots = {clock_root(flop) for flop in flops}
        report.check(roots == {domains[chain]}, f"chain {chain}: every flip-flop on {domains[chain]}"
                     + ("" if roots == {domains[chain]} else f" (found {', '.join(sorted(str(r) for r in roots))})"))
        synchronizer_flops = [flop for flop in flops if is_synchronizer(flop)]
        report.check(not synchronizer_flops, f"chain {chain}: no synchronizer stage in the chain")
    missing = sorted(scan_flops - stitched)
    report.check(not missing, f"{len(stitched)} of {len(scan_flops)} scan flip-flops in the chains"
                 + (f" (such as {missing[0]})" if missing else ""))
    unscanned = [name for name, component in components.items()
                 if component["master"].startswith("DFF") and not is_synchronizer(name) and not is_spare(name)]
    report.check(not unscanned, "every flip-flop outside the synchronizers and spares is a scan flip-flop"
                 + (f" ({len(unscanned)} not, such as {unscanned[0]})" if unscanned else ""))


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def spare_kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_spares(report, design, masters, settings, fixed_used=False):
    """Spare islands: complete, fixed, unused before a fix, and near every logic cell."""
    units = design["units"]
    components = design["components"]
    island_kinds = settings.get("spare_island", [])
    if not island_kinds:
        report.check(False, "spares: no spare_island in the settings")
        return
    per_island = {name: int(count) for name, count in zip(island_kinds[0::2], island_kinds[1::2])}
    per_island[settings.get("spare_tie", "TIELOx1")] = 1
    islands = {}
    for name, component in components.items():
        match = re.match(SPARE_PREFIX + r"(\d+)_", name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(name)
    minimum = int(settings.get("spare_islands_min", 1))
    report.check(len(islands) >= minimum, f"spares: {len(islands)} islands (at least {minimum})")
    incomplete = []
    kinds = {}
    for island, names in sorted(islands.items()):
        found = {}
        for name in names:
            kind = spare_kind(components[name]["master"])
            found[kind] = found.get(kind, 0) + 1
            kinds.setdefault(kind, []).append(name)
        if found != per_island:
            incomplete.append(island)
    for kind, count in per_island.items():
        total = len(kinds.get(kind, []))
        report.check(total == count * len(islands), f"spares: {total} {kind} ({count} in each island)")
    report.check(not incomplete, "spares: every island holds the island's cells"
                 + (f" (island {incomplete[0]} does not)" if incomplete else ""))
    loose = [name for name in (n for names in islands.values() for n in names)
             if not components[name]["place"] or components[name]["place"][3] != "FIXED"]
    report.check(not loose, "spares: every spare is fixed" + (f" ({len(loose)} not, such as {loose[0]})" if loose else ""))

    # Use: a spare input on anything but its island's tie net, or a driven net
    pin_nets = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_nets[(inst, pin)] = net_name
    used = []
    for names in islands.values():
        for name in names:
            master = masters.get(components[name]["master"], {"pins": {}})
            for pin, direction in master["pins"].items():
                net = pin_nets.get((name, pin))
                if direction == "INPUT" and not (net and re.fullmatch(SPARE_PREFIX + r"\d+_tie_low", net)):
                    used.append(name)
                    break
                if direction == "OUTPUT" and net and not net.endswith("_tie_low"):
                    used.append(name)
                    break
    if fixed_used:
        print(f"spares: {len(used)} in use by the metal fix")
    else:
        report.check(not used, "spares: every input tied low and every output open"
                     + (f" ({len(used)} not, such as {used[0]})" if used else ""))

    # Largest Manhattan distance from a logic cell to the nearest spare of each
    # kind, apart for the cells in the SRAM field, which holds no island
    halo = float(settings.get("sram_halo", 0))
    srams = [component_box(component, masters, units) for component in components.values()
             if component["master"] == SRAM_MASTER and component["place"]]
    field = None
    if srams:
        field = (min(box[0] for box in srams) - halo, min(box[1] for box in srams) - halo,
                 max(box[2] for box in srams) + halo, max(box[3] for box in srams) + halo)
    in_field = lambda point: field and field[0] < point[0] < field[2] and field[1] < point[1] < field[3]
    groups = {"outside the SRAM field": ([], float(settings.get("spare_distance_limit", 0))),
              "in the SRAM field": ([], float(settings.get("spare_field_distance_limit", 0)))}
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or not component["place"] or is_spare(name):
            continue
        if master.get("class") != "CORE" or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = component_box(component, masters, units)
        point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        groups["in the SRAM field" if in_field(point) else "outside the SRAM field"][0].append(point)
    spare_spots = {}
    for kind in sorted(per_island):
        spots = [component_box(components[name], masters, units) for name in kinds.get(kind, [])]
        spare_spots[kind] = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in spots]
        if any(in_field(spot) for spot in spare_spots[kind]):
            report.check(False, f"spares: a {kind} spare in the SRAM field")
    for label, (logic, limit) in groups.items():
        for kind in sorted(per_island):
            if not spare_spots[kind] or not logic:
                report.check(False, f"spares: no {kind} spare or no logic cell {label}")
                continue
            worst = max_nearest(logic, spare_spots[kind])
            report.check(worst <= limit, f"spares: {len(logic)} logic cells {label} within {worst:.1f} um "
                         f"of a {kind} spare (limit {limit:.1f} um)")


def max_nearest(points, spots):
    """Largest Manhattan distance from a point to its nearest spot, in blocks of points."""
    try:
        import numpy
    except ImportError:
        worst = 0.0
        for x, y in points:
            worst = max(worst, min(abs(x - sx) + abs(y - sy) for sx, sy in spots))
        return worst
    points = numpy.array(points)
    spots = numpy.array(spots)
    worst = 0.0
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        gaps = numpy.abs(block[:, None, 0] - spots[None, :, 0]) + numpy.abs(block[:, None, 1] - spots[None, :, 1])
        worst = max(worst, float(gaps.min(axis=1).max()))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="the layout settings (Tcl); a later file overrides an earlier one")
    parser.add_argument("--outline", choices=sorted(UTILIZATION), default="base",
                        help="the outline whose targets apply")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--first", required=True, help="DEF of the first placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed, stitched design")
    parser.add_argument("--synchronizers", help="instance paths of the synchronizers, one a line")
    parser.add_argument("--revision", choices=["base", "eco", "compact", "fast", "rco", "eco_rco", "compact_rco", "fast_rco"],
                        default="base",
                        help="eco: the descriptor pins belong on the north edge")
    args = parser.parse_args()

    report = Report()
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    utilization_target = UTILIZATION[args.outline]
    masters = read_lef(args.lef_dir)
    synchronizers = []
    if args.synchronizers:
        synchronizers = [line.strip() for line in open(args.synchronizers) if line.strip()]

    print(f"outline {args.outline}")
    check_settings(report, settings, utilization_target)
    first = read_def(args.first)
    fixed_die = FIXED_DIE.get(args.outline)
    check_outline(report, first, masters, "first placement", utilization_target, fixed_die)
    placed = first if os.path.realpath(args.placed) == os.path.realpath(args.first) else read_def(args.placed)
    die, core = check_outline(report, placed, masters, "placed", fixed_die=fixed_die)
    halo = float(settings.get("sram_halo", 0))
    block = check_srams(report, placed, masters, die, core, halo)
    print(f"revision {args.revision}: {args.placed}")
    # A metal fix keeps its parent's pins
    parent = {"rco": "base"}.get(args.revision, args.revision.removesuffix("_rco"))
    check_pins(report, placed, die, block, parent, settings)
    check_clock_root(report, placed, masters)
    check_layers(report, placed, settings)
    check_chains(report, placed, masters, synchronizers, int(settings.get("ring_chain", CHAINS - 1)))
    check_spares(report, placed, masters, settings, fixed_used=parent != args.revision)

    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
