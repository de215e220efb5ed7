make signoff at commit 6c65b8f: both levels, both revisions, and release runs
============================================================================

One ``make signoff`` on a clean checkout of commit 6c65b8f rebuilt both
levels of both revisions from the RTL to GDS on a machine with no earlier
build results, ran the sign-off command on each with ``--record``, the own
checks and the hand-off views. The four release runs followed on the same
checkout. The layouts are those of the previous ``make signoff`` (commit
a33c29d, ``make-signoff-a33c29d.rst``); commits since then changed the
pending list, documents and run records only.

Steps and times
---------------

The builds and the sign-off runs ran as two lines (``scripts/signoff_all.sh``),
the sign-off runs one at a time, each on all 15 cores. The release runs
followed one after another, as ``make release`` runs them (the top's first).
A run of the project's CI on another clone shared the cores from 12:47 to
about 13:00, during the top's base release run.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-21)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 10:23, 10:26
     - pass
   * - Top synthesis, layout, GDS
     - 10:26, 10:33
     - pass
   * - Own checks, base (floorplan, scan shift, reset, flat timing, SLVT, clocks)
     - 10:33, 10:36
     - pass
   * - ECO patch, cases and bench
     - 10:36, 10:37
     - pass
   * - ECO layout, count, equivalence
     - 10:37, 10:42
     - pass (249 added, 10 removed, 0 moved; EQUIVALENT)
   * - Own checks, ECO
     - 10:42, 10:43
     - pass
   * - Hand-off views of both revisions
     - 10:43, 10:45
     - pass
   * - Sign-off, ``csir_part`` base
     - 10:26, 10:41
     - SIGNOFF PASS (27 checks)
   * - Sign-off, ``csir_top`` base
     - 10:41, 11:28
     - SIGNOFF PASS (28 checks)
   * - Sign-off, ``csir_part`` ECO
     - 11:28, 11:45
     - SIGNOFF PASS (28 checks)
   * - Sign-off, ``csir_top`` ECO
     - 11:45, 12:45
     - SIGNOFF PASS (29 checks)
   * - Release run, ``csir_top`` base
     - 12:45, 13:50
     - SIGNOFF PASS (30 checks, lock and record among them)
   * - Release run, ``csir_top`` ECO
     - 13:50, 14:50
     - SIGNOFF PASS (30 checks)
   * - Release run, ``csir_part`` base
     - 14:50, 15:11
     - SIGNOFF PASS (29 checks)
   * - Release run, ``csir_part`` ECO
     - 15:11, 15:33
     - SIGNOFF PASS (30 checks)

Every figure that the four runs recorded equals the one in ``runs/signoff.csv``
from the run at commit a33c29d: the file came out unchanged, byte for byte.
The ECO equivalence result (``tools/eco_equivalence.txt``) is the same
verdict with the new run's time stamps.

The lock check
--------------

The sign-off command compares the locked limits with a copy that it looks
for beside the project's folder. The checkout was made without that copy,
so the ``lock`` check of the first three runs had nothing to compare (N/A,
"nothing was compared"); the copy was put beside the checkout during the
ECO partition's run. ``signoff lock`` then gave LOCK PASS (0 of 2 locked
files missing or changed), and the ECO top's run and the four release runs
passed ``lock``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``csir_part`` base
     - ``csir_part`` ECO
     - ``csir_top`` base
     - ``csir_top`` ECO
   * - Setup at SS
     - +32.1 ps
     - +32.1 ps
     - +20.6 ps
     - +20.6 ps
   * - Hold (worst of SS and FF)
     - +9.1 ps
     - +9.1 ps
     - +7.7 ps
     - +7.7 ps
   * - Power at TT
     - 59.58 mW
     - 59.49 mW
     - 490.13 mW
     - 489.42 mW
   * - Static drop, worst rail
     - 0.39%
     - 0.39%
     - 0.895% (VDD), 0.838% (VSS)
     - 0.894% (VDD), 0.836% (VSS)
   * - Clock latency at SS, skew
     - 193 ps
     - 193 ps
     - 751 ps, 90 ps
     - 751 ps, 90 ps
   * - Cells synthesized, placed
     - 30,244, 33,989
     - 30,652, 34,228
     - 25,441, 42,611
     - 25,441, 42,611
   * - DRC
     - no judged marker (44 of 216 windows)
     - no judged marker (44 of 216 windows)
     - no judged marker (503 of 2512 windows)
     - no judged marker (503 of 2512 windows)
   * - Frozen table
     -
     - 249 added, 10 removed, 0 moved
     -
     -

Own checks (``runs/own-checks.txt``, ``runs/flat-timing.txt``): scan shift
through 14 and 22 chains, the four-state reset check (649 samples, no
unknown control), flat timing +8.6 ps setup at SS and +8.8 ps hold at FF
(base) and +19.3 ps and +8.8 ps (ECO), SLVT 8.8% and 17.4%: the same as at
commit a33c29d.

Release runs
------------

Each release run compares its figures with those that the ``--record`` run
wrote into ``runs/signoff.csv`` on the same checkout, and allows nothing
open. All four passed; their ``lock``, ``drc``, ``record`` lines and
verdicts are appended to the excerpts ``csir_part-signoff.txt``,
``csir_part-eco-signoff.txt``, ``csir_top-signoff.txt`` and
``csir_top-eco-signoff.txt``.
