# Vectors of the reset port checks

import argparse
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import csir_model as model  # noqa: E402
from make_cases import Case  # noqa: E402

READOUT_SLOT = 3
SECOND_SLOT = 4
FILLS = 4
RANK2_USER = 5
RANK2_SLOTS = (5, 6)

# UNITS and K0 of each core release, the last one with the report offered at
# the release. Each report has K0 ones, so a stale K0 below it drops the
# report, and each UNITS differs from the one before, so a stale UNITS shows
# in the norms. The last K0 of a plan is above every K0 before it.
BRINGUP_PLANS = (
    ((7, 30),),
    ((19, 22), (11, 29)),
    ((19, 22), (25, 20), (13, 31)),
    ((19, 22), (25, 20), (33, 21), (9, 28)),
)

# UNITS written back to back while the core is in reset. The replay that
# starts as the last write completes carries the one before it.
RELEASE_UNITS = (10, 20, 7)

# UNITS held in the core before a race, and the one written during it
RACE_UNITS = (20, 7)


def counted(words):
    return [len(words)] + list(words)


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
    print(f"  wrote {path} ({len(words)} words)")


def fresh_block(units=None, k0=None):
    block = model.Block()
    if units is not None:
        block.apb_write(model.UNITS_ADDRESS, units)
    if k0 is not None:
        block.apb_write(model.K0, k0)
    return block


def readout_vectors(case, out):
    first = model.pack_report(case.make_report(READOUT_SLOT, READOUT_SLOT, L=4, M=3))
    second = model.pack_report(case.make_report(SECOND_SLOT, SECOND_SLOT, L=3, M=2))

    # The first report alone, then the second after a core reset
    block = fresh_block()
    first_result = block.report(first)
    first_precoder = block.readout(READOUT_SLOT)
    block.core_reset()
    second_result = block.report(second)
    second_precoder = block.readout(SECOND_SLOT)
    empty = block.readout(READOUT_SLOT)
    if first_result.dropped or second_result.dropped:
        sys.exit("reset_vectors: a readout report was dropped")
    if any(empty) or not any(first_precoder) or not any(second_precoder):
        sys.exit("reset_vectors: readouts do not tell resident and cleared slots apart")

    # A slot left resident by the reset would add a metric beat to the second row
    kept = fresh_block()
    kept.report(first)
    if len(kept.report(second).row) == len(second_result.row):
        sys.exit("reset_vectors: the second row does not show a stale resident")

    write_words(out / "readout_first.hex", counted(first), 16)
    write_words(out / "readout_first_row.hex", counted(first_result.row), 16)
    write_words(out / "readout_first_precoder.hex", first_precoder, 32)
    write_words(out / "readout_second.hex", counted(second), 16)
    write_words(out / "readout_second_row.hex", counted(second_result.row), 16)
    write_words(out / "readout_second_precoder.hex", second_precoder, 32)
    write_words(out / "readout_empty_precoder.hex", empty, 32)


def pass_vectors(case, out):
    fills = [[model.pack_report(case.make_report(user, user)) for user in range(model.USERS)]
             for _ in range(FILLS)]
    reports = []
    rows = []
    precoders = []
    for fill, beats in enumerate(fills):
        # Each fill starts from a reset block, as after the reset in the pass
        block = fresh_block()
        for report in beats:
            result = block.report(report)
            if result.dropped:
                sys.exit(f"reset_vectors: fill {fill} dropped a report ({result.dropped})")
            rows.extend(counted(result.row))
            reports.extend(counted(report))
        precoders.extend(word for slot in range(model.SLOTS) for word in block.readout(slot))

        # Cut the rank-2 report's pass with a reset, and tag it apart from the next fill
        if fill < FILLS - 1:
            rank2 = case.make_report(RANK2_USER, *RANK2_SLOTS)
            taken = {model.unpack_header(report[0]).tag for report in fills[fill + 1]}
            rank2.tag = next(tag for tag in range(256) if tag not in taken)
            rank2_beats = model.pack_report(rank2)
            if len(block.report(rank2_beats).row) < 2 * (model.SLOTS - 3):
                sys.exit("reset_vectors: the rank-2 report scores too few residents")
            reports.extend(counted(rank2_beats))
    write_words(out / "pass_reports.hex", reports, 16)
    write_words(out / "pass_rows.hex", rows, 16)
    write_words(out / "pass_precoders.hex", precoders, 32)


