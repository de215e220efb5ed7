Partition layout
================

The partition ``csir_part`` is laid out once, as a block with its own
power grid, clock tree and scan chains, and the top places eight copies of
it. Its six memories stand in three columns, with the logic in two regions
between them. The layout runs from the synthesized netlist to a routed
database, a GDS and the views that the top reads. Each stage is a make
target and runs again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Results in ``build/csir_part/``
   * - ``make part-floorplan``
     - ``flow/csir_part/floorplan.tcl``, ``pdn.tcl``
     - ``2_floorplan.odb``
   * - ``make part-place``
     - ``place.tcl``
     - ``3_place.odb``, ``3_place.def``, ``3_place.rpt``
   * - ``make part-cts``
     - ``cts.tcl``, ``clock.tcl``
     - ``4_cts.odb``, ``4_cts.rpt``
   * - ``make part-route``
     - ``route.tcl``
     - ``5_route.odb``, ``5_global.rpt``, ``5_route_drc.rpt``, ``5_route_congestion.rpt``
   * - ``make part-final``
     - ``final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final_ss.spef``, ``6_final_tt.spef``, ``6_final_ff.spef``
   * - ``make part-gds``
     - ``gds.py``
     - ``6_final.gds``
   * - ``make part-views``
     - ``views.tcl``
     - ``csir_part.lef``, ``csir_part_ss.lib``, ``csir_part_tt.lib``, ``csir_part_ff.lib``, with the netlist and SPEF above

Every stage runs with 8 threads. The views come from the furthest stage that
has been built, or from the final stage when the same make run builds it
(``make part-final part-views`` or ``make part-gds part-views``). Before the
partition is routed you can give the top early views with ``make part-views
PART_VIEW_STAGE=3_place``.

Floorplan
---------

The floorplan script sizes the die from the standard-cell area of the
netlist that it reads, so the die follows the netlist. The cells grow on the
way to the routed layout, and the growth was measured on the last runs of
this layout. Placement swaps each flop for a scan flop and repairs the
netlist. The clock tree, the hold repair after it and the hold repair on the
global routes add the rest. The quantizer's ECO room, which the spare
pool now takes, counts as cells, and utilization counts the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cell area of the netlist
     - 4,399 um2
     - the netlist, 30,250 cells
   * - Growth in placement
     - 1.13
     - 4,399 to 4,938 and 4,959 um2 on two runs
   * - Growth from the tree and hold repair
     - 1.05
     - 4,938 to 5,203 um2
   * - ECO room
     - 50 um2
     - 250 cells of 0.2 um2, kept in the sizing; the spares take 67 um2
   * - Planned cell area
     - 5,269 um2
     - 
   * - Macro area
     - 4,494 um2
     - one 256x128, four 256x64, one regfile 128x64
   * - Utilization
     - 53%
     - cells, taps and macros over the core
   * - Core area
     - 18,417 um2
     - (5,269 + 4,494) / 0.53
   * - Core margin
     - 2.16 um
     - puts the macros on rows and M4 tracks
   * - Die
     - 171.504 x 114.480 um
     - 3:2, width on 0.432 um, height on 0.54 um

The width is solved from the core area and the 3:2 aspect with the margin
on every side, then snapped. A width on 0.432 um keeps the sites and the M4
and M5 tracks in step wherever the top places a copy. If the netlist
changes, the die follows without an edit. If the growth changes, set
``placement_growth`` and ``tree_growth`` in the floorplan script to the new
measured factors.

Utilization reached 51.6% at placement, 52.7% after the tree and 53.1% after
the repair on the global routes.

Macros and regions
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Pins face
   * - Beam table (``fakeram_256x128``)
     - west edge, mirrored
     - east, into region A
   * - Banks 0 and 1 (``fakeram_256x64``)
     - middle column, mirrored, bank 1 above bank 0
     - east, into region B
   * - Banks 2 and 3
     - east edge, bank 3 above bank 2
     - west, into region B
   * - Working copy (``fakeregfile_128x64``)
     - north edge, middle of region B, its pin edge moved to the middle of a
       gap between M5 strap pairs (x 122.418 um)
     - west

