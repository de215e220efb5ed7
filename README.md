# Krennerite-CSIR

The Enhanced Type II CSI reconstructor and pairing correlator of an FDD
massive-MIMO baseband SoC. From 32-port CSI reports it rebuilds the rank-1
and rank-2 precoders of up to 24 resident user-layers over 40 frequency
units, and scores every new layer against every other resident for
co-scheduling. It is built in ASAP7 as a top level, `csir_top`, that holds
eight hardened copies of one partition, `csir_part`, each with six SRAM
macros. Release 1.1 is signed off at 1105.92 MHz, and releases 1.2 and 1.3
at 1228.8 MHz. Two revisions are delivered: the base revision,
and an ECO revision in which the precoder quantizers round to nearest with
saturation instead of truncating.

![The routed partition](runs/csir_part-layout.png)

## Status

**Release 1.3 is signed off at 1228.8 MHz (813.8 ps) in `make signoff` at
both levels in both revisions, and all four release runs pass on the same
checkout.** Release 1.3 mends the top of release 1.2: a core reset of any
length now resets the whole strip together, the configuration crossing keeps
its handshakes across a reset of either domain and opens the ports only on a
replay of the current registers, and the top's supply grid ends on M7, its
highest layer, with its supply pins there. The partition is that of 1.2.
One `make signoff` on a clean clone of commit 0e5124c, with the locked
limits beside it, rebuilt both levels of both revisions from the RTL to GDS,
ran the sign-off command on each with `--record`, the project's own checks,
the ECO's equivalence proof and the hand-off (record
`runs/make-signoff-0e5124c.rst`):

