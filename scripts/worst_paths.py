#!/usr/bin/env python3
# Worst setup and hold paths of a run

import argparse
import glob
import json
import os
import re
import sys

PIN_LINE = re.compile(r"\s[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)")
FLAT_WORST = re.compile(r"^\[flat\] \S+ (setup|hold): worst slack (-?[0-9.]+) ps")
KINDS = {"max": "setup", "min": "hold"}
SCALE = {"ns": 1000.0, "ps": 1.0}
COUNT = 5


class Failure(Exception):
    pass


def unit_of(instance, cell, level):
    # Name the unit from the first u_ scope of the flattened name, and say
    # whether there was one: cells at a level's own top, such as the layout's
    # buffers, count as that level
    scopes = instance.split("/")
    parents, leaf = scopes[:-1], scopes[-1]
    tokens = leaf.split(".")
    unit = None
    for index, token in enumerate(tokens[:-1]):
        if token.startswith("u_"):
            unit = ".".join(tokens[:index + 1])
            break
    if unit is None and len(tokens) == 1 and not re.search(r"_ASAP7_75t_", cell) and not parents:
        unit = leaf
    if parents:
        return "/".join(parents + ([unit] if unit else [])), unit is not None
    return unit or level, unit is not None


def parse_paths(path, unit, level, label):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        raise Failure(f"missing {path}")
    paths = []
    current = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise Failure(f"{path}:{number}: a path starts before the last one ended")
            current = {"start": line.split()[1], "end": None, "group": None, "type": None,
                       "pins": [], "arrived": False, "where": label, "file": path}
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and not current["arrived"] and current["pins"]:
            current["arrived"] = True
        elif not current["arrived"]:
            match = PIN_LINE.search(line)
            if match:
                current["pins"].append((match.group(1), match.group(2)))
        match = SLACK_LINE.match(line)
        if match:
            if not (current["end"] and current["group"] and current["type"] in KINDS and current["pins"]):
                raise Failure(f"{path}:{number}: path from {current['start']} lacks its endpoint, group, "
                              f"type or pins")
            current["slack_ps"] = float(match.group(1)) * SCALE[unit]
            current["units"] = data_units(current, level)
            paths.append(current)
            current = None
    if current is not None:
        raise Failure(f"{path}: the last path, from {current['start']}, has no slack")
    return paths


def data_units(path, level):
    # Skip the launch clock: the data path begins at the startpoint's first pin
    start = path["start"]
    pins = path["pins"]
    first = next((index for index, (pin, _) in enumerate(pins)
                  if pin == start or pin.startswith(start + "/")), None)
    if first is None:
        raise Failure(f"{path['file']}: no pin of the startpoint {start} on its path")
    steps = []
    for pin, cell in pins[first:]:
        if cell in ("in", "out", "inout"):
            steps.append((f"port {pin}", True))
        else:
            steps.append(unit_of(pin.rsplit("/", 1)[0], cell, level))
    units = []
    for index, (name, scoped) in enumerate(steps):
        if not scoped and 0 < index < len(steps) - 1:
            continue
        if not units or units[-1] != name:
            units.append(name)
    return units


def worst(paths, kind):
    # Keep each start and end once, at its worst corner and mode
    best = {}
    for path in paths:
        if KINDS[path["type"]] != kind:
            continue
        key = (path["start"], path["end"])
        if key not in best or path["slack_ps"] < best[key]["slack_ps"]:
            best[key] = path
    return sorted(best.values(), key=lambda p: p["slack_ps"])[:COUNT]


def signoff_sources(run):
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise Failure(f"missing {report_path}")
    level = report.get("top") or os.path.basename(os.path.normpath(run)).split("-")[0]
    figures = report.get("figures", {})
    sources = []
    for folder in sorted(glob.glob(os.path.join(run, "timing", "*", "*"))):
        mode, corner = folder.split(os.sep)[-2:]
        for side, word in (("max", "setup"), ("min", "hold")):
            figure = figures.get(f"{word}_slack_{mode}_{corner}_ns")
            if figure is None:
                raise Failure(f"{report_path} has no figure {word}_slack_{mode}_{corner}_ns")
            sources.append((os.path.join(folder, f"{word}.rpt"), f"{corner} {mode}", word, figure * 1000.0))
    if not sources:
        raise Failure(f"no timing folders under {run}/timing")
    return level, sources, "ns"


