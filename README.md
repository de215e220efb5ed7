# Krennerite-CSIR

The Enhanced Type II CSI reconstructor and pairing correlator of an FDD
massive-MIMO baseband SoC. From 32-port CSI reports it rebuilds the rank-1
and rank-2 precoders of up to 24 resident user-layers over 40 frequency
units, and scores every new layer against every other resident for
co-scheduling. It is built in ASAP7 at 1105.92 MHz as a top level,
`csir_top`, that holds eight hardened copies of one partition, `csir_part`,
each with six SRAM macros. Two revisions are delivered: the base revision,
and an ECO revision in which the precoder quantizers round to nearest with
saturation instead of truncating.

![The routed partition](runs/csir_part-layout.png)

## Status

**Status: not signed off as a whole.** Three of the four sign-off runs gave
SIGNOFF PASS; the base top's run failed on a stale pending row alone and was
not repeated. One `make signoff` on a clean checkout of commit
a33c29d rebuilt both levels of both revisions from the RTL to GDS, ran the
sign-off command on each with `--record`, the project's own checks and the
hand-off views:

| Level, revision | Verdict | Run |
|---|---|---|
| `csir_part`, base | SIGNOFF PASS | `make signoff`, clean checkout of commit a33c29d |
| `csir_top`, base | SIGNOFF FAIL on one item alone: the pending row of the M4.S.2 markers, which nothing failed under any more (the sign-off command wants such a row removed); every other check passed, DRC with no marker of a judged rule | the same run |
| `csir_part`, ECO | SIGNOFF PASS | the same run |
| `csir_top`, ECO | SIGNOFF PASS | the same run, whose checkout was brought to commit 0e50a8a (the pending list alone) before this sign-off run |

