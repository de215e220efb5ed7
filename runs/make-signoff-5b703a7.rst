make signoff at commit 5b703a7: release 1.2
===========================================

One ``make signoff`` on a clean clone of commit 5b703a7, with the locked
limits of release 1.2 beside it (core clock 813.8 ps), rebuilt both levels
of both revisions from the RTL to GDS, ran the sign-off command on each with
``--record``, the project's own checks, the ECO's equivalence proof, the
run reports and the hand-off. Every step passed. The commits after 5b703a7
change documents and records only. The four release runs followed on the
same checkout (``runs/release-runs-5b703a7.txt``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-23)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 01:05, 01:07
     - pass
   * - Top synthesis, layout, GDS
     - 01:07, 01:12
     - pass
   * - Own checks of the base revision
     - 01:12, 01:14
     - pass
   * - ECO bench, layout, equivalence
     - 01:14, 01:20
     - pass (0 cells added, removed, moved or resized; EQUIVALENT)
   * - Own checks of the ECO revision
     - 01:20, 01:21
     - pass
   * - Hand-off
     - 01:21, 01:22
     - pass, 44 files, 0 warnings
   * - Sign-off, ``csir_part`` base
     - 01:07, 01:17
     - SIGNOFF PASS, 28 checks passed
   * - Sign-off, ``csir_top`` base
     - 01:17, 01:42
     - SIGNOFF PASS, 29 checks passed
   * - Sign-off, ``csir_part`` ECO
     - 01:42, 01:52
     - SIGNOFF PASS, 29 checks passed; ``frozen`` keeps the base layers
   * - Sign-off, ``csir_top`` ECO
     - 01:52, 02:15
     - SIGNOFF PASS, 29 checks passed
   * - Run reports (power by kind, worst paths)
     - 02:15, 02:15
     - pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csir_part``
     - ``csir_top``
   * - Setup at SS, hold (base)
     - +19.9 ps, +9.0 ps
     - +2.4 ps, +6.6 ps
   * - Setup at SS, hold (ECO)
     - +17.2 ps, +8.7 ps
     - +2.4 ps, +6.6 ps
   * - Power at TT (base, ECO)
     - 63.43 mW, 63.31 mW
     - 524.69 mW, 523.72 mW (the partitions counted with their own runs)
   * - Static drop (base)
     - 0.42%
     - 0.95%
   * - Synthesized cells
     - 29,219 (ECO 29,282)
     - 27,185
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.7%, 99.1%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - Bench figures
     - ``report_cycles`` 975, ``readout_cycles`` 11
     - the same

The top's worst setup path is the metric port's (``metric_tready`` into
``u_metric_slice.full``, +2.4 ps). Flat timing of both revisions reads
+6.3 ps setup at SS and +6.7 ps hold at FF. The SLVT share is 9.1% in the
partition and 21.6% at the top, the chains hold 437 and 438 flops in the
partition and 475 and 476 at the top, and every spare keeps its master.
The ECO took 204 gates and 10 flops of the pool (1.51 to 10 times each kind
in the pool).

A second build of the same commit in another clean clone gave the same 44
hand-off checksums. The manifest's line with the commit reads
``5b703a7-dirty`` in the first clone, where the sign-off runs had written
``runs/signoff.csv`` before the hand-off, and ``5b703a7`` in the second.

Excerpts: ``runs/*-signoff.txt``, ``runs/own-checks.txt``,
``runs/flat-timing.txt``, ``runs/power-breakdown.txt``,
``runs/worst-paths.txt``, ``runs/handoff-manifest.txt``. The DRC ran on
sampled windows (partition 44 of 216, top 503 of 2512), as every sign-off
run does.