def bringup_vectors(case, out):
    words = [len(BRINGUP_PLANS)]
    for plan in BRINGUP_PLANS:
        words.append(len(plan))
        earlier_k0 = model.RESET_VALUES[model.K0]
        earlier_units = model.RESET_VALUES[model.UNITS_ADDRESS]
        for units, k0 in plan:
            report = model.pack_report(case.make_report(2, 7, L=4, M=4, ones=k0))
            result = fresh_block(units, k0).report(report)
            if result.dropped:
                sys.exit(f"reset_vectors: bring-up report dropped at K0 = {k0}")
            if k0 > earlier_k0 and not fresh_block(units, earlier_k0).report(report).dropped:
                sys.exit(f"reset_vectors: bring-up report passes the earlier K0 = {earlier_k0}")
            if fresh_block(earlier_units, k0).report(report).row == result.row:
                sys.exit(f"reset_vectors: UNITS {units} and {earlier_units} give the same row")
            words += [units, k0] + counted(report) + counted(result.row)
            earlier_k0 = max(earlier_k0, k0)
            earlier_units = units
    write_words(out / "bringup.hex", words, 16)


def enable_vectors(case, out):
    report = model.pack_report(case.make_report(9, 12, 13))
    result = fresh_block().report(report)
    if result.dropped:
        sys.exit("reset_vectors: the enable report was dropped")
    write_words(out / "enable.hex", counted(report) + counted(result.row), 16)

    # A header that carries report_tlast, dropped as a report of one beat
    single = model.pack_report(case.make_report(10, 14))[:1]
    if not fresh_block().report(single).dropped:
        sys.exit("reset_vectors: the one-beat report is kept")
    write_words(out / "one_beat.hex", counted(single), 16)


def release_vectors(case, out):
    report = model.pack_report(case.make_report(2, 7, L=4, M=4))
    rows = {}
    for units in RELEASE_UNITS + (model.RESET_VALUES[model.UNITS_ADDRESS],):
        result = fresh_block(units).report(report)
        if result.dropped:
            sys.exit(f"reset_vectors: release report dropped at UNITS = {units}")
        rows[units] = result.row

    # The last value and the one the early replay carries must each show in the row
    last, carried = RELEASE_UNITS[-1], RELEASE_UNITS[-2]
    for units, row in rows.items():
        if units != last and row == rows[last]:
            sys.exit(f"reset_vectors: UNITS {units} and {last} give the same row")
        if units not in (last, carried) and row == rows[carried]:
            sys.exit(f"reset_vectors: UNITS {units} and {carried} give the same row")
    words = counted(RELEASE_UNITS) + counted(report) + counted(rows[last]) + counted(rows[carried])
    write_words(out / "release.hex", words, 16)


def race_vectors(case, out):
    report = model.pack_report(case.make_report(2, 7, L=4, M=4))
    held, written = RACE_UNITS

    # Rows at the held value, at the written one and after an APB reset
    blocks = {"held": fresh_block(held), "written": fresh_block(written), "reset": fresh_block(written)}
    blocks["reset"].apb_reset()
    rows = {}
    for name, block in blocks.items():
        result = block.report(report)
        if result.dropped:
            sys.exit(f"reset_vectors: race report dropped with the {name} configuration")
        rows[name] = result.row
    if len({tuple(row) for row in rows.values()}) != len(rows):
        sys.exit("reset_vectors: the race rows do not tell the three configurations apart")
    words = counted(RACE_UNITS) + counted(report) + counted(rows["written"]) + counted(rows["held"]) \
        + counted(rows["reset"])
    write_words(out / "race.hex", words, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the reports and expected outputs of the reset port checks.")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args(argv)
    arguments.out.mkdir(parents=True, exist_ok=True)

    case = Case("reset_ports", 23)
    readout_vectors(case, arguments.out)
    pass_vectors(case, arguments.out)
    bringup_vectors(case, arguments.out)
    enable_vectors(case, arguments.out)
    release_vectors(case, arguments.out)
    race_vectors(case, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
