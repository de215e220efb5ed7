#!/usr/bin/env python3
"""Print the clock insertion delays of a block's Liberty views."""

import argparse
import re
import sys

EDGE_PS = 40.0


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', body)
        if index:
            found[name] = [float(value) for value in index.group(1).split(",")]
    return found


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for left in range(len(points) - 1):
        if x <= points[left + 1] or left == len(points) - 2:
            x0, x1 = points[left], points[left + 1]
            y0, y1 = values[left], values[left + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise ValueError("empty table")


def pin_body(text, pin):
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return None
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():position]
    return None


def insertion(text, pin, kind, tables):
    body = pin_body(text, pin)
    if body is None:
        return None
    pattern = (r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*"
               r'values\("([^"]+)"\)' % kind)
    match = re.search(pattern, body)
    if not match:
        return None
    values = [float(value) for value in match.group(2).split(",")]
    return interpolate(tables[match.group(1)], values, EDGE_PS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("views", nargs="+", help="CORNER=PATH")
    arguments = parser.parse_args()
    failed = False
    print(f"late and early clock tree paths for a {EDGE_PS:.0f} ps edge at the pin, in ps")
    for view in arguments.views:
        corner, path = view.split("=", 1)
        with open(path) as handle:
            text = handle.read()
        tables = templates(text)
        for pin in arguments.pin:
            late = insertion(text, pin, "max", tables)
            early = insertion(text, pin, "min", tables)
            if late is None or early is None:
                print(f"{corner} {pin}: no clock tree path in {path}")
                failed = True
                continue
            print(f"{corner} {pin}: late {late:.1f}, early {early:.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