def flat_sources(folder, runs):
    sources = []
    for run in runs:
        corner, mode = run.split("-")
        log = os.path.join(folder, f"{run}.log")
        try:
            with open(log) as handle:
                found = [FLAT_WORST.match(line) for line in handle]
        except FileNotFoundError:
            raise Failure(f"missing {log}")
        found = [match for match in found if match]
        if not found:
            raise Failure(f"{log} gives no worst slack")
        for match in found:
            sources.append((os.path.join(folder, f"{run}-paths.txt"), f"{corner.upper()} {mode}", match.group(1),
                            float(match.group(2))))
    return "csir_top", sources, "ps"


def collect(level, sources, unit):
    paths, seen = [], {}
    for file, label, word, figure in sources:
        if file not in seen:
            seen[file] = parse_paths(file, unit, level, label)
            paths += seen[file]
        found = [p["slack_ps"] for p in seen[file] if KINDS[p["type"]] == word]
        if not found:
            raise Failure(f"{file} holds no {word} path")
        # The report rounds to its last digit, the figure does not
        if abs(min(found) - figure) > 0.051:
            raise Failure(f"{file}: worst {word} path {min(found):.1f} ps, the run's worst {figure:.1f} ps")
    return paths


def format_table(header, lines):
    widths = [max(len(str(cells[i])) for cells in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(c).rjust(w) if i == 2 else str(c).ljust(w)
                         for i, (c, w) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in lines] + [rule])


def render(title, paths):
    text = [title, ""]
    for kind in ("setup", "hold"):
        chosen = worst(paths, kind)
        if len(chosen) < COUNT:
            raise Failure(f"only {len(chosen)} {kind} paths found, expected {COUNT}")
        lines = [[str(index), kind, f"{path['slack_ps']:.1f}", path["where"], path["group"], path["start"],
                  path["end"], ", ".join(path["units"])] for index, path in enumerate(chosen, start=1)]
        text.append(format_table(["#", "Check", "Slack (ps)", "Corner, mode", "Group", "Start", "End",
                                  "Units crossed"], lines))
        text.append("")
    text.append("Units crossed: the scopes of the cells on the data path, from the start to the end. "
                "Cells without a u_ scope, such as the layout's buffers, are named by the level that holds them "
                "where the path starts or ends on them, and left out elsewhere.")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="The five worst setup and hold paths of a run")
    parser.add_argument("source", choices=["signoff", "flat"])
    parser.add_argument("folder", help="a sign-off run's folder, or the flat timing folder")
    parser.add_argument("--runs", default="ss-func ss-shift ff-func ff-shift", help="flat runs, corner-mode")
    parser.add_argument("--title", help="title line of the table")
    parser.add_argument("--out", help="file to write the tables to")
    args = parser.parse_args()

    name = args.title or os.path.basename(os.path.normpath(args.folder))
    print(f"worst-paths {name}: reading {args.folder}", flush=True)
    try:
        if args.source == "signoff":
            level, sources, unit = signoff_sources(args.folder)
        else:
            level, sources, unit = flat_sources(args.folder, args.runs.split())
        paths = collect(level, sources, unit)
        print(f"worst-paths {name}: {len(paths)} paths in {len({s[0] for s in sources})} reports", flush=True)
        text = render(f"{name}: the {COUNT} worst setup and hold paths, from {args.folder}", paths)
    except Failure as error:
        print(f"worst-paths {name}: FAIL: {error}")
        return 1
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"worst-paths {name}: wrote {args.out}")
    print(f"worst-paths {name}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
