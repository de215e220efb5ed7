#!/usr/bin/env python3
# Power of a sign-off run by kind

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Memory kinds by the wrapper that holds each macro
MEMORY_KINDS = [
    ("u_banks.", "banks"),
    ("u_working_copy.", "working copy"),
    ("u_builder.u_record.u_beam_table.", "beam table"),
]

# Half of the last digit that the tables print, in mW
TOLERANCE_MW = 0.0005


class Failure(Exception):
    pass


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise Failure(f"missing {path}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    condition = next((item["text"] for item in items if item.get("name") == "total"), "")
    return report, condition


def read_groups(run):
    # The sign-off's own grouping: registers, and cells that drive a clock
    path = os.path.join(run, "power", "clocks.log")
    groups = {"sequential": set(), "clock": set()}
    finished = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(maxsplit=2)
                if words[:1] == ["GROUP"]:
                    if len(words) != 3 or words[1] not in groups:
                        raise Failure(f"{path}: cannot read '{line.strip()}'")
                    groups[words[1]].add(words[2].rstrip("\n"))
                elif line.startswith("SCRIPT FINISHED"):
                    finished = True
    except FileNotFoundError:
        raise Failure(f"missing {path}")
    if not finished or not groups["sequential"] or not groups["clock"]:
        raise Failure(f"{path} did not finish or lists no registers or clock cells")
    return groups


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = []
    try:
        with open(path, newline="") as handle:
            table = csv.reader(handle, delimiter="\t")
            header = next(table, None)
            if header != HEADER:
                raise Failure(f"{path}: header {header}, expected {HEADER}")
            for number, row in enumerate(table, start=2):
                if len(row) != len(HEADER):
                    raise Failure(f"{path}:{number}: {len(row)} columns, expected {len(HEADER)}")
                try:
                    internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read the figures of {row[0]}")
                if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-9):
                    raise Failure(f"{path}:{number}: {row[0]} parts do not add up to its total")
                rows.append((row[0], row[1], internal, switching, leakage, total))
    except FileNotFoundError:
        raise Failure(f"missing {path}")
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_macro_mw(level, limits):
    path = limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except FileNotFoundError:
        raise Failure(f"missing {path}")
    return settings.get("power", {}).get("macro_mw", {}), path


class Row:
    def __init__(self, name, counted=True):
        self.name = name
        self.counted = counted
        self.count = 0
        self.internal = self.switching = self.leakage = self.added = 0.0

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.added

    def add(self, internal, switching, leakage, added=0.0):
        self.count += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.added += added

    def scaled(self, name, factor):
        row = Row(name, self.counted)
        row.count = self.count * factor
        row.internal, row.switching = self.internal * factor, self.switching * factor
        row.leakage, row.added = self.leakage * factor, self.added * factor
        return row


