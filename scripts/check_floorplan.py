#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Hold each level to these targets
PLAN = {
    "csir_part": {
        "aspect": 1.5,
        "aspect_tolerance": 0.05,
        "utilization": 0.53,
        "utilization_tolerance": 0.02,
        "bank_gap_um": 0.2,
        "scan_first": 0,
        "scan_chains": 14,
        "chain_limit": 450,
        "enable_fanout": 40,
        "supply_layer": "M6",
        "spare_groups": 11,
        "spare_pool_least": 380,
        "spare_reach_um": 12.0,
    },
    "csir_top": {
        "aspect": 10.0,
        "aspect_tolerance": 0.05,
        "scan_first": 112,
        "scan_chains": 22,
        "chain_limit": 480,
        "enable_fanout": 40,
        "supply_layer": "M7",
        "partitions": 8,
        "channel_um": (10.0, 12.0),
        "spare_groups": 29,
        "band_um": (17.0, 23.0),
        "end_um": (50.0, 80.0),
        "partition_chains": 14,
    },
}

PARTITION = "csir_part"
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def check(self, ok, text):
        mark = "pass" if ok else "FAIL"
        print(f"  {mark}  {text}", flush=True)
        if not ok:
            self.failures.append(text)
        return ok


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None


def statements(text):
    # Split DEF statements at their closing ';'
    return [s.strip() for s in text.split(";") if s.strip()]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = float(units.group(1)) if units else 1000.0
    design["dbu"] = dbu
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / dbu for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu,
                               (int(x) + int(count_x) * int(step_x)) / dbu, site))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for item in statements(section("COMPONENTS")):
        words = item.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else "N",
        }

    for item in statements(section("PINS")):
        words = item.split()
        if words[0] != "-":
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "layers": re.findall(r"\+\s*LAYER\s+(\S+)", item),
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "special": "+ SPECIAL" in item,
        }

    for item in statements(section("NETS")):
        words = item.split()
        if words[0] != "-":
            continue
        name = words[1]
        body = item.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    for item in statements(section("BLOCKAGES")):
        if "PLACEMENT" in item:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if rect:
                design["blockages"].append(tuple(int(v) / dbu for v in rect.groups()))
    return design


