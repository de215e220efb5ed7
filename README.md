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

**Status: signed off, both levels and both revisions: release 1.0.** One
`make signoff` on a clean checkout of commit 6c65b8f, on a machine with no
earlier build results, rebuilt both levels of both revisions from the RTL to
GDS, ran the sign-off command on each with `--record`, the project's own
checks and the hand-off views. The four release runs (`signoff run ...
--release`, as `make release` runs them) followed on the same checkout,
with the figures that it recorded:

| Level, revision | `make signoff` (`--record`) | Release run (`--release`) |
|---|---|---|
| `csir_part`, base | SIGNOFF PASS | SIGNOFF PASS (29 checks) |
| `csir_top`, base | SIGNOFF PASS | SIGNOFF PASS (30 checks) |
| `csir_part`, ECO | SIGNOFF PASS | SIGNOFF PASS (30 checks) |
| `csir_top`, ECO | SIGNOFF PASS | SIGNOFF PASS (30 checks) |

The own checks pass on both revisions (`runs/own-checks.txt`,
`runs/flat-timing.txt`), and `make handoff` wrote the views of both
revisions. Run record: `runs/make-signoff-6c65b8f.rst`; excerpts of the
sign-off reports: `runs/*-signoff.txt`. The checkout was made without the
copy of the locked limits that the sign-off command compares against, so
the `lock` check of the first three `--record` runs had nothing to compare
(N/A); it passed in the ECO top's run and in every release run, and
`signoff lock` gave LOCK PASS on that checkout.

The tag `v1.0` marks the commit that carries this status and these records.
Its design, constraints, flow and scripts are those of commit 6c65b8f; the
commits after it change documents, run records and
`tools/eco_equivalence.txt` (the same verdict, with the new run's time
stamps). `signoff/pending` is empty: no item of the sign-off is open. What
remains open outside the sign-off is listed in `doc/integration.rst`
(section "Figures and what they rest on") and below.

The previous `make signoff` (commit a33c29d, `runs/make-signoff-a33c29d.rst`)
built the same layouts, byte for byte in DEF, and gave the same figures;
there the base top's run failed on a stale pending row alone (the M4.S.2
markers, fixed in partition run 10), which commit 0e50a8a removed.

The RTL is frozen at commit 1fe291a (a later commit changed only assertion
guards under `ifndef SYNTHESIS`, for a failing four-state run; the netlists
did not change).

Open, outside the sign-off command's checks:
- The memories have typical-only timing and power views; every figure that
  rests on them is an estimate (`doc/integration.rst`).
- The partition's sign-off DRC samples 44 of its 216 windows a draw and the
  top's 503 of 2512; four draws of the base partition have passed, and no
  draw has covered every window.
- The ECO's tie rule (ties round upward) is an assumption that the downlink
  weight team must confirm.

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
| Static drop, top | 1.5% | 0.895% and 0.838% (VDD, VSS); ECO: 0.894% and 0.836% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's, clean | no judged marker at either level in either revision (partition 44 of 216 windows a draw, three more draws of the base pass; top 503 of 2512); LVS pass at both levels and revisions | sign-off `drc`, `lvs` |
| Die area | 19,500 to 19,750 um2 (partition), 244,000 to 246,500 um2 (top) | 19,634 and 245,236 um2 | sign-off `goals` |
| Quantizer stage slack at SS (base) | 250 ps or more | +265.3 ps | partition final report, run 10 |
| ECO cells added, moved | at most 250, 1,200 | 249, 0 (10 removed) | sign-off `frozen`, `scripts/eco_count.py` |
| ECO equivalence, scan held off | equivalent | EQUIVALENT (exit 0) | `tools/eco_equivalence.txt` |
| Scan chains | at most 500 (plan 450) | 433 (partition), 438 (ECO partition), 448 (top), all shift | `make scan-sim`, `make eco-checks` |
| SLVT share | at most 32% | 8.8% (partition), 17.4% (top) | `make vt-share` |
| No unknown control output after reset | none | none, both revisions | `make reset-check`, `make eco-checks` |
| Power, func workload at TT | none set | 59.6 mW (partition), 59.5 mW (ECO partition), 490.1 mW (top with partitions), 489.4 mW (ECO top) | sign-off `power` |

All figures come from the runs of one `make signoff` on a clean checkout of
commit 6c65b8f, recorded in `runs/signoff.csv` and excerpted in
`runs/*-signoff.txt`, `runs/own-checks.txt` and `runs/flat-timing.txt`,
unless the last column names another source. The previous `make signoff`
(commit a33c29d) gave the same figures: `runs/signoff.csv` came out of this
run unchanged. The layouts (DEF) are the same, byte for byte, as those that
make builds from this commit in a working tree.

## Size as placed

| Level | Estimate | Synthesized | Placed, without taps and fill | SRAMs |
|---|---|---|---|---|
| `csir_part`, each of eight | 24,000 | 30,244 | 33,989 | 6 |
| `csir_top`, its own cells | 16,000 | 25,441 | 42,611 | 0 |
| Whole block | 208,000 | 267,393 | 314,523 | 48 |

Counts of the base revision from the sign-off runs of `make signoff` at
commit 6c65b8f (the same as at commit a33c29d). The top's synthesis reads the partition's timing view, so it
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
| `make eco-equivalence-record` | copy the build's equivalence summary to `tools/eco_equivalence.txt` and tell whether the verdict changed |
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
