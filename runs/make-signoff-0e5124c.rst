make signoff at commit 0e5124c: release 1.3
===========================================

One ``make signoff`` on a clean clone of commit 0e5124c, with the locked
limits of release 1.3 beside it (core clock 813.8 ps, supply layers held to
M6 and M7), rebuilt both levels of both revisions from the RTL to GDS, ran
the sign-off command on each with ``--record``, the project's own checks,
the ECO's equivalence proof, the run reports and the hand-off. Every step
passed. The commits after 0e5124c change tests, documents and records only.
The four release runs followed on the same checkout
(``runs/release-runs-0e5124c.txt``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-23)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 13:03, 13:05
     - pass
   * - Top synthesis, layout, GDS
     - 13:05, 13:09
     - pass
   * - Own checks of the base revision
     - 13:09, 13:11
     - pass (``make reset-ports-check`` with 260 checks; the two crossing-race scenarios came later)
   * - ECO bench, layout, equivalence
     - 13:11, 13:16
     - pass (0 cells added, removed, moved or resized; EQUIVALENT)
   * - Own checks of the ECO revision
     - 13:16, 13:17
     - pass
   * - Hand-off
     - 13:17, 13:17
     - pass, 44 files, 0 warnings
   * - Sign-off, ``csir_part`` base
     - 13:05, 13:13
     - SIGNOFF PASS, 28 checks passed
   * - Sign-off, ``csir_top`` base
     - 13:13, 13:35
     - SIGNOFF PASS, 29 checks passed
   * - Sign-off, ``csir_part`` ECO
     - 13:35, 13:44
     - SIGNOFF PASS, 29 checks passed; ``frozen`` keeps the base layers
   * - Sign-off, ``csir_top`` ECO
     - 13:44, 14:06
     - SIGNOFF PASS, 29 checks passed
   * - Run reports (power by kind, worst paths)
     - 14:06, 14:06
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
     - +10.5 ps, +8.0 ps
   * - Setup at SS, hold (ECO)
     - +17.2 ps, +8.7 ps
     - +10.5 ps, +8.0 ps
   * - Power at TT (base, ECO)
     - 63.43 mW, 63.31 mW
     - 523.87 mW, 522.91 mW (the partitions counted with their own runs)
   * - Static drop (base), VDD and VSS
     - 0.42%, 0.42%
     - 0.61%, 0.53% (fed over the 275 M7 pin straps of each net)
   * - Synthesized cells
     - 29,219 (ECO 29,282)
     - 26,932
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.7%, 99.1%
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - Flat timing, setup at SS and hold at FF (base and ECO)
     - 
     - +13.0 ps, +8.0 ps
   * - SLVT share
     - 9.1%
     - 17.0%
   * - Scan chains
     - 437 and 438
     - 476 and 477

Excerpts: ``runs/csir_part-signoff.txt``, ``runs/csir_top-signoff.txt``,
``runs/csir_part-eco-signoff.txt``, ``runs/csir_top-eco-signoff.txt``,
``runs/own-checks.txt``, ``runs/flat-timing.txt``,
``runs/power-breakdown.txt``, ``runs/worst-paths.txt`` and
``runs/handoff-manifest.txt``. ``runs/signoff.csv`` holds the figures that
the release runs compare with.

The top's mutant check left one mutant of the new crossing alive
(``core_ready`` set on any replay after a core reset), which ``make
reset-ports-check`` catches (verification notes, Coverage and mutants).

The hand-off holds 44 files with no warning (``runs/handoff-manifest.txt``).
A second clean clone of 0e5124c rebuilt the levels and gave 35 of the 44
files with the same checksums, among them the base top's GDS, netlist and
SPEF and every partition file. Its top views and ECO top GDS were not
rebuilt: the ECO top's GDS merge there was killed while the release runs
shared the machine, and was not run again. A first attempt in that clone
built the top in the same make call as the partition, so the top's
synthesis found no partition view when make read its rules and took the
partition as a bare box, which gave another netlist. ``make signoff`` builds
the levels in separate calls and is not affected.
