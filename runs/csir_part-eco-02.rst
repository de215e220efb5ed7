ECO run 02: the rounding quantizer on the re-laid partition
===========================================================

Partition run 10 moved the working copy by 1.026 um and laid the base
partition out again, so the ECO of run 01 was taken in again, unchanged in
its scripts, on the new base (``make eco-layout eco-equivalence`` in the
clean ``make signoff`` at commit 1a92524). The patched RTL synthesizes to
the same 30,652 cells as in run 01; only the base it lands on differs.

::

    eco_cones: 241 cells and 8 registers to add, 137 signals taken from the base
    [flow] removed 10 base cells that drove only the old D pins
    [flow] cells added 249, removed 10, moved 0
    ECO COUNT PASS: 249 added (at most 250), 10 removed, 0 moved (at most 1200)

The removed cells are the ten inverters in front of the word flops. On the
re-laid base no hold buffer sat on the old D cones (run 01 removed 34 there
too), so the frozen table of ``signoff/csir_part.eco.toml`` now lists the
10 inverters and the 8 new flops.

The eight new flops again use the clock leaves of the held values' input
clock gate (``u_builder.u_quantizer._0066_``) and join the chain that passes
nearest:

::

    [flow] scan chains before: 432 433 432 433 432 433 433 432 433 432 433 432 433 433
    [flow] scan chains after:  432 433 432 434 433 433 433 432 433 438 433 432 433 433

Chain 9 takes six of them and grows to 438 flops, against the limit of 450.

.. list-table:: The flow's timing on extracted wires, SS and FF read together
   :header-rows: 1

   * - Figure
     - Base (run 10)
     - ECO
   * - Worst setup slack at SS
     - +28.5 ps
     - +28.5 ps
   * - Worst hold slack
     - +9.2 ps
     - +9.2 ps
   * - Held to word, setup at SS
     -
     - +228.6 ps
   * - Quantizer's worst path at SS (the flow's bound, 250 ps)
     - +265.3 ps
     - +201.4 ps
   * - New registers, setup and hold
     -
     - +203.7 ps, +30.8 ps

The router went from 78 violations in its first pass to none in its sixth, with
no antenna violation. The quantizer's worst path misses the flow's 250 ps
bound, which only reserves room for this ECO, by 49 ps, and meets the clock
with 201 ps to spare.

Equivalence of the ECO netlist with the patched RTL, with ``scan_en`` and
``test_mode`` at 0: EQUIVALENT, exit 0 (``tools/eco_equivalence.txt``, same
clean run). The scan shift simulation of the ECO database passed on all 14
chains, the reset check on the patched RTL passed, and flat timing of the
top with eight ECO partitions passed (``runs/own-checks.txt``,
``runs/flat-timing.txt``).

Sign-off figures of the ECO revision are in ``runs/csir_part-eco-signoff.txt``,
``runs/csir_top-eco-signoff.txt`` and the README.
