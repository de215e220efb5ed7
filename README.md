# Krennerite-CSIR

The Enhanced Type II CSI reconstructor and pairing correlator of an FDD
massive-MIMO baseband SoC. From 32-port CSI reports it rebuilds the rank-1
and rank-2 precoders of up to 24 resident user-layers over 40 frequency
units, and scores every new layer against every other resident for
co-scheduling. It is built in ASAP7 as a top level, `csir_top`, that holds
eight hardened copies of one partition, `csir_part`, each with six SRAM
macros. Release 1.1 is signed off at 1105.92 MHz and release 1.2 at
1228.8 MHz. Two revisions are delivered: the base revision,
and an ECO revision in which the precoder quantizers round to nearest with
saturation instead of truncating.

![The routed partition](runs/csir_part-layout.png)

## Status

**Release 1.2, the 1228.8 MHz grade (813.8 ps), is signed off in `make
signoff` at both levels in both revisions, and all four release runs pass on
the same checkout.** Its limits are those of 1.1
with the core clock at 813.8 ps. One `make signoff` on a clean clone of
commit 5b703a7, with the locked limits beside it, rebuilt both levels of
both revisions from the RTL to GDS, ran the sign-off command on each with
`--record`, the project's own checks, the ECO's equivalence proof and the
hand-off (record `runs/make-signoff-5b703a7.rst`):

| Level, revision | `make signoff` (`--record`) | Release run (`--release`) |
|---|---|---|
| `csir_part`, base | SIGNOFF PASS (28 checks passed) | SIGNOFF PASS (29 checks passed, record 17 of 17) |
| `csir_top`, base | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_part`, ECO | SIGNOFF PASS (29 checks passed; `frozen` keeps the base layers) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_top`, ECO | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |

The own checks pass on both revisions (floorplan, scan shift through every
chain, four-state reset, stream ports, flat timing, SLVT share, clock
report, spare use). The hand-off holds 44 files with no warning, and a
second build of the same commit in another clone gave the same 44
checksums (`runs/handoff-manifest.txt`). `signoff/pending` lists no open
item. The release runs' verdicts, goals and record lines are in
`runs/release-runs-5b703a7.txt`.

What closed 1.2, against the first run at 813.8 ps (commit 21f9b62):
- The expander registers its beam sum ahead of the normalization shift, so
  the quantizer keeps its 250 ps reserve and the metal-only rounding ECO
  meets the clock (run record `runs/csir_part-eco-04.rst`).
- The stream slices hold two entries read in turn, and the cones of the
  inputs that miss hold after the first repair are SLVT, so
  `metric_tready` meets hold at FF and setup at SS (run record
  `runs/14-ready-inputs.rst`). Both RTL changes were reviewed by reviewers
  who had not written them (`doc/design_review.rst`, rows X1 to X10 and
  S11 to S21).
- The partition's port buffers no longer give a net a bracketed name, which
  the sign-off's netlist readers took apart, and flat timing no longer uses
  the layout program's joint-input delay model, which the sign-off's timer
  does not have.

Thin margins and weaknesses:
- The metric port at the east end keeps +2.4 ps of setup at SS, the top's
  worst path. Three draws of the same flow before the last one missed by
  0.5 to 6 ps on one side or the other (run record 14).
- No bench case reaches the worst lead of 17 cycles between the
  expander's last word and the pass's first read (`doc/verification.rst`).

Release 1.1 below stays signed off at 904.2 ps and buildable from its commits.

### Release 1.1

**Status: release 1.1, signed off in make signoff at both levels in both revisions; all four release runs pass on the same checkout.** Release 1.1 gives both levels
spare cells and makes the rounding ECO a metal-only change on them
(`doc/releases.rst` lists each release with its commit). One `make signoff`
on a clean checkout of commit dfc6cfb, with the locked limits beside it,
rebuilt both levels of both revisions from the RTL to GDS, ran the sign-off
command on each with `--record`, the project's own checks, the ECO's
equivalence proof, the run reports and the hand-off:

