#!/usr/bin/env python3
# Spare cells by kind, and the ones a metal-only change took

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")


def fail(text):
    print(f"spare_use: FAIL, {text}")
    sys.exit(1)


def spares_of(def_path):
    text = Path(def_path).read_text()
    if "COMPONENTS" not in text or "END COMPONENTS" not in text:
        fail(f"{def_path} has no COMPONENTS section")
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    spares = {}
    cells = 0
    for line in body.splitlines():
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master = found.groups()
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if name.startswith("spare_"):
            spares[name.replace("\\", "")] = master
    return spares, cells


def kind(master):
    return master.replace("_ASAP7_75t_R", "")


def check_masters(spares):
    # Every spare is named spare_GROUP_KIND_N after the master that it was
    # placed with, and no repair may size or swap it
    changed = []
    for name, master in sorted(spares.items()):
        fields = name.split("_")
        if len(fields) != 4:
            fail(f"unread spare name {name}")
        placed = "tielox1" if fields[2] == "tie" else fields[2]
        if master.lower() != f"{placed}_asap7_75t_r":
            changed.append(f"{name} ({master})")
    print(f"spare_use: {len(spares) - len(changed)} of {len(spares)} spares keep the master they were placed with")
    if changed:
        fail(f"{len(changed)} spares changed master: " + ", ".join(changed[:10]))


def part_of(name):
    return "pool" if name.startswith("spare_pool") else "array"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the base's DEF")
    parser.add_argument("--assignment", help="the change's spare assignment")
    parser.add_argument("--least-ratio", type=float, default=1.5,
                        help="the pool must hold this many times each kind that the change takes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spares, cells = spares_of(arguments.def_path)
    if not spares:
        fail(f"{arguments.def_path} holds no spare cells")
    print(f"spare_use: {len(spares)} spares among {cells} cells of {arguments.def_path}")
    check_masters(spares)
    totals = {"pool": Counter(), "array": Counter()}
    for name, master in spares.items():
        totals[part_of(name)][kind(master)] += 1

    used = Counter()
    taken = 0
    if arguments.assignment:
        for line in Path(arguments.assignment).read_text().splitlines():
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] not in ("gate", "register") or len(fields) < 4:
                fail(f"unread line in {arguments.assignment}: {line}")
            spare, master = fields[2], fields[3]
            if spares.get(spare) != master:
                fail(f"{spare} ({master}) is no spare of that kind in the base")
            if part_of(spare) != "pool":
                fail(f"the change took {spare}, outside the pool")
            used[kind(master)] += 1
            taken += 1
        if taken == 0:
            fail(f"{arguments.assignment} assigns no spare")

    kinds = sorted(set(totals["pool"]) | set(totals["array"]))
    rows = []
    short = []
    for name in kinds:
        pool = totals["pool"][name]
        need = used[name]
        ratio = pool / need if need else None
        if need and ratio < arguments.least_ratio:
            short.append(name)
        rows.append((name, totals["array"][name], pool, need,
                     f"{ratio:.2f}" if ratio is not None else "-"))

    lines = [f"Spare cells of {arguments.def_path}, {len(spares)} of {cells} cells "
             f"({100.0 * len(spares) / cells:.2f}%)"]
    if arguments.assignment:
        lines.append(f"taken by {arguments.assignment}: {taken}")
    lines.append("")
    lines.append(f"{'kind':<10} {'array':>6} {'pool':>6} {'taken':>6} {'pool/taken':>11}")
    for row in rows:
        lines.append(f"{row[0]:<10} {row[1]:>6} {row[2]:>6} {row[3]:>6} {row[4]:>11}")
    lines.append(f"{'all':<10} {sum(totals['array'].values()):>6} {sum(totals['pool'].values()):>6} "
                 f"{taken:>6}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if short:
        fail(f"the pool holds less than {arguments.least_ratio} times what the change takes of "
             + ", ".join(short))
    print("spare_use: pass")


if __name__ == "__main__":
    main()
