Partition run 11: spare cells, and the rounding ECO as a metal-only change
========================================================================

Release 1.0 had no spare cell, so its rounding ECO added 249 cells on all
layers, one under the limit, and any later fix would have needed a full
mask set. This run adds spare cells to both levels and takes the rounding
change into the partition's spares with metal alone. The outlines, pins,
macros and supply grids are those of 1.0; the die's size still counts the
planned 50 um2 of ECO room as cells, so the floorplan stage gives the same
die. The figures here are the flow's own, from the development runs of this
run; the sign-off's come from the clean ``make signoff`` of release 1.1
(``make-signoff-4e48f45.rst``).

Placement
---------

Spares are added after the first global placement, held while the logic is
placed again around them, and legalized with the rest (``flow/common.tcl``,
``add_spare_group``). The partition has 11 groups of 14 cells on a 5 by 4
grid over the core (the points that fall on rows) and a pool among the
quantizer's ``held`` and ``word`` registers. The registers lie in two
clusters, lane 3 of the held values beside the expander (x about 50 um)
and the rest beside the working copy's pin edge (x about 100 to 118 um), so
the pool is laid in two parts with a share each and at least 5 of each kind.

::

    [flow] spare group pool0: 85 cells and 6 ties in 47.4 84.1 52.7 89.4
    [flow] spare group pool1: ... cells and ... ties in 107.6 94.6 117.3 104.4
    pass  11 spare groups, plan 11
    pass  every pool spare within 6.5 um of a quantizer register, plan 12

The top has 29 groups: 3 by 3 over the west end, 2 by 2 over the east end
and one above and one below each partition in the bands. Its chains hold 448
and 449 flops, under the plan's 450.

Spare flops behind clock gates
------------------------------

The first layout put every spare flop on the clock net of the nearest
register, and the pool's flops on the held values' clock gate. The
sign-off's equivalence check then failed on 19 of them:

::

    ERROR equiv        5 of 6 items passed, 310 s
            error registers: 19 of 6084 registers' next states are undecided:
            spare_g02_sdfhx1_0, spare_g05_sdfhx1_0, spare_g08_sdfhx1_0, ...

A spare flop behind a closed clock gate keeps its state, and no register of
the RTL matches it, so its next state can't be decided. The ten spare flops
on free-running nets passed, since a tied D gives them a constant next
state. Spare flops now take the clock of the nearest register whose clock
runs free, and the base partition's equivalence passes. The ECO moves the
clock pin of each spare flop it takes onto its bit-3 neighbour's leaf,
which the ECO's frozen table lists as its only clock-tree exception.

The ECO's timing
----------------

The ECO synthesizes the patched RTL with its logic mapped onto the spare
kinds alone (199 gates, 8 flops), and assigns each gate to an unused pool
spare by wire length. Each attempt was read at the quantizer's worst path
after the incremental route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst quantizer path at SS
     - Cause read from the path
   * - One pool at the quantizer's cells' centre, array spares allowed
     - −10.9 ps
     - lane 3's held-value cone took array spares 55 um from the pool
   * - Pool in two parts, pool spares only
     - −11.6 ps
     - too few AO22 cells in the lane-3 part, so a cone crossed to the other part and back
   * - Two parts, at least 4 of each kind, cells kept in the part nearest the registers they feed
     - +98 ps
     -
   * - Spare flops on free clocks with hold multiplexers (AO22 on the gate's enable)
     - +110 ps
     - the equivalence search no longer ended; replaced by the clock-pin move
   * - Clock-pin move onto the neighbours' leaves (this release)
     - +193 ps
     -

In the last attempt the ECO adds, removes, moves and resizes no cell:

::

    [flow] cells added 0, removed 0, moved 0, changed 0
    [flow] held to word setup slack 193.0 ps
    [flow] new held bit-2 registers: setup slack 194.3 ps, hold slack 22.4 ps

Equivalence
-----------

The sign-off's gate-level bench passed on the ECO netlist in every run and
seed, the directed case ``quantizer_edges`` (saturation and halves)
included. The project's own equivalence run (eqcheck, the ECO netlist
against the patched RTL with ``scan_en`` and ``test_mode`` at 0) did not end
within 25 minutes on the development runs, where release 1.0's ended within
one; the same job on the base partition's final netlist with its spares
ended within one minute. Naming the eight taken flops as the RTL's registers
in a copy of the netlist, or giving the base synthesis's stages as hints,
did not end it within 10 minutes either. The cause is not found. The result
of the run in ``make signoff`` is in its record.