| Level, revision | `make signoff` (`--record`) | Release run (`--release`) |
|---|---|---|
| `csir_part`, base | SIGNOFF PASS (28 checks passed) | SIGNOFF PASS (29 checks passed, record 17 of 17) |
| `csir_top`, base | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_part`, ECO | SIGNOFF PASS (29 checks passed; `frozen` keeps the base layers) | SIGNOFF PASS (30 checks passed, record 17 of 17) |
| `csir_top`, ECO | SIGNOFF PASS (29 checks passed) | SIGNOFF PASS (30 checks passed, record 17 of 17) |

The own checks pass on both revisions (floorplan, scan shift through every
chain, four-state reset, stream ports, resets and crossings at the ports,
flat timing, SLVT share, clock report, spare use). The hand-off
holds 44 files with no warning; a second clean clone rebuilt 35 of them
with the same checksums (its top views and ECO top GDS were not rebuilt).
`signoff/pending` lists no open item. The release runs' verdicts, goals and
record lines are in `runs/release-runs-0e5124c.txt`.

What changed from 1.2 (run record `runs/15-reset-and-supply.rst`):
- Both ends of the strip hold the synchronized core reset for 16 cycles,
  so a pulse shorter than a clock period no longer lets the far partitions
  finish a dropped pass and readout into a restarted west and east end.
- The replay and error-count handshakes take only the APB reset, their held
  data change only when a request is raised, and after a core reset the
  core opens its ports only on a replay sampled after it asked for one. A
  review of this change found two narrow races (design review, C1 and C2),
  which are fixed and have scenarios in the testbench.
- `make reset-ports-check`, a directed testbench of resets and crossings at
  the ports, fails on the RTL of 1.2 and passes on 1.3; CI runs it.
- The top's grid has no M8 or M9: its M7 straps are the supply pins, which
  the limits now hold to M7 (`top_supply_layer`). The static drop at the
  top fell from 0.95% to 0.61%.

Thin margins and weaknesses:
- The top's worst setup path keeps +10.5 ps at SS and its hold +8.0 ps.
  Earlier draws of nearly the same flow varied by about 6 ps on the metric
  port (run record 14).
- No bench case reaches the worst lead of 17 cycles between the
  expander's last word and the pass's first read (`doc/verification.rst`).
- The reset and crossing testbench runs on the base RTL only, and the
  crossing's ordering rests on the specified clocks (`doc/verification.rst`).
  It does not measure a register write that completes at the first edge
  after an APB reset at which `apb_pready` is high; the interface
  specification's bounds for that case come from counting the crossing's
  cycles (its section APB registers).
- The sign-off's mutant check leaves one mutant of the new crossing alive
  (`core_ready` set on any replay after a core reset), since no sign-off
  bench case resets the core at that moment and all twelve runs are taken.
  `make reset-ports-check` catches it (scenario `release_at_replay`).
- The top's synthesis takes the partition as its Liberty view only if that
  view exists when make reads its rules, so one make call that builds both
  levels from nothing synthesizes the top against a bare box and gives
  another netlist. `make signoff` builds the levels in separate calls.
- `designs/*.eco.json` are written by `scripts/eco_designs.py` and
  committed; nothing checks that they follow the base descriptions, which
  is how the first `make signoff` of 1.3 (dcc192d) failed its ECO top.

Releases 1.2 and 1.1 below stay signed off and buildable from their commits
(`doc/releases.rst`). No script or patch of an ECO or metal change is left
over from them: the rounding ECO of the partition serves every release.

### Release 1.2

Release 1.2 is signed off at 813.8 ps at design commit 5b703a7, in
`make signoff` and in the four release runs on the same checkout (record
`runs/make-signoff-5b703a7.rst`, `runs/release-runs-5b703a7.txt`). Its top
has the core reset and crossing faults that 1.3 mends, and supply straps on
M8 and M9 above the top's layer budget.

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
now hold release 1.3's). Release 1.0 (design
commit 6c65b8f, records commit 8abb3e6) stays buildable from its commit.

The four release runs ran one after another on the checkout of that
`make signoff`; their verdicts, goals and record lines are in
`runs/release-runs-dfc6cfb.txt`. No item of the sign-off command's checks is
open or pending in release 1.1.

Open outside the sign-off command's checks, in every release:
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

The figures below are those of release 1.3 at 813.8 ps, from `make signoff`
at commit 0e5124c; those of releases 1.1 and 1.2 are in `doc/releases.rst`.

| Target | Limit | Result | From |
|---|---|---|---|
| Bench, twelve runs, RTL and netlists | pass | pass at both levels in both revisions, the ECO netlist's directed case quantizer_edges included | sign-off `bench`, `gatesim` |
| `report_cycles` (workload) | at most 1,000 | 975 | sign-off `goals` |
| `readout_cycles` (workload) | at most 14 | 11 | sign-off `goals` |
| Line and branch coverage | 90% | 99.7% and 99.1% (top), 99.8% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (top); 29 of 30, 18 of 20 (partition) | sign-off `mutants` |
| Setup at SS, 0.8138 ns | 0 or more | +19.9 ps (partition), +10.5 ps (top); ECO: +17.2 ps (partition), +10.5 ps (top) | sign-off `slack` |
| Hold at SS and FF | 0 or more | +9.0 ps (partition), +8.0 ps (top); ECO: +8.7 ps (partition), +8.0 ps (top) | sign-off `slack` |
| Flat timing, both levels together | 0 or more | +13.0 ps setup at SS, +8.0 ps hold at FF, in both revisions | `make flat-timing`, `make eco-checks` |
| Static drop, partition | 1.5% | 0.42% in both revisions | sign-off `ir` |
| Static drop, top | 1.5% | 0.61% (VDD) and 0.53% (VSS), base; 0.61% and 0.53%, ECO | sign-off `ir` |
| Layers, signal and supply | M1 to M6 (partition), M1 to M7 (top) | partition: signals M2 to M6, supply pins on M6; top: signals M2 to M7, supply grid and pins up to M7, nothing on M8 or M9 | sign-off `routing` (`top_layer`, `top_supply_layer`), `make check-floorplan` |
| DRC and LVS | no class beyond a stock block's, clean | no judged marker at either level (partition 44 of 216 windows, top 503 of 2512); LVS pass at both levels, in both revisions | sign-off `drc`, `lvs` |
| Die area | 19,500 to 19,750 um2 (partition), 244,000 to 246,500 um2 (top) | 19,634 and 245,236 um2 | sign-off `goals` |
| Quantizer stage slack at SS (base) | 250 ps or more | +347.7 ps (registered sums +117.2 ps against their 90 ps) | partition final report (flow) |
| ECO cells added, moved (metal-only) | at most 250, 1,200; goal 0, 0 | 0 added, 0 moved, 0 removed, 0 resized; frozen keeps the base layers (pass) | sign-off `frozen`, `scripts/eco_count.py` |
| ECO equivalence, scan held off | equivalent | EQUIVALENT (exit 0) | `make eco-equivalence` |
| Spare cells | about 1.5 to 2% of each level | 679 (partition, 2.0% of its cells), 435 (top) | `make spare-use` |
| ECO spares, pool against need | 1.5 times each kind | pass, the ECO took 204 gates and 10 flops of the pool, which holds 1.51 to 10 times each kind taken | `make spare-use-eco` |
| Scan chains | at most 500 (plan 450, top 480) | 437 and 438 (partition, both revisions), 476 and 477 (top), all shift | `make scan-sim`, `make eco-checks` |
| SLVT share | at most 32% | 9.1% (partition), 17.0% (top) | `make vt-share` |
| No unknown control output after reset | none | none, both revisions | `make reset-check`, `make eco-checks` |
| Resets of either domain, crossings, at the ports | interface specification, Resets and APB registers | 266 checks pass in both simulators, and the late-synchronizer run (base RTL) | `make reset-ports-check` |
| Hand-off repeats | same checksums from two builds, no warning | 44 files, 0 warnings; 35 rebuilt in a second clone with the same checksums, 9 (top views, ECO top GDS) not rebuilt there | `make handoff` in two clones |
| Power, func workload at TT | none set | 63.43 mW (partition), 63.31 mW (ECO partition), 523.87 mW (top with partitions), 522.91 mW (ECO top) | sign-off `power` |

All figures come from the runs of one `make signoff` on a clean checkout of
commit 0e5124c, recorded in `runs/signoff.csv` and excerpted in `runs/`,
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
| `csir_top`, its own cells | 16,000 | 26,932 | 43,611 | 435 | 0 |
| Whole block | 208,000 | 260,684 | 306,819 | 5,867 | 48 |

Counts of the base revision from the sign-off runs of `make signoff` at
commit 0e5124c and from the final DEFs (`make spare-use`). Spares are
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
directed testbench of resets and crossings (`make reset-ports-check`), the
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
| `make check-floorplan scan-sim reset-check stream-check reset-ports-check flat-timing vt-share clock-report` | the project's own checks (`doc/checks.rst`); `make eco-checks` for the ECO revision |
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
