#!/usr/bin/env python3
# ECO cones by functional matching

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.\$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read cell functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"outputs": {}, "sequential": False})
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin, direction = found.group(1), None
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    direction = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and pin and direction == "output":
                    cell["outputs"][pin] = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# Read a flat netlist

def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instances[plain(name)] = (master, pins)
    aliases = {plain(left.replace(" ", "")): plain(right.replace(" ", ""))
               for left, right in ASSIGN.findall(text)}
    return instances, aliases


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        self.signature = {}

    def outputs_of(self, master):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco_cones: no Liberty cell {master}")
        return cell["outputs"]

    def is_source(self, master):
        return self.cells[master]["sequential"] or master.startswith("fake")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 8:
            net = self.aliases[net]
            seen += 1
        return net

    # Give every register state, memory output and port a random word, then
    # evaluate every output pin in the netlist
    def simulate(self, sources):
        pin_value = {}

        def net_value(net):
            net = self.resolve(net)
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return MASK
            driver = self.driver.get(net)
            if driver is None:
                return sources.value(("port", net))
            return pin_value_of(*driver)

        def pin_value_of(name, pin):
            key = (name, pin)
            if key in pin_value:
                return pin_value[key]
            stack = [key]
            while stack:
                inst, out = stack[-1]
                if (inst, out) in pin_value:
                    stack.pop()
                    continue
                master, pins = self.instances[inst]
                if self.is_source(master):
                    value = sources.value(("state", inst, out))
                    pin_value[(inst, out)] = value
                    stack.pop()
                    continue
                names, code = functions[(master, out)]
                missing = []
                arguments = {"MASK": MASK}
                for argument in names:
                    net = self.resolve(pins.get(argument, ""))
                    if net in ("", "1'b0", "1'h0"):
                        arguments[argument] = 0
                        continue
                    if net in ("1'b1", "1'h1"):
                        arguments[argument] = MASK
                        continue
                    driver = self.driver.get(net)
                    if driver is None:
                        arguments[argument] = sources.value(("port", net))
                    elif driver in pin_value:
                        arguments[argument] = pin_value[driver]
                    else:
                        missing.append(driver)
                if missing:
                    stack.extend(missing)
                    continue
                pin_value[(inst, out)] = eval(code, {}, arguments)
                stack.pop()
            return pin_value[key]

        functions = {}
        for master in {m for m, _ in self.instances.values()}:
            for pin, text in self.outputs_of(master).items():
                functions[(master, pin)] = compile_function(text)
        for name, (master, pins) in self.instances.items():
            for pin in self.outputs_of(master):
                pin_value_of(name, pin)
        self.pin_value = pin_value
        self.net_value = net_value