Region B lies between the two bank columns. Its width is the bank reach,
54 um from pin edge to pin edge, because the read path from a bank to the
first multiply register of a lane crosses it and every lane reads banks of
both columns. Region B does not grow with the die. Region A, between the
beam table and banks 0 and 1, takes the rest of the width (62.98 um), and a
band of 26 um runs above the macro columns over the whole width. In the last
placement region B held the correlator, copier, readout port and norms, and
region A held the expander, combiners, record handling and quantizer.

The upper bank of each stack starts on the next 2.16 um step above the lower
bank, 1.2 um apart. When the banks abutted, the lowest read pin of the upper
bank lay 48 nm from the lower bank's obstruction on M4, and the router left a
spacing violation there. Cells keep 2 um from every macro.

Pins
~~~~

Every pin is on M5, on the edge that faces the top's unit that drives or
reads it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``spine_*``
     - north
     - over region A
   * - ``core_clk``
     - north
     - middle of the die
   * - ``chain_*``, ``copy_done``
     - north
     - over region B
   * - ``rdreq_*``, ``rdrsp_*``
     - south
     - over region B
   * - ``core_rst_n``, ``part_index``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - over region A

An input that meets logic rather than registers alone gets a BUFx4 in
placement (``spine_valid`` and ``rdreq_valid``), because sign-off wants a
buffer between a switching port and logic. The buffers are kept by
``set_dont_touch``, since repair would take them out again.

Spare cells
~~~~~~~~~~~

After the first global placement the script adds the spare cells
(specification, section Spare cells): 11 groups of 14 cells on a 5 by 4 grid
over the core, and the pool among the quantizer's ``held`` and ``word``
registers, in one part for each cluster of those registers more than 20 um
apart along x. Each group and part is laid into the rows of a square around
its point at 35% of the rows. The spares are then held in place while the
logic is placed again around them, and are legalized with the rest. Every
spare flop takes the clock of the nearest register whose clock runs free.
The strip under the spine pins (region A, y above 100 um) holds almost no
cells. Nothing blocks it: it has no blockage, region or halo, its rows run
whole, and its rails, straps and vias are those of region A's densest bins.
Global placement at a density of 0.62 leaves about 37% of the rows empty
wherever no net pulls, and the only cells that the spine pins pull, the
spine registers, feed the beam table's write port and sit at its east edge
(x 20 to 40 um, y 70 to 100 um), while the spine nets cross the strip on
M5. The grid's north row of spare groups lies along the strip's south edge.

The quantizer's paths must keep 250 ps of setup slack at SS for the
rounding change, so the layout times every path through a quantizer cell to
563.8 ps (the period less 250 ps). Release 1.1 kept 250 ps, and its change
took 64 ps of it (265.3 ps before, 201.4 ps after, at 904.2 ps). At 813.8 ps
the quantizer's stage could keep it only once the expander registered its
beam sum ahead of the shift (stage X3): before that, the stage held about
148 ps, and the change's cones, which start at the end of the adder, missed
by 352 ps. Since the rounding also rebuilds bit 7 of the registered sums
from the adder's low carries, which lie on the adder's longest paths, the
layout times the paths into the sums' registers to 723.8 ps (90 ps short of
the period) as well. These bounds are the flow's own: the views and sign-off
read the constraints as they are, and the final report gives both slacks on
them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows, one over the other
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 apart
     - 0.12
     - 2.16
   * - M6
     - horizontal straps, the partition's supply pins
     - 0.288
     - 5.4

The M5 straps also land on the macros' M4 supply rails. The M5 pitch is set
by the static drop along the M1 rails, which was 0.12 mV per mW of the
partition's power at 2.16 um against 0.64 mV per mW at 5.4 um. The M2 rails
follow the platform's own grid. Without them the V1 cuts from the M1 rails
up to the straps have too short an M2 end and stand too near the cells' own
V1 cuts, which the DRC deck flags (V1.S.3) though the router does not. The
top joins the partition's M6 pins from M7.

