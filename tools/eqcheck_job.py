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


def register_names(path):
    """The spare flops that hold registers, from a spare assignment."""
    names = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "gate":
            continue
        if fields[0] != "register" or len(fields) < 3:
            raise SystemExit("eqcheck_job: %s:%d: not a register or gate line: %s" % (path, number, line))
        names[fields[2]] = fields[1]
    if not names:
        raise SystemExit("eqcheck_job: %s names no register" % path)
    return names


def rename_registers(text, names):
    """Give each spare flop that holds a register the register's name.

    Only the instance name changes: its cell, pins and nets stay. The proof
    pairs registers by name before it searches, and a spare's own name says
    nothing of the register that it holds."""
    for spare, register in sorted(names.items()):
        pattern = r"^(\s*\S+\s+)%s(\s*\()" % re.escape(spare)
        text, count = re.subn(pattern, lambda match: "%s\\%s %s" % (match.group(1), register, match.group(2)),
                              text, flags=re.M)
        if count != 1:
            raise SystemExit("eqcheck_job: spare %s is instantiated %d times in the netlist, not once"
                             % (spare, count))
        print("eqcheck_job: %s named %s in the proof's copy" % (spare, register))
    return text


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
    parser.add_argument("--registers", help="spare assignment: name the spare flops after the registers they hold")
    parser.add_argument("--hints", action="append", default=[],
                        help="hint folders under the job's in/, in/stages if none is given")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    netlist = pathlib.Path(args.netlist).read_text()
    netlist = drop_outputs(netlist, args.remove_port)
    if args.registers:
        netlist = rename_registers(netlist, register_names(args.registers))
    (out / "in" / "net.v").write_text(netlist)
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