def read_settings(level):
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl"):
        path = os.path.join(ROOT, "flow", level, name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match and not match.group(2).startswith(("[", "$")):
                    settings.setdefault(match.group(1), match.group(2).strip("{}\""))
    return settings


def read_limits(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def pin_side(component, masters):
    # Find the edge of the placed macro that its signal pins lie on
    master = masters[component["master"]]
    width, _ = master["size"]
    xs = [(r[0] + r[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
          for r in pin["rects"]]
    if not xs:
        return None
    west = sum(1 for x in xs if x < width / 2) >= len(xs) / 2
    mirrored = component["orient"] in ("FN", "S")
    return "east" if west == mirrored else "west"


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
                 "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    return min(distances, key=distances.get)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.masters.get(self.design["components"][inst]["master"], {})
        return master.get("pins", {}).get(pin, {}).get("direction", "")

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def ports(self, net):
        return [pin for inst, pin in self.design["nets"].get(net, []) if inst == "PIN"]

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = self.ports(net)
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return None
            cell, _ = driver
            net = self.net_of.get((cell, "CLK")) or self.net_of.get((cell, "A"))
        return None

    def is_repeater(self, inst):
        return bool(REPEATER.match(self.master(inst)))

    def reach(self, net):
        # Collect the loads and ports behind a net, through buffers and inverters
        loads, ports, todo, seen = [], [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            ports.extend(self.ports(net))
            for inst, pin in self.loads(net):
                if pin == "A" and self.is_repeater(inst):
                    todo.append(self.net_of.get((inst, "Y")))
                else:
                    loads.append((inst, pin))
        return loads, ports

    def source_port(self, net):
        # Find the port that drives a net, back through buffers and inverters
        for _ in range(64):
            if net is None:
                return None
            ports = self.ports(net)
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return None
            net = self.net_of.get((driver[0], "A"))
        return None

    def trace_chain(self, scan_in, scan_out, latches=None):
        # Follow scan_in through SI and QN, and through lock-up latches from
        # D to Q, to scan_out
        flops = []
        net = self.design["pins"].get(scan_in, {}).get("net")
        for _ in range(100000):
            if net is None:
                return flops, f"{scan_in} is not connected"
            loads, ports = self.reach(net)
            steps = [(inst, "QN") for inst, pin in loads if pin == "SI"]
            steps += [(inst, "Q") for inst, pin in loads
                      if pin == "D" and self.master(inst).startswith(LOCKUP_LATCH)]
            if scan_out in ports and not steps:
                return flops, None
            if len(steps) != 1:
                return flops, f"net {net} after {len(flops)} flops reaches {len(steps)} scan inputs"
            inst, output = steps[0]
            if output == "QN":
                flops.append(inst)
            elif latches is not None:
                latches.append(inst)
            net = self.net_of.get((inst, output))
        return flops, "chain does not end"


# Lock-up latches between the clock leaves of a chain, open while the clock is low
LOCKUP_LATCH = "DLLx"


def check_chains(report, plan, settings, netlist, design):
    first, count, limit = plan["scan_first"], plan["scan_chains"], plan["chain_limit"]
    report.check(int(settings.get("scan_chains", -1)) == count,
                 f"flow stitches {settings.get('scan_chains')} chains, plan {count}")
    report.check(int(settings.get("chain_limit", 10**9)) <= limit,
                 f"flow limits chains to {settings.get('chain_limit')} flops, plan {limit}")
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = sorted(name for name, c in design["components"].items()
                   if c["master"].startswith("DFFHQN") and "first_stage" not in name
                   and not any(name.startswith(p) for p in sync_prefixes(design)))
    report.check(not plain, f"{len(plain)} plain flops outside synchronizers"
                 + (f", first {plain[0]}" if plain else ""))

    seen = set()
    lengths = []
    for index in range(first, first + count):
        latches = []
        flops, problem = netlist.trace_chain(f"scan_in[{index}]", f"scan_out[{index}]", latches)
        lengths.append(len(flops))
        if problem:
            report.check(False, f"chain {index}: {problem}")
            continue
        roots = {netlist.clock_root(flop) for flop in flops + latches}
        last = flops[-1] if flops else ""
        report.check(0 < len(flops) <= limit and len(roots) == 1 and "first_stage" not in last,
                     f"chain {index}: {len(flops)} flops, {len(latches)} lock-up latches, "
                     f"clocks {sorted(map(str, roots))}, ends on {last}")
        seen.update(flops)
    report.check(seen == scan_flops,
                 f"chains hold {len(seen)} of {len(scan_flops)} scan flops (lengths {lengths})")

    # Check the buffer tree on the shift enable
    net = design["pins"].get("scan_en", {}).get("net")
    widest, levels, todo = 0, 0, [(net, 0)]
    while todo:
        net, depth = todo.pop()
        loads = netlist.loads(net)
        widest = max(widest, len(loads))
        levels = max(levels, depth)
        todo += [(netlist.net_of.get((i, "Y")), depth + 1) for i, p in loads
                 if p == "A" and netlist.is_repeater(i)]
    report.check(widest <= plan["enable_fanout"],
                 f"scan_en tree: {levels} levels, at most {widest} loads a net, plan {plan['enable_fanout']}")


def sync_prefixes(design):
    prefixes = set()
    for name in design["components"]:
        match = re.match(r"(.*)[./]first_stage", name)
        if match:
            prefixes.add(match.group(1) + ".")
    return prefixes


def check_layers(report, level, plan, settings, design):
    top_layer = read_limits(level)["routing"]["top_layer"]
    report.check(layer_index(settings.get("max_routing_layer")) <= layer_index(top_layer),
                 f"flow routes signals up to {settings.get('max_routing_layer')}, limit {top_layer}")
    signal = [(n, p) for n, p in design["pins"].items() if not p["special"]]
    high = [n for n, p in signal if layer_index(p["layer"]) > layer_index(top_layer)]
    report.check(not high, f"{len(signal)} signal pins at or below {top_layer}"
                 + (f", {len(high)} above, first {high[0]}" if high else ""))
    supply = [p for p in design["pins"].values() if p["special"]]
    layers = sorted({layer for p in supply for layer in p["layers"]})
    report.check(bool(supply) and layers == [plan["supply_layer"]],
                 f"supply pins on {layers}, plan {plan['supply_layer']}")
    supply_limit = read_limits(level)["routing"]["top_supply_layer"]
    report.check(layer_index(plan["supply_layer"]) <= layer_index(supply_limit),
                 f"supply pins planned on {plan['supply_layer']}, limit {supply_limit}")


def check_shape(report, plan, design):
    # The die follows the cells, so only its proportions are held
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check(abs(aspect / plan["aspect"] - 1) <= plan["aspect_tolerance"],
                 f"die {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f}, plan {plan['aspect']} "
                 f"within {100 * plan['aspect_tolerance']:.0f}%")


def cell_boxes(design, masters):
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        yield name, master, box_of(component, masters)


def check_partition(report, plan, settings, design, masters):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check_shape(report, plan, design)

    cell_area = macro_area = 0.0
    macros = {}
    for name, master, box in cell_boxes(design, masters):
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master["class"] == "BLOCK":
            macro_area += area
            macros[name] = box
        elif not master["name"].startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(utilization - plan["utilization"]) <= plan["utilization_tolerance"] + 1e-9,
                 f"utilization {100 * utilization:.1f}% (cells and taps {cell_area:.0f} um2, macros "
                 f"{macro_area:.0f} um2, core {core_area:.0f} um2), plan {100 * plan['utilization']:.0f}% "
                 f"within {100 * plan['utilization_tolerance']:.0f} points")

    # Find macros by master, banks in index order
    def of_master(master):
        names = [n for n, c in design["components"].items() if c["master"] == master]
        return sorted(names, key=lambda n: [int(d) for d in re.findall(r"\d+", n)])
    table = of_master("fakeram_256x128")
    banks = of_master("fakeram_256x64")
    copy = of_master("fakeregfile_128x64")
    if not report.check(len(table) == 1 and len(banks) == 4 and len(copy) == 1,
                        f"macros: {len(table)} beam table, {len(banks)} banks, {len(copy)} working copy"):
        return
    components = design["components"]
    faces = {name: pin_side(components[name], masters) for name in table + banks + copy}
    expected = {table[0]: "east", banks[0]: "east", banks[1]: "east", banks[2]: "west",
                banks[3]: "west"}
    for name, side in expected.items():
        report.check(faces[name] == side,
                     f"{name} ({components[name]['orient']}) has its pins facing {faces[name]}, plan {side}")

    table_box = macros[table[0]]
    middle = [macros[b] for b in banks[:2]]
    east = [macros[b] for b in banks[2:]]
    report.check(table_box[0] - core[0] < 1.0, f"beam table at the west edge (x {table_box[0]:.2f})")
    report.check(all(core[2] - b[2] < 1.0 for b in east), "banks 2 and 3 at the east edge")
    report.check(abs(middle[0][0] - middle[1][0]) < 0.01 and abs(east[0][0] - east[1][0]) < 0.01,
                 "banks 0 and 1, and 2 and 3, each in one column")
    report.check(table_box[2] < middle[0][0] < east[0][0],
                 f"columns west to east: beam table, banks 0 and 1 at x {middle[0][0]:.2f}, "
                 f"banks 2 and 3 at x {east[0][0]:.2f}")
    copy_box = macros[copy[0]]
    report.check(middle[0][2] < copy_box[0] and copy_box[2] < east[0][0],
                 f"working copy in region B (x {copy_box[0]:.2f})")

    # Check the channels: region B is the banks' read reach, region A the rest
    keepout = float(settings.get("keepout", 0))
    reach = float(settings.get("bank_reach", 0))
    region_b = east[0][0] - middle[0][2]
    region_a = middle[0][0] - table_box[2]
    report.check(abs(region_b - reach) <= 0.06,
                 f"region B {region_b:.2f} um between the bank columns' pin edges, reach {reach:.2f}")
    report.check(region_a > 2 * keepout,
                 f"region A {region_a:.2f} um between the beam table and banks 0 and 1")
    stacks = [(macros[banks[0]], macros[banks[1]]), (macros[banks[2]], macros[banks[3]])]
    gaps = [upper[1] - lower[3] for lower, upper in stacks]
    report.check(all(gap >= plan["bank_gap_um"] for gap in gaps),
                 f"stacked banks {gaps[0]:.2f} and {gaps[1]:.2f} um apart, at least {plan['bank_gap_um']}")

    # Keep cells out of the macro keep-outs
    report.check(keepout >= 1.0, f"flow keeps {keepout} um free around macros")
    crowding = []
    for name, master, box in cell_boxes(design, masters):
        if master["class"] == "BLOCK":
            continue
        for macro, mbox in macros.items():
            grown = (mbox[0] - keepout + 0.01, mbox[1] - keepout + 0.01,
                     mbox[2] + keepout - 0.01, mbox[3] + keepout - 0.01)
            if overlap(box, grown) > 0:
                crowding.append(f"{name} by {macro}")
    report.check(not crowding, f"{len(crowding)} cells inside a keep-out"
                 + (f", first {crowding[0]}" if crowding else ""))

    # Check pins by edge and region
    region_a = (table_box[2], middle[0][0])
    region_b = (middle[0][2], east[0][0])
    x_mid = (design["die"][0] + design["die"][2]) / 2
    groups = [
        (r"spine_", "north", region_a, "region A"),
        (r"(chain_|copy_done)", "north", region_b, "region B"),
        (r"core_clk$", "north", (x_mid - 10, x_mid + 10), "the middle"),
        (r"rd(req|rsp)_", "south", region_b, "region B"),
        (r"(scan_|test_mode|core_rst_n|part_index)", "south", region_a, "region A"),
    ]
    for pattern, side, span, where in groups:
        pins = {n: p for n, p in design["pins"].items() if re.match(pattern, n) and not p["special"]}
        wrong = [n for n, p in pins.items()
                 if p["x"] is None or edge_of(p, design["die"]) != side or not span[0] <= p["x"] <= span[1]]
        report.check(pins and not wrong, f"{len(pins)} pins {pattern} on the {side} edge over {where}"
                     + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))

    # Find the spare pool beside the quantizer's registers
    check_spare_groups(report, plan, design)
    anchors = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for n, m, b in cell_boxes(design, masters)
               if re.search(r"u_quantizer\.(held_|word)", n)]
    pool = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for n, m, b in cell_boxes(design, masters)
            if n.startswith("spare_pool") and "_tie_" not in n]
    if report.check(anchors and pool, f"{len(anchors)} quantizer registers and {len(pool)} pool spares found"):
        reach = max(min(math.hypot(x - ax, y - ay) for ax, ay in anchors) for x, y in pool)
        report.check(len(pool) >= plan["spare_pool_least"],
                     f"{len(pool)} pool spares, plan at least {plan['spare_pool_least']}")
        report.check(reach <= plan["spare_reach_um"],
                     f"every pool spare within {reach:.1f} um of a quantizer register, "
                     f"plan {plan['spare_reach_um']:.0f}")


def check_spare_groups(report, plan, design):
    groups = {re.match(r"spare_(g\d+)_", n).group(1) for n in design["components"]
              if re.match(r"spare_g\d+_", n)}
    report.check(len(groups) == plan["spare_groups"],
                 f"{len(groups)} spare groups, plan {plan['spare_groups']}")


def check_top(report, plan, design, masters, netlist):
    check_shape(report, plan, design)
    check_spare_groups(report, plan, design)
    die = design["die"]

    parts = sorted((n for n, c in design["components"].items() if c["master"] == PARTITION),
                   key=lambda n: [int(d) for d in re.findall(r"\d+", n)])
    if not report.check(len(parts) == plan["partitions"], f"{len(parts)} partitions"):
        return
    boxes = [box_of(design["components"][n], masters) for n in parts]
    report.check(all(abs(b[1] - boxes[0][1]) < 0.01 for b in boxes)
                 and all(a[0] < b[0] for a, b in zip(boxes, boxes[1:])),
                 "partitions in one row, in index order west to east")
    channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    low, high = plan["channel_um"]
    report.check(all(low - 0.5 <= c <= high for c in channels),
                 f"channels {min(channels):.2f} to {max(channels):.2f} um, plan {low:.0f} to {high:.0f}")
    south, north = boxes[0][1] - die[1], die[3] - boxes[0][3]
    low, high = plan["band_um"]
    report.check(low <= south <= high and low <= north <= high,
                 f"bands {north:.2f} um north and {south:.2f} um south")
    west, east = boxes[0][0] - die[0], die[2] - boxes[-1][2]
    low, high = plan["end_um"]
    report.check(low <= west <= high and low <= east <= high, f"ends {west:.2f} um west and {east:.2f} um east")

    # Check pins by edge
    west_end = boxes[0][0]
    groups = [
        (r"report_", "north", (die[0], west_end), "the west end"),
        (r"(precoder_|request_)", "south", (die[0], west_end), "the west end"),
        (r"metric_", "east", (die[0], die[2]), "anywhere"),
        (r"(apb_|core_clk|core_rst_n|scan_|test_mode)", "west", (die[0], die[2]), "anywhere"),
    ]
    for pattern, side, span, where in groups:
        pins = {n: p for n, p in design["pins"].items() if re.match(pattern, n) and not p["special"]}
        wrong = [n for n, p in pins.items()
                 if p["x"] is None or edge_of(p, die) != side or not span[0] <= p["x"] <= span[1]]
        report.check(pins and not wrong, f"{len(pins)} pins {pattern} on the {side} edge at {where}"
                     + (f", {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))

    # Trace the partition chains to the top's ports
    wrong = []
    per = plan["partition_chains"]
    for k, part in enumerate(parts):
        for j in range(per):
            port = f"[{per * k + j}]"
            net = netlist.net_of.get((part, f"scan_in[{j}]"))
            if netlist.source_port(net) != "scan_in" + port:
                wrong.append(f"{part} scan_in[{j}]")
            net = netlist.net_of.get((part, f"scan_out[{j}]"))
            if "scan_out" + port not in netlist.reach(net)[1]:
                wrong.append(f"{part} scan_out[{j}]")
    report.check(not wrong, f"partition chains wired straight to scan_in and scan_out 0 to "
                 f"{per * len(parts) - 1}" + (f", {len(wrong)} not, first {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan plan")
    parser.add_argument("levels", nargs="+", choices=sorted(PLAN))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--def", dest="def_file", help="DEF to read in place of the stage's (one level)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = {}
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"{m}.lef") for m in ("fakeram_256x128", "fakeram_256x64",
                                                          "fakeregfile_128x64")]
    partition_lef = os.path.join(args.build, PARTITION, f"{PARTITION}.lef")
    if os.path.exists(partition_lef):
        lefs.append(partition_lef)
    for lef in lefs:
        read_lef(lef, masters)

    failed = 0
    for level in args.levels:
        path = args.def_file or os.path.join(args.build, level, f"{args.stage}.def")
        print(f"{level}: reading {path}", flush=True)
        report = Report(level)
        design = read_def(path)
        settings = read_settings(level)
        netlist = Netlist(design, masters)
        plan = PLAN[level]
        if level == PARTITION:
            check_partition(report, plan, settings, design, masters)
        else:
            check_top(report, plan, design, masters, netlist)
        check_layers(report, level, plan, settings, design)
        check_chains(report, plan, settings, netlist, design)
        if report.failures:
            print(f"{level}: {len(report.failures)} checks failed")
            failed += 1
        else:
            print(f"{level}: all checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