| Level, revision | `make signoff` (`--record`) | Release run (`--release`) |
|---|---|---|
| `csir_part`, base | SIGNOFF PASS (28 checks passed) | SIGNOFF PASS (29 checks passed, record 17 of 17) |
| `csir_top`, base | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_part`, ECO | SIGNOFF PASS (29 checks passed; `frozen` keeps the base layers) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_top`, ECO | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |

The hand-off (`make handoff`) holds 44 files with a manifest free of
warnings, and a second build of the same commit in another clone gave a
byte-identical manifest. Run record: `runs/make-signoff-dfc6cfb.rst`; the
excerpts of its sign-off reports, own checks, power and worst paths are
the files `runs/*-signoff.txt`, `runs/own-checks.txt`,
`runs/flat-timing.txt`, `runs/power-breakdown.txt`, `runs/worst-paths.txt`
and `runs/handoff-manifest.txt` at records commit 5d2c16d (on main they
now hold release 1.2's). Release 1.0 (design
commit 6c65b8f, records commit 8abb3e6) stays buildable from its commit.

The four release runs ran one after another on the checkout of that
`make signoff`; their verdicts, goals and record lines are in
`runs/release-runs-dfc6cfb.txt`. No item of the sign-off command's checks is
open or pending in release 1.1.

Open outside the sign-off command's checks, in 1.1 and 1.2 alike:
- The memories have typical-only timing and power views; every figure that
  rests on them is an estimate (`doc/integration.rst`).
- The sign-off DRC samples windows a draw (partition 44 of 216, top 503 of
  2512); no draw has covered every window.
- The ECO's tie rule (ties round upward) is an assumption that the downlink
  weight team must confirm.
- The ECO's equivalence proof runs on a copy of the netlist in which the
  spare flops that hold the new registers (eight in 1.1, ten in 1.2) carry
  those registers' names
  (cells and nets unchanged); with the spares' own names it found no answer
  in 3,000 s.

## Targets and results

The figures below are those of release 1.2 at 813.8 ps, from `make signoff`
at commit 5b703a7; release 1.1's are in `doc/releases.rst`.

| Target | Limit | Result | From |
|---|---|---|---|
| Bench, twelve runs, RTL and netlists | pass | pass at both levels in both revisions, the ECO netlist's directed case quantizer_edges included | sign-off `bench`, `gatesim` |
| `report_cycles` (workload) | at most 1,000 | 975 | sign-off `goals` |
| `readout_cycles` (workload) | at most 14 | 11 | sign-off `goals` |
| Line and branch coverage | 90% | 99.7% and 99.1% (top), 99.8% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | sign-off `mutants` |
| Setup at SS, 0.8138 ns | 0 or more | +19.9 ps (partition), +2.4 ps (top); ECO: +17.2 ps (partition), +2.4 ps (top) | sign-off `slack` |
| Hold at SS and FF | 0 or more | +9.0 ps (partition), +6.6 ps (top); ECO: +8.7 ps (partition), +6.6 ps (top) | sign-off `slack` |
| Flat timing, both levels together | 0 or more | +6.3 ps setup at SS, +6.7 ps hold at FF, in both revisions | `make flat-timing`, `make eco-checks` |
| Static drop, partition | 1.5% | 0.42% in both revisions | sign-off `ir` |
| Static drop, top | 1.5% | 0.95% in both revisions | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's, clean | no judged marker at either level (partition 44 of 216 windows, top 503 of 2512); LVS pass at both levels, in both revisions | sign-off `drc`, `lvs` |
| Die area | 19,500 to 19,750 um2 (partition), 244,000 to 246,500 um2 (top) | 19,634 and 245,236 um2 | sign-off `goals` |
| Quantizer stage slack at SS (base) | 250 ps or more | +347.7 ps (registered sums +117.2 ps against their 90 ps) | partition final report (flow) |
| ECO cells added, moved (metal-only) | at most 250, 1,200; goal 0, 0 | 0 added, 0 moved, 0 removed, 0 resized; frozen keeps the base layers (pass) | sign-off `frozen`, `scripts/eco_count.py` |
| ECO equivalence, scan held off | equivalent | EQUIVALENT (exit 0) | `make eco-equivalence` |
| Spare cells | about 1.5 to 2% of each level | 679 (partition, 2.0% of its cells), 435 (top) | `make spare-use` |
| ECO spares, pool against need | 1.5 times each kind | pass, the ECO took 204 gates and 10 flops of the pool, which holds 1.51 to 10 times each kind taken | `make spare-use-eco` |
| Scan chains | at most 500 (plan 450, top 480) | 437 and 438 (partition, both revisions), 475 and 476 (top), all shift | `make scan-sim`, `make eco-checks` |
| SLVT share | at most 32% | 9.1% (partition), 21.6% (top) | `make vt-share` |
| No unknown control output after reset | none | none, both revisions | `make reset-check`, `make eco-checks` |
| Hand-off repeats | same checksums from two builds, no warning | 44 files, 0 warnings, the same 44 checksums | `make handoff` in two clones |
| Power, func workload at TT | none set | 63.43 mW (partition), 63.31 mW (ECO partition), 524.69 mW (top with partitions), 523.72 mW (ECO top) | sign-off `power` |