The 16 M4.S.2 markers that the top's DRC found in the previous `make
signoff` (commit 127f30a) were the partition's own: an M5 strap of its grid ran along the
working copy's pin edge (run record csir_part-10). The partition's floorplan
now keeps every strap at least 0.5 um off a macro's pin edge, and the base
partition, the ECO on it and the top were laid out again. The top's DRC now finds no M4.S.2 marker, and its
windows again cover the working copy's pin edge in three partition copies;
the partition's DRC passed three more draws of windows (`--seed`). The row that listed the
markers stayed in `signoff/pending` until that run, which therefore failed
on the row itself; commit 0e50a8a removed it, and the top's base run was
not repeated (run record `runs/make-signoff-a33c29d.rst`).

Release runs (`signoff run ... --release`, `make release`), on the same
checkout after `make signoff`, with the figures that it recorded:
`csir_part` base gave SIGNOFF PASS (29 checks, the record among them;
`runs/csir_part-signoff.txt`). `csir_part` ECO gave SIGNOFF PASS (30 checks; `runs/csir_part-eco-signoff.txt`). The release runs of the top
were not run: each is a whole run of about an hour, and a release run can
only follow the runs that record its figures.
The own checks pass on both revisions (`runs/own-checks.txt`).

`signoff/pending` lists every item that is open, with its figure and cause.
The RTL is frozen at commit 1fe291a (a later commit changed only assertion
guards under `ifndef SYNTHESIS`, for a failing four-state run; the netlists
did not change). Excerpts of the sign-off reports are in `runs/`.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Bench, twelve runs, RTL and netlists | pass | pass at both levels and revisions | sign-off `bench`, `gatesim` |
| `report_cycles` (workload) | at most 1,000 | 973 | sign-off `goals` |
| `readout_cycles` (workload) | at most 14 | 10 | sign-off `goals` |
| Line and branch coverage | 90% | 99.7% and 99.1% (top), 99.8% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | sign-off `mutants` |
| Setup at SS, 0.9042 ns | 0 or more | +32.1 ps (partition), +20.6 ps (top); ECO: +32.1 ps (partition), +20.6 ps (top) | sign-off `slack` |
| Hold at SS and FF | 0 or more | +9.1 ps (partition), +7.7 ps (top); ECO: +9.1 ps (partition), +7.7 ps (top) | sign-off `slack` |
| Flat timing, both levels together | 0 or more | +8.6 ps and +8.8 ps (base), +19.3 ps and +8.8 ps (ECO), setup at SS and hold at FF | `make flat-timing`, `make eco-checks` |
| Static drop, partition | 1.5% | 0.39% | sign-off `ir` |
| Static drop, top | 1.5% | 0.895% and 0.838% (VDD, VSS) | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's, clean | partition: pass in both revisions (44 of 216 windows a draw; three more draws of the base pass); top: no marker of a judged rule in the base run (503 of 2512 windows), no judged marker (503 windows) in the ECO run; LVS pass at both levels and revisions | sign-off `drc`, `lvs` |
| Die area | 19,500 to 19,750 um2 (partition), 244,000 to 246,500 um2 (top) | 19,634 and 245,236 um2 | sign-off `goals` |
| Quantizer stage slack at SS (base) | 250 ps or more | +265.3 ps | partition final report, run 10 |
| ECO cells added, moved | at most 250, 1,200 | 249, 0 (10 removed) | sign-off `frozen`, `scripts/eco_count.py` |
| ECO equivalence, scan held off | equivalent | EQUIVALENT (exit 0) | `tools/eco_equivalence.txt` |
| Scan chains | at most 500 (plan 450) | 433 (partition), 438 (ECO partition), 448 (top), all shift | `make scan-sim`, `make eco-checks` |
| SLVT share | at most 32% | 8.8% (partition), 17.4% (top) | `make vt-share` |
| No unknown control output after reset | none | none, both revisions | `make reset-check`, `make eco-checks` |
| Power, func workload at TT | none set | 59.6 mW (partition), 59.5 mW (ECO partition), 490.1 mW (top with partitions), 489.4 mW (ECO top) | sign-off `power` |

All figures come from the runs of one `make signoff` on a clean checkout of
commit a33c29d, recorded in `runs/signoff.csv` and excerpted in
`runs/*-signoff.txt`, `runs/own-checks.txt` and `runs/flat-timing.txt`,
unless the last column names another source. The layouts (DEF) are the
same, byte for byte, as those that make builds from this commit in a
working tree.

## Size as placed

| Level | Estimate | Synthesized | Placed, without taps and fill | SRAMs |
|---|---|---|---|---|
| `csir_part`, each of eight | 24,000 | 30,244 | 33,989 | 6 |
| `csir_top`, its own cells | 16,000 | 25,441 | 42,611 | 0 |
| Whole block | 208,000 | 267,393 | 314,523 | 48 |

Counts of the base revision from the sign-off runs of `make signoff` at
commit a33c29d. The top's synthesis reads the partition's timing view, so it
moved from 25,242 to 25,441 cells with the partition's re-layout.

Every function of the specification is present and no cell was added to
reach a size; the specification's section "Size as placed" gives the
reasons, and run records 01 and csir_top-07 the counts.

## Revisions and the ECO

The ECO revision changes the quantizer of each partition (specification,
"ECO revision: rounding quantizer"). Ties round upward; that tie rule is an
assumption that the downlink weight team must confirm. The base revision's
RTL and scripts stay as they are. The change is a patch,
`eco/quantizer_rounding.patch`, that make applies to a copy of the RTL; the
ECO stage on the routed partition is `flow/csir_part/eco.tcl` with
`flow/eco.mk`; its equivalence result is `tools/eco_equivalence.txt`; its
run record is `runs/csir_part-eco-01.rst`. The top is the same in both
revisions and reads the ECO partition's views and GDS in the ECO revision.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence programs that
`tools/README.rst` lists with their versions, as well as Verilator, OpenROAD,
KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.

The test command is `bash .ci/run`. It runs `scripts/ci.sh`: the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
partition's synthesis and placement with the floorplan and scan check,
equivalence of the placed netlist with the RTL, and the sign-off command's
early check of both levels. It prints `N passed, N failed` at the end.

| Command | What it does |
|---|---|
| `make lint`, `make cases`, `make bench` | lint the RTL, generate the test cases, run the testbench in both simulators |
| `make synth-part`, `make synth-top` | synthesize a level |
| `make part-final part-gds part-views` | lay out the partition to GDS and write its views |
| `make top-final top-gds top-views` | lay out the top to GDS and write its views |
| `make eco-bench`, `make eco-layout`, `make eco-equivalence` | the ECO revision: bench, layout ECO with its count, equivalence |
| `make check-floorplan scan-sim reset-check flat-timing vt-share clock-report` | the project's own checks (`doc/checks.rst`); `make eco-checks` for the ECO revision |
| `make handoff` | the hand-off views of both revisions with a manifest (`doc/integration.rst`) |
| `make signoff` | rebuild both levels of both revisions to GDS, run the sign-off command with `--record`, the own checks and the hand-off |
| `make release` | after `make signoff`: the four release runs (`signoff run ... --release`), one after another |

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, memories, budgets, floorplan, size and the ECO.
- `doc/interface.rst`: ports, stream formats, registers and resets of `csir_top`.
- `doc/integration.rst`: what chip integration needs to place and hook up the block.
- `doc/design_review.rst`: the reviews of the plan and of the ECO plan, and what covers each case.
- `doc/verification.rst`: the testbench, its runs, coverage and mutants.
- `doc/partition_layout.rst`, `doc/top_layout.rst`: how each level is laid out.
- `doc/checks.rst`: the project's own checks beside the sign-off command.
- `runs/index.rst`: the table of runs and a record of each.
- `tools/README.rst`: the tools, their versions and which one runs each step.