Where an M5 strap crosses a macro at its pin edge, its via lands on the end
of the macro's M4 rail, beside the M4 wires that end on the pins. With the
working copy's pin edge at x 121.392 um, right under a VDD strap, a routed
wire ended 37 nm from such a via against the deck's 40 nm (M4.S.2, two
markers in each partition copy, found by the top's DRC, whose sample drew
those windows). The floorplan now puts the working copy's pin edge in the
middle of a gap between strap pairs, and fails if any M5 strap over a macro
stands within 0.5 um of its pin edge (it reports the distance for each
macro: 0.80 to 0.91 um).

Clock tree
----------

The tree is built for the registers alone. The macros' clock pins are taken
off ``core_clk`` first, because the tree builder would otherwise put them on
a tree of their own, clocked well apart from the registers that write and
read them. Afterwards each macro clock pin gets a BUFx8 of its own beside
the pin, driven from the parent net of a leaf within 30 um. Of those leaves,
the one whose registers' latency is nearest to the mean latency of the
macro's own registers (those that drive its inputs or take its outputs) is
taken, so that the macro is clocked one stage down like them. A macro pin
loads its buffer like 25 register clock pins, which is why the buffer is
larger than a leaf's.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Buffers
     - BUFx4, BUFx8 and BUFx12f in SLVT, root BUFx16f
   * - Clusters
     - up to 24 sinks within 40 um
   * - Clock slew limit
     - 60 ps at SS
   * - Clock wires
     - priced as M5 (19 ohm/um against the platform's 51), routed on M4 to M6
   * - Gated branches
     - balanced against the free ones, the 56 clock gates clocked early

The tree had 393 buffers, a latency of 198 to 217 ps at SS and a skew of
20 ps among the registers. The macro clock pins came out 1 to 13 ps later
than the mean of their own registers. Behind the tree the SDC
is read again after ``set ::clock_tree_built 1``, so that the port budgets
count from the registers' mean arrival, and the repair that follows works on
those.

Scan
----

Placement swaps every flop except the synchronizers' for the SDFH of the
same size and threshold, and stitches 14 chains after the first global
placement. The flops are ordered along vertical strips of 6 um that run up
and down in turn, west to east, and cut into chains of equal length, 432 or
433 flops against the limit of 450. ``scan_en`` drives a tree of BUFx4 with
at most 24 loads on a net.

Timing closure
--------------

The tree stage and the routing stage read the slow and the fast corner side
by side, so that each repair sees setup and hold at once. Setup is repaired
to a margin of 10 ps and hold to 10 ps at both corners, after the tree and
again on the global routes. On the global routes the 172 registers behind
the input ports get 10 ps more (a hold uncertainty of 18 ps on their clock
pins). Hold repair added 1,335 buffers after the tree and 954 on the global
routes, most of them in front of scan inputs (``SI``) and memory inputs,
which need 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - Setup margin of repair
     - 10 ps
     - covers the step from estimated to extracted wires. Sign-off read 5 to 12 ps more slack than the flow.
   * - Hold margin of repair
     - 10 ps
     - flat timing at the top reads hold inside a block 4 to 6 ps worse
   * - Hold margin behind the input ports
     - 20 ps
     - sign-off times an input from the register nearest the mean clock arrival, and read these paths up to 13 ps below the estimate on the global routes
   * - Quantizer bound
     - 250 ps
     - the slack that the rounding ECO needs on the held values' inputs and the word register's
   * - Bound on the registered sums
     - 90 ps
     - the delay that the rounding's bit-7 cones add to the adder's low carries, with margin
   * - Setup miss allowed before the detailed route
     - 20 ps
     - about 2% of the period. Sign-off read setup 10 to 22 ps better than the global routes did.
   * - Keep-out around macros
     - 2 um
     - room for the memories' pins and the macro grid's vias
   * - Clock slew at SS
     - 60 ps
     - sign-off allows 60 ps at TT, and the slow corner is slower

Signals are routed on M2 to M6, clocks on M4 to M6. The routing stage stops
on any overflow of the global route, and before the detailed route when setup
misses by more than 20 ps on the global routes. ASAP7 has no antenna rules
and no diode cell, so a violation found by the antenna check stops the flow
instead of going to repair.

Final database and hand-off
---------------------------

The final stage fills the rows with plain fill cells of every threshold
flavour. Decap cells are left out, since after routing they could break
spacing to the wires. The database and the DEF are written before the
extraction, which drops the router's patches. The netlist is written without
tap and fill cells. The platform has one set of extraction rules, so the
three SPEF files hold the same extraction under each corner's name.

The GDS is merged by KLayout from the routed DEF and the platform's cell
layouts, with the platform's layer map, and the cells stay instances. The
memories have no layout in the platform, and their cells are left empty.
Their LEF pins would otherwise stand as metal, and each supply pin ends
24 nm from the signal pins, closer than the DRC deck allows (M4.S.2).

Each corner's Liberty view is written in a session of its own. With several
corners loaded, the fast view would get the slow clock-to-output and hide
hold misses at the top. The views are written from a copy of the SDC without
``set_driving_cell``, since a driving cell on the clock port would be counted
into every arc. The LEF abstract blocks each layer that the partition uses
over the whole die, so the top routes over it only on M7 and above.

Checks
------

``make check-floorplan-part`` holds the placed partition to its targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - Aspect ratio
     - 1.5, within 5%
   * - Utilization at placement
     - 53%, within 2 points
   * - Region B
     - the bank reach, 54 um between the bank columns' pin edges
   * - Region A
     - wider than two keep-outs
   * - Stacked banks
     - at least 0.2 um apart
   * - Macro pins
     - beam table and banks 0 and 1 face east, banks 2 and 3 face west
   * - Pins
     - each group on its edge and over its region
   * - Chains
     - 14, at most 450 flops each, one clock each, every scan flop on one
   * - Layers
     - signals up to M6, supply pins on M6
   * - Spares
     - 11 groups over the core, and a pool within 12 um of the quantizer's registers

ECO revision
------------

The ECO revision takes the rounding quantizer into the routed partition
without laying it out again. The RTL change is kept as a patch
(``eco/quantizer_rounding.patch``), and every result lies under
``build/eco/``. The stages read the base's routed database and netlist but
never build or write them, so you must build the base partition first.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Results in ``build/eco/``
   * - ``make eco-rtl``
     - copies the RTL and applies the patch, which must fit exactly
     - ``rtl/``
   * - ``make eco-cases``
     - writes the expected values of rounding
     - ``cases/``
   * - ``make eco-bench``
     - runs the bench on the patched RTL in both simulators, every run and ``quantizer_edges``
     - ``bench/``
   * - ``make eco-bench-base``
     - runs ``quantizer_edges`` on the base RTL with the values of truncation
     - ``bench_base/``
   * - ``make eco-synth``
     - synthesizes the patched RTL twice: as the base is, for the sign-off and the proof, and with its logic on the spare kinds alone, for the cones
     - ``csir_part/1_synth.v``, ``csir_part/spare_synth/1_synth.v``
   * - ``make part-eco``
     - wires the changed cones into the base's spare cells (``flow/csir_part/eco.tcl``)
     - ``csir_part/6_final.odb``, ``.def``, ``.v``, the three SPEF files, ``spare_assignment.txt``, ``6_eco.log``
   * - ``make part-eco-gds part-eco-views``
     - merges the GDS and writes the LEF and the three Liberty views, as for the base
     - ``csir_part/6_final.gds``, ``csir_part.lef``, ``csir_part_*.lib``
   * - ``make eco-count``
     - counts the cells added, removed and moved against the base DEF
     - ``csir_part/eco_count.txt``
   * - ``make eco-equivalence``
     - proves the ECO netlist equal to the patched RTL, ``scan_en`` and ``test_mode`` at 0; the proof's copy of the netlist names the eight spare flops that hold registers after those registers (from ``spare_assignment.txt``), since the proof pairs registers by name before it searches
     - ``csir_part/equiv_final/``, ``csir_part/eco_equivalence.txt``
   * - ``make eco-equivalence-record``
     - copies the summary of the proof into the checkout and tells whether the verdict changed
     - ``tools/eco_equivalence.txt`` in the checkout

Synthesis keeps bits 2 of the held values and bit 7 of the expander's
registered sums, which the base dropped as unloaded, so the ECO adds ten
registers (``held_i[0..3][2]``, ``held_q[0..3][2]``, ``x3_weight_i[7]`` and
``x3_weight_q[7]``) besides the 64 cones of the word register.
``scripts/eco_cones.py`` finds what to copy. It simulates both netlists on
4,096 random patterns, with every register state and input the same on both
sides, and walks back from each changed D pin. A signal that a base pin
already carries is taken from the base, its complement through one new
inverter, and only the cells behind the other signals are copied. An
inverter behind a cell that drives nothing else becomes the cell's
complement where a spare kind is one. Random patterns can match two
different signals, so the equivalence proofs, not the matching, decide
whether the ECO is right.

The ECO stage then works on the routed base, and changes wires alone:

1. It lists the pool's unused spares by kind. The array of groups stays for
   later fixes.
2. It takes for each new register the pool's spare flop nearest its
   neighbour, the register of the next bit, and moves that flop's clock pin
   onto the neighbour's leaf, behind the same clock gate. The flop stays
   where it is in its scan chain.
3. It keeps each new gate in the part of the pool nearest the registers
   that it feeds (a gate that feeds a new register stays by it), takes
   for it the unused spare of its kind nearest the middle of the pins it
   joins, and then trades spares while that shortens the wires. It writes
   the assignment, with each new register's chain and position.
4. It frees the taken spares from their ties, wires them, and moves each D
   pin of the word register to its new cone. The old cones stay in place,
   unloaded.
5. It destroys the wires of every net whose pins changed, routes them
   again, globally and in detail, and checks antennas.
6. It writes the database, DEF, netlist and SPEF as the final stage does,
   then reports timing and the quantizer's paths.

The stage stops if synthesis adds a register other than these ten, if a
cone needs a kind that no pool spare offers, or if any cell was added,
removed, moved or resized. ``scripts/eco_count.py`` counts the same against
the base DEF, and ``make spare-use-eco`` checks that the pool held 1.5 times
each kind that the ECO took.

.. list-table:: Figures of the ECO on the base of release 1.2 (the flow's own timing, ``make part-eco`` on the layout of commit b9c8935)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Spares taken
     - 204 gates and 10 flops of the pool (35 in its west part, 169 in its east part)
     - the pool's 424 cells
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 (the requirement allows 250 added and 1,200 moved)
   * - Scan chains of the new registers
     - chains 5 and 9, unchanged at 438 and 437 flops
     - 450
   * - Held to word setup slack at SS
     - +34.7 ps
     - 250 ps (the flow's bound)
   * - Registered sums' setup slack at SS
     - +20.5 ps (base +120.6 ps)
     - 90 ps (the flow's bound)
   * - New registers at SS and FF
     - +106.7 ps setup, +23.9 ps hold
     - 0
   * - Quantizer's worst path at SS
     - +34.7 ps (base +352.6 ps)
     - 250 ps (the flow's bound)

The rounding takes far more of the quantizer's slack than in release 1.1
(318 ps against 64 ps): on this base its increment maps to a ripple of ten
drive-1 spares from the held values' registers to the word register, and
the bit-7 cones take 100 ps of the sums' reserve. Both bounds only keep room
for this change, and the ECO revision meets the clock. Release 1.1's figures,
at 904.2 ps, are in its records (run record csir_part-eco-01).