class Sources:
    """Random words for the free signals, the same for a name in both netlists.
    A register's output pin is its state, inverted for QN."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.words = {}

    def value(self, key):
        if key[0] == "state":
            inst, pin = key[1], key[2]
            word = self.word(("state", inst))
            return word ^ MASK if pin in ("QN", "IQN") else word
        return self.word(key)

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.rng.getrandbits(WIDTH)
        return self.words[key]


# Find the base pin that carries each new net

BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")


def base_candidates(base):
    found = {}
    for (inst, pin), value in base.pin_value.items():
        if value in (0, MASK):
            continue
        master = base.instances[inst][0]
        rank = 0 if base.is_source(master) else (2 if BUFFER.match(master) or inst.startswith("hold") else 1)
        if inst.startswith(("clkbuf", "clkload")) or "clknet" in base.instances[inst][1].get(pin, ""):
            continue
        if value not in found or rank < found[value][0]:
            found[value] = (rank, inst, pin)
    return found


# Merge inverters into the cells around them: two inverters in a row cancel,
# and an inverter behind a cell that drives it alone becomes the cell's
# complement, where the library has one with the same pins

def truth_table(text, pins):
    names, code = compile_function(text)
    table = 0
    for row in range(1 << len(pins)):
        values = {pin: (row >> bit) & 1 for bit, pin in enumerate(pins)}
        values["MASK"] = 1
        table |= (eval(code, {}, values) & 1) << row
    return table


def complements(cells, dont_use, only):
    found = {}
    for master, cell in cells.items():
        if cell["sequential"] or len(cell["outputs"]) != 1:
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in dont_use):
            continue
        if only and not any(fnmatch.fnmatch(master, pattern) for pattern in only):
            continue
        (output, text), = cell["outputs"].items()
        pins = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", text))))
        if not pins:
            continue
        found.setdefault((pins, truth_table(text, pins)), []).append(master)
    return found


def merge_inverters(table, ends, cells, dont_use, only):
    library = complements(cells, dont_use, only)
    flavour = lambda master: master.rsplit("_", 1)[-1]
    merged = 0
    changed = True
    while changed:
        changed = False
        driver = {}
        loads = defaultdict(int)
        for name, (master, connections) in table.items():
            outputs = cells[master]["outputs"]
            for pin, ref in connections.items():
                if pin in outputs:
                    driver[ref] = name
                else:
                    loads[ref] += 1
        for _, _, ref in ends:
            loads[ref] += 1

        for name, (master, connections) in list(table.items()):
            if not master.startswith("INVx") or connections["A"][0] != "new":
                continue
            inner = driver.get(connections["A"])
            if inner is None:
                continue
            inner_master, inner_connections = table[inner]
            output = connections["Y"]

            # Take the second inverter's input straight from the first one's
            if inner_master.startswith("INVx"):
                source = inner_connections["A"]
                for other in table.values():
                    for pin, ref in other[1].items():
                        if ref == output:
                            other[1][pin] = source
                for end in ends:
                    if end[2] == output:
                        end[2] = source
                del table[name]
                if loads[connections["A"]] == 1:
                    del table[inner]
                merged += 1
                changed = True
                break

            # Swap a cell and its own inverter for the complement cell
            if loads[connections["A"]] != 1 or len(cells[inner_master]["outputs"]) != 1:
                continue
            (inner_output, text), = cells[inner_master]["outputs"].items()
            pins = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", text))))
            choices = library.get((pins, truth_table(text, pins) ^ ((1 << (1 << len(pins))) - 1)), [])
            choices = sorted(choices, key=lambda other: (flavour(other) != flavour(inner_master), other))
            if not choices:
                continue
            table[inner][0] = choices[0]
            table[inner][1][inner_output] = output
            del table[name]
            merged += 1
            changed = True
            break
    return merged


def main():
    parser = argparse.ArgumentParser(description="Find the cones that an ECO netlist adds to a routed one.")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--endpoint", action="append", default=[],
                        help="pattern of registers whose D cones changed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dont-use", action="append", default=[], help="cells not to swap in")
    parser.add_argument("--only", action="append", default=[], help="the only cells to swap in, where given")
    parser.add_argument("--spares", default="spare_*", help="names of the base's spare cells, which the new netlist lacks")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    print(f"eco_cones: {len(cells)} Liberty cells")
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    print(f"eco_cones: base {len(base.instances)} instances, new {len(new.instances)}")

    # Name the registers that the base lacks
    registers = lambda netlist: {name for name, (master, _) in netlist.instances.items()
                                 if netlist.cells[master]["sequential"]}
    added = sorted(registers(new) - registers(base))
    dropped = sorted(name for name in registers(base) - registers(new)
                     if not fnmatch.fnmatchcase(name, arguments.spares))
    print(f"eco_cones: {len(added)} registers only in the new netlist, {len(dropped)} only in the base")
    for name in added:
        print(f"  added register {name} ({new.instances[name][0]})")
    if dropped:
        raise SystemExit("eco_cones: the new netlist lacks registers of the base: " + ", ".join(dropped[:10]))

    sources = Sources(arguments.seed)
    base.simulate(sources)
    new.simulate(sources)
    candidates = base_candidates(base)
    print(f"eco_cones: {len(candidates)} distinct base signals")

    # Collect the D cones of the named registers and of the added ones
    patterns = [re.compile(pattern) for pattern in arguments.endpoint]
    endpoints = sorted(name for name in registers(new)
                       if name in added or any(pattern.search(name) for pattern in patterns))
    print(f"eco_cones: {len(endpoints)} registers whose D cone is taken")

    references = {}
    copied = {}
    inverters = {}
    order = []

    def reference(net):
        net = new.resolve(net)
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver is not None and new.is_source(new.instances[driver[0]][0]):
            inst, pin = driver
            if inst in added:
                references[net] = ("flop", inst, pin)
            else:
                references[net] = ("base", inst, pin)
            return references[net]
        if driver is None:
            references[net] = ("port", net)
            return references[net]
        value = new.net_value(net)
        if value in candidates:
            _, inst, pin = candidates[value]
            references[net] = ("base", inst, pin)
            return references[net]
        if value ^ MASK in candidates:
            _, inst, pin = candidates[value ^ MASK]
            name = f"eco_inverter_{len(inverters)}"
            inverters[name] = ("INVx1_ASAP7_75t_R", {"A": ("base", inst, pin)}, net)
            order.append(name)
            references[net] = ("new", net)
            return references[net]
        inst, _ = driver
        references[net] = ("new", net)
        master, pins = new.instances[inst]
        outputs = new.outputs_of(master)
        connections = {}
        for pin, other in pins.items():
            connections[pin] = ("new", new.resolve(other)) if pin in outputs else reference(other)
        copied[inst] = (master, connections)
        order.append(inst)
        return references[net]

    sys.setrecursionlimit(100000)
    ends = []
    for name in endpoints:
        master, pins = new.instances[name]
        ends.append([name, "D", reference(pins["D"])])

    # Gather the new cells in one table, inputs first
    table = {}
    for name in order:
        if name in inverters:
            master, connections, net = inverters[name]
            table[name] = [master, {"A": connections["A"], "Y": ("new", net)}]
        else:
            master, connections = copied[name]
            table[name] = [master, dict(connections)]
    before = len(table)
    merged = merge_inverters(table, ends, cells, arguments.dont_use, arguments.only)
    print(f"eco_cones: {before} new cells, {merged} inverters merged into their neighbours")

    # Write the patch as Tcl lists
    quote = lambda ref: "{" + " ".join("{" + part + "}" for part in ref) + "}"
    kinds = defaultdict(int)
    with open(arguments.out, "w") as out:
        out.write("# ECO cones from " + arguments.new + "\n")
        out.write("set eco_flops {\n")
        for name in added:
            out.write(f"  {{{{{name}}} {new.instances[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, (master, connections) in table.items():
            kinds[master] += 1
            body = " ".join(f"{{{pin} {quote(ref)}}}" for pin, ref in sorted(connections.items()))
            out.write(f"  {{{{{name}}} {master} {{{body}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, ref in ends:
            out.write(f"  {{{{{name}}} {pin} {quote(ref)}}}\n")
        out.write("}\n")

    reused = sum(1 for ref in references.values() if ref[0] == "base")
    print(f"eco_cones: {len(table)} cells and {len(added)} registers to add, {reused} signals taken from the base")
    for master, count in sorted(kinds.items(), key=lambda item: -item[1])[:12]:
        print(f"  {count:4d} {master}")
    print(f"eco_cones: wrote {arguments.out}")


if __name__ == "__main__":
    main()