def clock_kind(cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith(("INV", "CKINV")):
        return "inverters"
    return "other cells"


def breakdown(run, limits=None, blocks=None):
    """Return the run's rows, its figures and notes; blocks maps a block cell to its own run's breakdown"""
    report, condition = read_report(run)
    level = report.get("top", "")
    figures = report["figures"]
    groups = read_groups(run)
    instances = read_instances(run)
    macro_mw, limits_path = read_macro_mw(level, limits)
    blocks = blocks or {}

    rows = {}

    def row(name, counted=True):
        return rows.setdefault(name, Row(name, counted))

    clock_cells = {}
    for name, cell, internal, switching, leakage, total in instances:
        if STANDARD_CELL.search(cell):
            if PHYSICAL.match(cell):
                row("taps and fill").add(internal, switching, leakage)
            elif name in groups["clock"]:
                row("clock network").add(internal, switching, leakage)
                clock_cells[clock_kind(cell)] = clock_cells.get(clock_kind(cell), 0) + 1
            elif name in groups["sequential"]:
                row("registers").add(internal, switching, leakage)
            else:
                row("combinational").add(internal, switching, leakage)
        elif cell in blocks:
            block_total = blocks[cell]["figures"]["power_mw"]
            if total != 0.0:
                raise Failure(f"{name} ({cell}) has {total:.6f} mW of its own in the table, expected none")
            row(f"{cell} blocks").add(0.0, 0.0, 0.0, block_total)
        else:
            kind = next((label for prefix, label in MEMORY_KINDS if name.startswith(prefix)), None)
            if kind is None:
                raise Failure(f"{name} ({cell}) is neither a standard cell, a memory of a known kind nor a block")
            if cell not in macro_mw and macro_mw:
                raise Failure(f"{limits_path} gives no power.macro_mw for {cell}")
            row(f"memories, {kind}").add(internal, switching, leakage)
            row("memories, power.macro_mw", counted=False).add(0.0, 0.0, 0.0, float(macro_mw.get(cell, 0.0)))

    order = ["memories, power.macro_mw"] + [f"memories, {label}" for _, label in MEMORY_KINDS] \
        + [f"{cell} blocks" for cell in blocks] \
        + ["registers", "combinational", "clock network", "taps and fill"]
    table = [rows[name] for name in order if name in rows]
    unknown = set(rows) - set(order)
    if unknown:
        raise Failure(f"rows without a place: {sorted(unknown)}")
    if sum(row.count for row in table if row.counted) != len(instances):
        raise Failure(f"{len(instances)} instances read, {sum(r.count for r in table if r.counted)} in the rows")
    notes = {"level": level, "condition": condition, "limits": limits_path, "clock_cells": clock_cells}
    return table, figures, notes


def compare(table, figures, blocks):
    # Each sign-off figure against the rows that make it up
    def total_of(prefix):
        return sum(row.total for row in table if row.name.startswith(prefix))

    block_rows = tuple(f"{cell} blocks" for cell in blocks)
    pairs = [
        ("total", sum(row.total for row in table), figures["power_mw"]),
        ("internal", sum(row.internal for row in table), figures["internal_power_mw"]),
        ("switching", sum(row.switching for row in table), figures["switching_power_mw"]),
        ("leakage", sum(row.leakage for row in table), figures["leakage_power_mw"]),
        ("macro (memories, blocks)", total_of("memories") + (total_of(block_rows) if block_rows else 0.0),
         figures["macro_power_mw"]),
        ("sequential", total_of("registers"), figures["sequential_power_mw"]),
        ("combinational", total_of("combinational") + total_of("taps and fill"), figures["combinational_power_mw"]),
        ("clock", total_of("clock network"), figures["clock_power_mw"]),
    ]
    return [(name, ours, theirs, abs(ours - theirs) <= TOLERANCE_MW) for name, ours, theirs in pairs]


def format_table(header, lines):
    widths = [max(len(str(cells[i])) for cells in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                         for i, (c, w) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in lines] + [rule])


def milliwatts(value, blank_zero=False):
    return "" if blank_zero and value == 0.0 else f"{value:.3f}"


def render(run_name, table, figures, notes, checks, block_tables):
    header = ["Kind", "Instances", "Internal", "Switching", "Leakage", "Added", "Total"]

    def lines_of(rows):
        lines = [[row.name, row.count if row.counted else "", milliwatts(row.internal), milliwatts(row.switching),
                  milliwatts(row.leakage), milliwatts(row.added, True), milliwatts(row.total)] for row in rows]
        lines.append(["sum", sum(row.count for row in rows if row.counted), milliwatts(sum(r.internal for r in rows)),
                      milliwatts(sum(r.switching for r in rows)), milliwatts(sum(r.leakage for r in rows)),
                      milliwatts(sum(r.added for r in rows), True), milliwatts(sum(r.total for r in rows))])
        return lines

    text = [f"{run_name}: power in mW, {notes['condition'] or 'condition not stated'}", ""]
    text.append(format_table(header, lines_of(table)))
    clock = ", ".join(f"{count} {kind}" for kind, count in sorted(notes["clock_cells"].items()))
    text += ["", f"Clock network: {clock or 'none'}."]
    limits = os.path.relpath(notes["limits"], ROOT)
    if any(row.name == "memories, power.macro_mw" for row in table):
        text.append(f"power.macro_mw from {limits}.")
    else:
        text.append(f"No memory at this level, and no power.macro_mw in {limits}.")
    memory_leakage = sum(row.leakage for row in table if row.name.startswith("memories"))
    all_leakage = sum(row.leakage for row in table)
    if memory_leakage > 0:
        text.append(f"Leakage: {all_leakage:.3f} mW, of which {memory_leakage:.3f} mW "
                    f"({100 * memory_leakage / all_leakage:.0f}%) in the memories.")

    for cell, (count, block_name, rows) in block_tables.items():
        text += ["", f"The {count} {cell} instances have no power in the sign-off's table, since their view "
                 f"has none, and the sign-off adds the total of the run {block_name} for each (Added). "
                 f"That share by the kinds of {block_name}, times {count}:", ""]
        text.append(format_table(header, lines_of([row.scaled(row.name, count) for row in rows])))

    text += ["", "Sums against the sign-off's figures (report.json):", ""]
    text.append(format_table(["Figure", "Sum of rows", "Sign-off", "Difference", "Result"],
                             [[name, f"{ours:.4f}", f"{theirs:.4f}", f"{ours - theirs:+.4f}",
                               "pass" if ok else "FAIL"] for name, ours, theirs, ok in checks]))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by kind")
    parser.add_argument("run", help="the run's folder, such as build/signoff/csir_part-base")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a block cell and the folder of its own run")
    parser.add_argument("--limits", help="limits file with power.macro_mw, by default signoff/LEVEL.limits.toml")
    parser.add_argument("--out", help="file to write the tables to")
    args = parser.parse_args()

    run_name = os.path.basename(os.path.normpath(args.run))
    print(f"power-breakdown {run_name}: reading {args.run}", flush=True)
    try:
        blocks, block_tables = {}, {}
        for item in args.block:
            cell, _, folder = item.partition("=")
            if not folder:
                raise Failure(f"--block {item}: expected CELL=RUN")
            print(f"power-breakdown {run_name}: block {cell} from {folder}", flush=True)
            rows, figures, _ = breakdown(folder)
            blocks[cell] = {"figures": figures}
            block_tables[cell] = [0, os.path.basename(os.path.normpath(folder)), rows]
        table, figures, notes = breakdown(args.run, args.limits, blocks)
        for row in table:
            for cell in blocks:
                if row.name.startswith(f"{cell} blocks"):
                    block_tables[cell][0] = row.count
        missing = [cell for cell, entry in block_tables.items() if entry[0] == 0]
        if missing:
            raise Failure(f"no instance of {', '.join(missing)} in {args.run}")
        block_tables = {cell: tuple(entry) for cell, entry in block_tables.items()}
        checks = compare(table, figures, blocks)
    except Failure as error:
        print(f"power-breakdown {run_name}: FAIL: {error}")
        return 1

    text = render(run_name, table, figures, notes, checks, block_tables)
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"power-breakdown {run_name}: wrote {args.out}")
    failed = [name for name, _, _, ok in checks if not ok]
    if failed:
        print(f"power-breakdown {run_name}: FAIL: the rows do not add up to the sign-off's {', '.join(failed)}")
        return 1
    print(f"power-breakdown {run_name}: pass, the rows add up to the sign-off's {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