All figures come from the runs of one `make signoff` on a clean checkout of
commit 5b703a7, recorded in `runs/signoff.csv` and excerpted in `runs/`,
unless the last column names another source.

Utilization: the partition's floorplan check reads 51.7% at placement
against the specification's 53%, which counts the cells that the clock tree
and hold repair add later; in the routed partition the sign-off's cell area
(5,209 um2) and the macros (4,494 um2) take 52.7% of the core.

Power: each figure is the sign-off's total for the `func` workload at TT.
The sign-off adds the specification's per-macro figure (`power.macro_mw`)
to each memory's own Liberty power, so the memories count with both; the
locked limits take that sum on purpose for the static drop. For the base
partition: 26.0 mW of `power.macro_mw` on the six memories, 24.2 mW of the
memories' own Liberty power (banks 14.0, working copy 6.8, beam table 3.4),
registers 5.3, combinational logic 5.5 and the clock network 2.5 mW, with
0.83 mW of leakage, 94% of it in the memories (`runs/power-breakdown.txt`).
The top's figure holds the eight partitions' own totals.

## Size as placed

| Level | Estimate | Synthesized | Placed, without taps, fill and spares | Spares | SRAMs |
|---|---|---|---|---|---|
| `csir_part`, each of eight | 24,000 | 29,219 | 32,901 | 679 | 6 |
| `csir_top`, its own cells | 16,000 | 27,185 | 45,049 | 435 | 0 |
| Whole block | 208,000 | 260,937 | 308,257 | 5,867 | 48 |

Counts of the base revision from the sign-off runs of `make signoff` at
commit 5b703a7 and from the final DEFs (`make spare-use`). Spares are
counted apart: they serve later fixes, not the function. Every function of
the specification is present and no cell was added to reach a size; the
specification's section "Size as placed" gives the reasons.

## Revisions and the ECO

The ECO revision changes the quantizer of each partition (specification,
"ECO revision: rounding quantizer"). Ties round upward; that tie rule is an
assumption that the downlink weight team must confirm. The base revision's
RTL and scripts stay as they are. The change is a patch,
`eco/quantizer_rounding.patch`, that make applies to a copy of the RTL. From
release 1.1 it is a metal-only change: the patched RTL is synthesized onto
the spare kinds, and `flow/csir_part/eco.tcl` wires each new gate and
register into a spare of the base partition's pool and routes the changed
nets again, with every cell where the base put it. The assignment is
written to `build/eco/csir_part/spare_assignment.txt`; run records
`runs/csir_part-11-spare-cells.rst` and, for release 1.2, whose change adds
ten registers, `runs/csir_part-eco-04.rst`. The top is the same in both revisions
and reads the ECO partition's views and GDS in the ECO revision.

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
| `make eco-equivalence-record` | copy the build's equivalence summary to `tools/eco_equivalence.txt` and tell whether the verdict changed |
| `make check-floorplan scan-sim reset-check stream-check flat-timing vt-share clock-report` | the project's own checks (`doc/checks.rst`); `make eco-checks` for the ECO revision |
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
