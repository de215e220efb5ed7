make signoff at commit 4e48f45: release 1.1, spare cells and the metal-only ECO
===========================================================================

One ``make signoff`` on a clean clone of commit 4e48f45, with the locked
limits beside it, rebuilt both levels of both revisions from the RTL to GDS
on a machine with no earlier build results in the clone, ran the sign-off
command on each with ``--record``, the project's own checks and the hand-off
views. It is the first full build of release 1.1: spare cells at both
levels, and the rounding ECO as a metal-only change on the partition's
spares (run record ``csir_part-11-spare-cells.rst``). The release runs
(``make release``) were not run.

Steps and times
---------------

The builds and the sign-off runs ran as two lines
(``scripts/signoff_all.sh``), the sign-off runs one at a time on all 15
cores. A run of the project's CI on another clone shared the cores from
20:58 to about 21:10, during the top's base sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC, 2026-12-21)
     - Result
   * - Partition synthesis, layout, GDS, views
     - 20:28, 20:30
     - pass
   * - Top synthesis, layout, GDS
     - 20:30, 20:40
     - pass
   * - Own checks, base
     - 20:40, 20:43
     - FAIL: flat timing stopped on a fault of its script (below); the other checks passed
   * - ECO patch, cases and bench
     - 20:43, 20:45
     - pass
   * - ECO layout (on the pool's spares), count
     - 20:45, 20:56
     - pass (0 added, 0 removed, 0 moved, 0 resized)
   * - ECO equivalence (eqcheck)
     - 20:56, 21:44
     - FAIL: INCONCLUSIVE (exit 2), no proof within its budget
   * - Own checks, ECO
     - 21:44, 21:45
     - FAIL: flat timing, as for the base
   * - Hand-off views of both revisions
     - 21:45, 21:47
     - FAIL: the ECO's equivalence summary is missing, since the proof wrote none
   * - Sign-off, ``csir_part`` base
     - 20:31, 20:50
     - SIGNOFF PASS (28 checks)
   * - Sign-off, ``csir_top`` base
     - 20:50, 21:41
     - SIGNOFF PASS (29 checks)
   * - Sign-off, ``csir_part`` ECO
     - 21:41, 22:07
     - SIGNOFF FAIL: 28 checks passed, ``equiv`` failed (below)
   * - Sign-off, ``csir_top`` ECO
     - 22:07, not ended when this record was written
     - see the excerpt ``csir_top-eco-signoff.txt``

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csir_part`` base
     - ``csir_top`` base
   * - Setup at SS
     - +26.0 ps
     - +10.1 ps
   * - Hold at SS and FF
     - +8.2 ps (FF)
     - +7.1 ps (FF)
   * - Power, ``func`` workload at TT
     - 59.56 mW
     - 490.08 mW
   * - Static drop
     - 0.392%
     - 0.895% (VDD), 0.837% (VSS)
   * - Clock latency, skew
     - 192 ps, 17 ps
     - 764 ps, 92 ps
   * - Utilization (cells and macros over the core)
     - 53.3%
     - 69.0%
   * - Cells synthesized, placed
     - 30,244, 34,710
     - 25,233, 43,172
   * - DRC
     - no judged marker in 44 of 216 windows
     - no judged marker in 503 of 2512 windows

The ECO partition's run passed 28 checks and failed ``equiv``. Its
``frozen`` check kept every base layer, the placement, the clock tree (but
the pool's spare flops), pins, pin order, outline and ports, with 0 cells
added, moved, removed or resized and 392 nets rerouted. Setup +26.0 ps and
hold +8.3 ps, as in the base; power 59.45 mW; drop 0.392%; ``gatesim`` ran
every bench run on the ECO netlist, ``quantizer_edges`` included.

``equiv`` compares the routed netlist with ``files.synth``, which was the
ECO synthesis with its logic on the spare kinds. After 25 minutes it left
122 registers undecided, all outside the quantizer (the first
``u_builder.u_expander.x2_imag[0][11]``): their logic in that netlist is
built of other cells than in the base, from which the routed netlist keeps
it. Commit c86ebdd synthesizes the ECO twice, and the sign-off now compares
against the synthesis shaped like the base's, while the cones still come
from the spare-kind netlist. On the same ECO layout (rebuilt by make from
the new commit, byte for byte the same DEF and netlist as the development
build), ``signoff run ... -D variant=eco --only equiv`` passed in 49 s. A
whole run of the ECO partition at that commit has not been made.

Own checks
----------

The flat timing runs of the own-check step stopped on 4,829 spare outputs:
the script took a driver pin with no net for one that it could not find.
Commit 77c340b fixed the script, and the flat runs and the ECO checks were
run again on the same build (``flat-timing.txt``, ``own-checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Scan shift
     - 14 and 22 chains pass
     - 14 chains pass
   * - Reset check
     - 649 samples, no unknown control
     - 649 samples, no unknown control
   * - Flat timing, setup at SS
     - +11.5 ps
     - −11.2 ps, FAIL
   * - Flat timing, hold at FF
     - −2.1 ps, FAIL
     - −2.0 ps, FAIL
   * - SLVT share
     - 7.3% and 18.9%
     -
   * - Spares
     - 622 and 435
     - 207 taken from the pool, at least 1.60 times each kind left in it

The three flat misses are port paths of the top's own logic, into the
reducer (``metric_tready``) and the readout controller (``precoder_tready``).
Paths across a partition's boundary keep +78 ps of setup and +26 ps of hold.
The flat run times an input from the mean clock arrival of every register
that the port reaches, partition registers included, whereas the top's
sign-off, which passes these paths, counts from the top's own registers.
The same reference made the flat setup of 1.0 differ by 11 ps between the
revisions; here it moves by 22 ps, since the ECO partition's views differ.
Neither miss was mended in this build.

Before and after
----------------

Release 1.0 is the ``make signoff`` at commit 6c65b8f
(``make-signoff-6c65b8f.rst``). Cell counts come from the final DEFs, tap
and fill cells left out.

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
     - +10.1 ps, +7.1 ps
   * - Flat setup at SS, hold at FF (base)
     - +8.6 ps, +8.8 ps
     - +11.5 ps, −2.1 ps
   * - Partition cells: registers and latches, clock gates, clock buffers, hold buffers, other logic, spares
     - 6,056, 56, 385, 2,231, 25,261, 0 (33,989)
     - 6,056, 56, 378, 2,275, 25,323, 622 (34,710)
   * - Top cells, the same kinds
     - 9,506, 245, 835, 2,018, 30,007, 0 (42,611)
     - 9,506, 245, 872, 2,195, 29,919, 435 (43,172)
   * - Partition cell area, utilization
     - 5,191.8 um2, 53.0%
     - 5,260.6 um2, 53.3%
   * - Power, partition and top
     - 59.58 mW, 490.13 mW
     - 59.56 mW, 490.08 mW
   * - SLVT share, partition and top
     - 8.8%, 17.4%
     - 7.3%, 18.9%
   * - Longest scan chains, partition and top
     - 433, 448
     - 435, 449

Power by kind
-------------

The partition's base run, from the sign-off's own per-instance table (``make
power-breakdown``; every run's table is in ``power-breakdown.txt``):

::

    Kind                      Instances  Internal  Switching  Leakage   Added   Total
    memories, power.macro_mw                0.000      0.000    0.000  26.000  26.000
    memories, banks                   4    11.925      0.192    0.516          12.632
    memories, working copy            1     5.960      0.040    0.129           6.129
    memories, beam table              1     2.976      0.001    0.129           3.105
    registers                      6083     4.238      0.454    0.011           4.704
    combinational                 28193     1.855      3.001    0.022           4.878
    clock network                   434     0.819      1.281    0.012           2.113
    sum                          301828    27.772      4.970    0.820  26.000  59.562

The sign-off adds ``power.macro_mw`` to each memory's own Liberty power, so
the memories count with both. The top's figure holds the eight partitions'
own totals (8 x 59.56 mW) and 13.4 mW of its own cells.

Worst paths
-----------

The five worst setup and hold paths of each sign-off run and of flat timing
are in ``worst-paths.txt`` (``make worst-paths``). The partition's worst
setup paths lie in the correlator lanes (+26.0 to +29.4 ps), its worst hold
paths in the correlator and the expander (+8.2 to +9.8 ps); the top's lie
on its port paths.

What was not run or not met
---------------------------

- Flat timing: base hold at FF −2.1 ps; ECO setup at SS −11.2 ps and hold
  at FF −2.0 ps, on port paths of the top (above).
- The ECO's own equivalence proof (eqcheck) ended INCONCLUSIVE (exit 2):
  the search used up its share of the 3,600 s budget at 2,871 s, with 36
  registers of the reference left without a partner, among them bits 1 and
  2 of the held values of lane 3 (``held_i[3]``, reference cell ``_6269_``):
  bit 2 is one of the eight registers that the ECO takes from the spares,
  and bit 1 has no register in either netlist. Development runs with
  the base synthesis's stages as hints, with the taken spare flops named as
  the RTL's registers, and with the unused spare gates left out of the
  netlist copy ended no sooner. A rerun after commit c86ebdd, with its
  synthesis shaped like the base's as hints, also ended INCONCLUSIVE, at
  3,001 s. The cause is not found.
- The hand-off stopped on the missing equivalence summary, so its manifest
  and the test that two builds give the same checksums were not done for
  1.1.
- The ECO partition's whole sign-off run failed on ``equiv`` (above); the
  fix passed ``equiv`` alone, and a whole run with it is still to be made.
- The ECO top's run had passed 26 checks and was in its drc check when this record was written (23:16 UTC); its verdict is not known.
- The release runs were not run.
- ``runs/csir_top-eco-signoff.txt`` is an excerpt of the ECO top's run in
  progress, and the ``csir_top-eco`` rows of ``runs/signoff.csv`` still
  hold 1.0's figures.
