make signoff at commit a33c29d: both levels, both revisions
==========================================================

One ``make signoff`` on a clean checkout rebuilt both levels of both
revisions from the RTL to GDS and ran the sign-off command, the own checks
and the hand-off views. It followed partition run 10 and ECO run 02.

Steps and times
---------------

The builds and the sign-off runs ran as two lines (``scripts/signoff_all.sh``),
the sign-off runs one at a time, each on every core.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-21)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 05:07, 05:11
     - pass
   * - Top synthesis, layout, GDS
     - 05:11, 05:27
     - pass
   * - Own checks, base (floorplan, scan shift, reset, flat timing, SLVT, clocks)
     - 05:27, 05:32
     - pass
   * - ECO patch, cases and bench
     - 05:32, 05:33
     - pass
   * - ECO layout, count, equivalence
     - 05:33, 05:41
     - pass (249 added, 10 removed, 0 moved; EQUIVALENT)
   * - Own checks, ECO
     - 05:41, 05:43
     - pass
   * - Hand-off views of both revisions
     - 05:43, 05:48
     - pass
   * - Sign-off, ``csir_part`` base
     - 05:11, 05:38
     - SIGNOFF PASS
   * - Sign-off, ``csir_top`` base
     - 05:38, 06:48
     - SIGNOFF FAIL on the pending row alone (below)
   * - Sign-off, ``csir_part`` ECO
     - 06:48, 07:07
     - SIGNOFF PASS
   * - Sign-off, ``csir_top`` ECO
     - 07:07, 08:16
     - SIGNOFF PASS

An earlier ``make signoff`` at commit 1a92524 gave the same builds and the
same partition verdict, and was stopped in the top's run: at 8 cores its DRC
had drawn 149 of 503 windows in 44 minutes. Commit a33c29d gives every
sign-off run all cores.

The top's DRC
-------------

The top's run passed every check but one item of ``drc``::

    FAIL  drc          3 of 4 items passed, 4183 s
            fail pending/rule/M4.S.2: nothing fails under the pending row csir_top:drc:rule/M4.S.2: remove the row
            note: the deck ran on 503 of the die's 2512 windows; --seed draws others

The deck found no marker of any rule that stock blocks don't break; its
list of markers (``drc/violations.txt``, 530,651 lines of stock rules) has
no M4.S.2 line, where the run at commit 127f30a had 16. That list also
shows that this run's windows covered the working copy's pin edge in the
same three partition copies (1, 3 and 6) as that run's: it holds stock-rule
markers within 3 um of the edge in each of them. The one failing item is
the pending row that listed the markers, which the sign-off command wants
removed once nothing fails under it. Commit 0e50a8a removed it. The checkout
was brought forward to that commit, whose only change is ``signoff/pending``,
before the ECO top's run started, so that run read the empty list.
The top's base run was not repeated after that commit: a whole run takes
about an hour. The ECO top's run, with the same top layout and partitions
that differ only by the ECO, passed every check, DRC included.

The partition's DRC samples 44 of its 216 windows. Besides the default
draw of ``make signoff``, three more draws of the same base partition
(``signoff run signoff/csir_part.toml --only drc --seed 11``, 12 and 13, in
a working tree at commit 1a92524 with the same layout) passed.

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
     - 489.4 mW
   * - Static drop, worst rail
     - 0.39%
     - 0.39%
     - 0.895% (VDD), 0.838% (VSS)
     - 0.894% (VDD), 0.836% (VSS)
   * - Clock latency at SS
     - 193 ps
     - 193 ps
     - 751 ps
     - 751 ps
   * - Cells synthesized, placed
     - 30,244, 33,989
     - 30,652, 34,228
     - 25,441, 42,611
     - 25,441, 42,611
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Frozen table
     -
     - 249 added, 10 removed, 0 moved, 467 nets rerouted
     -
     -

Own checks: ``runs/own-checks.txt`` and ``runs/flat-timing.txt``. Flat
timing reads +8.6 ps setup at SS and +8.8 ps hold at FF in the base
revision, +19.3 ps and +8.8 ps in the ECO revision. The worst setup path of
both is the same top input (``precoder_tready`` to the readout register);
its input delay counts from the mean clock arrival of all registers read
flat, which came out 10.7 ps earlier with the ECO partitions. That shift was
not traced further.

Release runs, on the same checkout after these runs and with the figures
that they recorded (``signoff run signoff/csir_part.toml --release``, and
``-D variant=eco``): ``csir_part`` base SIGNOFF PASS (29 checks, the record
among them); ``csir_part`` ECO SIGNOFF PASS (30 checks). The top's release runs were
not run.
