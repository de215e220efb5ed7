#!/usr/bin/env python3
"""Equivalence job for a synthesized level."""

import argparse
import pathlib
import re


def drop_outputs(text, names):
    """Turn the named outputs of the netlist's top into plain wires."""
    head_end = text.index(");")
    head, body = text[:head_end], text[head_end:]
    for name in names:
        head = re.sub(r",\s*\b%s\b" % re.escape(name), "", head)
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(name)
        body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("eqcheck_job: no output %s in the netlist" % name)
    return head + body


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=7200)
    parser.add_argument("--hints", action="append", default=[],
                        help="hint folders under the job's in/, in/stages if none is given")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    netlist = pathlib.Path(args.netlist).read_text()
    (out / "in" / "net.v").write_text(drop_outputs(netlist, args.remove_port))
    print("eqcheck_job: netlist copy without %s" % ", ".join(args.remove_port or ["nothing"]))

    # An x of the reference may take any value where the RTL leaves one open,
    # as a read past the end of an array does
    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    print("eqcheck_job: x of the reference is %s" % golden_x)

    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.constant)
    resets = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.reset)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "constants: {%s}" % constants,
        "hints: %s" % quoted(["in/" + name for name in (args.hints or ["stages"])]),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.full.log'",
    ]
    # Start both designs from the reset, since the RTL leaves power-up open
    if args.reset:
        lines.append("reset: {%s}" % resets)
        lines.append("reset_cycles: %d" % args.reset_cycles)
    # Several clocks need the pulse guard off; crossings are then unchecked
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (out / "job.yaml").write_text("\n".join(lines) + "\n")
    print("eqcheck_job: wrote %s" % (out / "job.yaml"))


if __name__ == "__main__":
    main()
