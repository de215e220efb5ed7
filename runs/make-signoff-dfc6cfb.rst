make signoff at commit dfc6cfb: release 1.1
===========================================

One ``make signoff`` on a clean clone of commit dfc6cfb, with the locked
limits beside it, rebuilt both levels of both revisions from the RTL to GDS
on a machine with no earlier build results in the clone, ran the sign-off
command on each with ``--record``, the project's own checks, the ECO's
equivalence proof, the hand-off and the run reports. A second clone of the
same commit rebuilt the layouts, the ECO and the hand-off without the
sign-off runs, to compare the hand-off's checksums.

Two earlier attempts, at other commits, were stopped, and each fault mended at
its cause before the next:

- commit 8929545: the ECO's proof stopped at once (``cp: cannot stat
  build/eco/csir_part/stages``), since no rule built the ECO synthesis whose
  stages it takes as hints; nor did anything build the ECO partition's
  ``files.synth`` for its sign-off. Commits c5d4f19 and 1b73e3d add the
  dependencies.
- commit 1b73e3d: the top's sign-off failed ``electrical`` on two pins over
  the slew limit; commit dfc6cfb keeps a slew margin in the top's design
  repairs (run record ``csir_top-09-port-margin-and-slew.rst``).

Steps and times
---------------

The builds and the sign-off runs ran as two lines
(``scripts/signoff_all.sh``), the sign-off runs one at a time on all 15
cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-22)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 01:28, 01:31
     - pass
   * - Top synthesis, layout, GDS
     - 01:31, 01:42
     - pass
   * - Own checks, base
     - 01:42, 01:45
     - pass (``own-checks.txt``, ``flat-timing.txt``)
   * - ECO patch, cases and bench
     - 01:45, 01:47
     - pass
   * - ECO syntheses, layout (on the pool's spares), count
     - 01:47, 01:53
     - pass (0 added, 0 removed, 0 moved, 0 resized)
   * - ECO equivalence (eqcheck)
     - 01:53, 01:54
     - EQUIVALENT (exit 0), 28.7 s of search
   * - Own checks, ECO
     - 01:54, 01:56
     - pass
   * - Hand-off of both revisions
     - 01:56, 01:59
     - pass: 44 files, 0 warnings
   * - Sign-off, ``csir_part`` base
     - 01:32, 01:51
     - SIGNOFF PASS (28 checks)
   * - Sign-off, ``csir_top`` base
     - 01:51, 02:50
     - SIGNOFF PASS (29 checks)
   * - Sign-off, ``csir_part`` ECO
     - 02:50, 03:10
     - SIGNOFF PASS (29 checks)
   * - Sign-off, ``csir_top`` ECO
     - 03:10, 04:06
     - SIGNOFF PASS (29 checks)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csir_part`` base
     - ``csir_top`` base
     - ``csir_part`` ECO
     - ``csir_top`` ECO
   * - Setup at SS
     - +26.0 ps
     - +23.3 ps
     - +26.0 ps
     - +23.3 ps
   * - Hold at SS and FF
     - +8.2 ps
     - +8.1 ps
     - +8.3 ps
     - +8.1 ps
   * - Power, ``func`` workload at TT
     - 59.56 mW
     - 490.02 mW
     - 59.45 mW
     - 489.17 mW
   * - Static drop, VDD and VSS
     - 0.390%, 0.392%
     - 0.895%, 0.837%
     - 0.390%, 0.392%
     - 0.893%, 0.836%
   * - Clock latency at SS, skew
     - 192 ps, 17 ps
     - 745 ps, 91 ps
     - 192 ps, 17 ps
     - 745 ps, 91 ps
   * - Cells synthesized, placed
     - 30,244, 34,710
     - 25,456, 43,039
     - 30,652, 34,710
     - 25,456, 43,039
   * - DRC
     - no judged marker in 44 of 216 windows
     - no judged marker in 503 of 2512 windows
     - no judged marker in 44 of 216 windows
     - no judged marker in 503 of 2512 windows

The ECO partition's ``frozen`` check passed all eight items: ports, pins,
pin order, outline, placement, base layers and clock tree (but the pool's
spare flops, listed with their reason) show 0 changes, and no exception
names nothing; the goals read 0 cells added, moved and removed, with 392
nets rerouted. Its ``equiv`` proved 6,082 of 6,082 registers and 164 of 164
outputs equal to the ECO synthesis shaped like the base's, and ``gatesim``
ran the twelve bench runs on both netlists, ``quantizer_edges`` included.
The partition's base layout is byte for byte that of ``make signoff`` at
4e48f45 (the same DEF), so its figures repeat.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Floorplan (partition and top)
     - pass
     - (the base's)
   * - Scan shift
     - 14 and 22 chains pass
     - 14 chains pass
   * - Reset check
     - 649 samples, no unknown control
     - 649 samples, no unknown control
   * - Flat timing, setup at SS
     - +13.8 ps
     - +16.5 ps
   * - Flat timing, hold at FF
     - +8.1 ps
     - +8.2 ps
   * - SLVT share
     - 7.3% and 18.1%
     -
   * - Spares
     - 622 and 435
     - 207 taken from the pool, at least 1.60 times each kind left in it

Flat timing reads the wires before the constraints, so that its port
reference is the mean clock arrival of the routed tree (run record
``csir_top-09-port-margin-and-slew.rst``). Paths across a partition's
boundary keep +71.9 ps of setup and +25.4 ps of hold.

ECO equivalence
---------------

``make eco-equivalence`` proved the routed ECO netlist equal to the patched
RTL, with ``scan_en`` and ``test_mode`` at 0, from a reset of three cycles,
registers free (mode replace): EQUIVALENT (exit 0), the certificate accepted
by the checker, after 28.7 s of search on 4 threads. The proof's copy of the
netlist gives the eight spare flops that hold the new registers the names of
those registers, from ``spare_assignment.txt``; cells and nets are
unchanged. Its hints are the ECO synthesis' stages alone. In release 1.1's
first build the same proof, with the spares under their own names and the
base's stages among the hints, ended INCONCLUSIVE twice at about 3,000 s.
``tools/eco_equivalence.txt`` holds this summary (``make
eco-equivalence-record``).

Hand-off
--------

``make handoff`` wrote 44 files with a manifest free of warnings
(``handoff-manifest.txt``). The second clone of dfc6cfb built the same
files and a byte-identical manifest (sha256 121af67e…a80f for both), so
every checksum, GDS files included, repeats between two builds of one
commit.

Before and after
----------------

Release 1.0 is the ``make signoff`` at commit 6c65b8f
(``make-signoff-6c65b8f.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Partition setup, hold (sign-off)
     - +32.1 ps, +9.1 ps
     - +26.0 ps, +8.2 ps
   * - Top setup, hold (sign-off)
     - +20.6 ps, +7.7 ps
     - +23.3 ps, +8.1 ps
   * - Flat setup at SS, hold at FF (base)
     - +8.6 ps, +8.8 ps (constraints read before the wires)
     - +13.8 ps, +8.1 ps
   * - Partition cells placed, spares among them
     - 33,989, 0
     - 34,710, 622
   * - Top cells placed, spares among them
     - 42,611, 0
     - 43,039, 435
   * - Top hold buffers (``scripts/cell_kinds.py``)
     - 2,018
     - 1,977
   * - Partition cell area, utilization
     - 5,191.8 um2, 53.0%
     - 5,260.6 um2, 53.3%
   * - Power, partition and top
     - 59.58 mW, 490.13 mW
     - 59.56 mW, 490.02 mW
   * - SLVT share, partition and top
     - 8.8%, 17.4%
     - 7.3%, 18.1%
   * - Longest scan chains, partition and top
     - 433, 448
     - 435, 449
   * - ECO cells added, removed, moved
     - 249, 10, 0 (all layers)
     - 0, 0, 0 (metal only, 392 nets rerouted)

Power by kind and worst paths
-----------------------------

``power-breakdown.txt`` and ``worst-paths.txt`` (``make power-breakdown``,
``make worst-paths``) come from this build's sign-off tables. The partition's worst setup paths lie in the correlator lanes (+26.0 to +29.4 ps) and its worst hold paths in the correlator and the expander (+8.2 to +9.8 ps), in both revisions. The top's worst setup paths are its port paths from ``precoder_tready`` and ``metric_tready`` (+23.3 to +26.1 ps), its worst hold paths lie in a south spine stage and the reducer (+8.1 to +8.4 ps). The ECO top's power is 489.17 mW: the eight ECO partitions' 59.45 mW each, and the top's own cells as in the base.

Release runs
------------

After ``make signoff``, the four release runs (``signoff run
signoff/LEVEL.toml -D variant=VARIANT --release -j 15``, the commands of
``make release``) ran one at a time on the same checkout and build:

- ``csir_part`` base: SIGNOFF PASS (29 checks passed, record 17 of 17)
- ``csir_part`` ECO: SIGNOFF PASS (30 checks passed, record 17 of 17)
- ``csir_top`` base: SIGNOFF PASS (30 checks passed, record 17 of 17)
- ``csir_top`` ECO: SIGNOFF PASS (30 checks passed, record 17 of 17)

Each record check compared the run's 17 figures with ``runs/signoff.csv``.
The top's levels check passed in both revisions; at the partition it does
not apply. The top's runs took about 50 minutes each, about half
of it in DRC. Excerpts: ``release-runs-dfc6cfb.txt``.

What was not run or not met
---------------------------

- The memories have typical-only views, so every figure that rests on them is an estimate, as in 1.0.
- The sign-off DRC drew 44 of 216 windows (partition) and 503 of 2512 (top).
