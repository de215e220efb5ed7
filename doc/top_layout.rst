Layout of csir_top
==================

The top is a strip about ten times as long as it is high. The eight copies of
``csir_part`` stand in one row across its middle, with a routing channel
between each pair. A band of standard cells runs along the north edge (the
broadcast spine, the reduction chain and the clock trunk) and another along
the south edge (the readout spine). The report slice, decoder, scheduler,
APB registers and the west reset synchronizer fill the west end, and the
reducer with the metric slice and its own reset synchronizer fills the east
end. The readout controller sits in the south band under ``u_part0``, and the
request and precoder slices, which hold its port registers, sit in the west
end beside their pins.

You build the layout with the make targets below, from the repository's root.
Each stage keeps a database under ``build/csir_top/`` and runs again only when
the content of one of its inputs changes. The partition's abstract, timing
views and GDS are inputs of the top, but the top's layout rules never build
them: run the partition's own targets first.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Writes
   * - ``make synth-top``
     - synthesis against the partition's slow view
     - ``1_synth.v``
   * - ``make top-floorplan``
     - die, partitions, pins, power grid, scan flops, fences
     - ``2_floorplan.odb``
   * - ``make top-place``
     - placement, scan chains, reset wire, repair at SS
     - ``3_place.odb``
   * - ``make top-cts``
     - clock trunk and trees, balance, repair at SS and FF
     - ``4_cts.odb``
   * - ``make top-route``
     - global route, detailed route up to M7 in two passes, antennas
     - ``5_route.odb``
   * - ``make top-final``
     - fill, netlist, extraction
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - ``make top-gds``
     - cells and partitions merged into the layout
     - ``6_final.gds``
   * - ``make top-pictures``
     - the whole top and its west end
     - ``6_final.png``, ``6_final_west.png``

The floorplan and placement follow the partition's abstract alone. The clock
tree and every stage after it also read the partition's timing views, so new
views of the same outline take you back to the tree, not to placement.

Floorplan
---------

The height is the partition's height plus a band on each side, the width is
ten times the height, and the ends take what the row of partitions leaves.
Widths are kept on a 0.432 um step so that every copy's pins fall on the
top's M5 tracks, and heights on the 0.54 um row.

With 20 um bands the ends came out at 49.7 um, under the 60 um that the
decoder and the reducer need to place without spilling into the bands. Each
row added to both bands lengthens the strip by 10.8 um and each end by
5.4 um, so the bands were widened by two rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition
     - 171.504 x 114.480 um
   * - Die
     - 1,566.000 x 156.600 um (aspect 10.0)
   * - Channels between partitions
     - 10.368 um
   * - North and south bands
     - 21.06 um each
   * - West and east ends
     - 60.480 um and 60.912 um
   * - Core margin
     - 2.16 um

The pins are where the interface specification expects them. The report
stream enters on the north edge of the west end and the readout streams
leave on its south edge. The metrics leave on the east edge beside the
reducer. Scan, test, resets, APB and both clocks are on the west edge, scan
lowest, towards the partitions' scan pins in the south band, and
``core_clk`` at the foot of the north band where the trunk starts.

Fences hold the units to their places during global placement.

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
     - Box
   * - West end
     - report slice, decoder, scheduler, configuration crossing, APB registers, west and APB reset synchronizers
     - west end, stopping 6 um short of ``u_part0``
   * - East end
     - reducer, metric slice, east reset synchronizer
     - east end
   * - Readout
     - readout controller
     - south band from the west edge to the east edge of ``u_part0``
   * - Readout ports
     - request and precoder slices
     - south-west corner of the west end
   * - Stage k
     - spine and chain stage of partition k
     - north band above ``u_partk``, to the middle of the channels

The request and precoder slices have a fence of their own because the
400 ps budget of those ports can't also carry 180 um of wire from under
``u_part0``. Without the stage fences, timing-driven placement once put the
last bit of a chain stage 650 um east of its partition.

The fences are taken down after global placement. Repair and the tree
builder add cells that join no fence, and the legalizer keeps such cells out
of a fence, so a fence kept any longer only piles its own buffers up at its
edge. With the fences kept, clock buffers of the reducer stood outside the
east end with 196 ps edges at their registers, and repair on the global
routes left 3,500% of the routing resources asked for at the west fence's
edge.

The core reset travels from the west edge to the east synchronizer and to the
reducer's reset gate on a chain of 13 repeaters along the south band, 120 um
apart. It is laid before global placement and put back in line after it.
Repair would otherwise buffer the whole net as one tree and string the west
synchronizer behind the east one.

After the first global placement the script adds 29 groups of spare cells
(specification, section Spare cells): a 3 by 3 grid over the west end, a 2
by 2 grid over the east end, and one group above and one below each
partition, in the middle of each band. Each group of 14 cells shares a tie
cell and is laid into the rows of a 4 um square at 35% of the rows. The
spares are held while the logic is placed again around them, and are
legalized with the rest. Each group's scan flop takes the clock of the
nearest register whose clock runs free and joins the chains, which then hold
448 and 449 flops.

Power grid
----------

The top is an inner block, fed by the chip's grid at its M7 straps, which are
its supply pins. The specification's layer budget gives the top M1 to M7, so
the grid ends on M7 and M8 and above are left to the chip, supply included.
The static drop at the top is allowed 1.5% of the supply (10.5 mV at 0.7 V),
on top of the partition's own 1.5%.

Each partition draws about 60 mW through its M6 pins, 21 pairs of them
5.4 um apart. The sign-off drop check feeds a partition at one node in its
middle and puts its whole current onto each M6 pin there, so the M7 straps
are laid from the partitions' row: a VDD and a VSS strap stand on either
side of every partition's middle. The M7 pitch divides the partition pitch
(181.872 um) exactly, 32 times, so the pattern falls the same way on every
copy. A pin's current then rises from M6 to a supply pin within half a
micron.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails of every row, doubled on M2 so that a V1 cut keeps its M2 end (V1.S.3)
   * - M5
     - 0.12
     - 2.16
     - bands, channels and ends
   * - M6
     - 0.288
     - 5.4
     - bands, channels and ends
   * - M7
     - 0.544, 0.544 apart
     - 5.6835
     - everywhere, a pair on either side of each partition's middle; supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um, because the stock
via arrays break the rule deck's via spacing there.

Sign-off's drop check reads 0.61% on VDD and 0.53% on VSS, at the
partitions' middles (``make signoff`` at commit 0e5124c), against 0.95% on
VDD with the M8 and M9 mesh of release 1.2, whose M9 pins lay two layers
further from the partitions' pins (run record 15).

Clock tree
----------

``core_clk`` enters at the west edge, 1.5 mm from the far end. A tree built by
the tree builder alone spread the top's registers over 320 ps, so the flow
lays its own trunk along the middle of the north band and builds trees only
below it.

The trunk is a binary tree of buffers on one line. The root wire runs to the
middle of the strip, then each branch splits in two until there are 16
leaves, 98 um apart. Every leaf sits behind the same 13 buffers (SLVT
``BUFx12f``, at most 120 um apart) and the same length of wire, so the leaves
agree within 5 ps.

Each leaf drives four nets, which are built on apart:

.. list-table::
   :header-rows: 1

   * - Net
     - Taken from
     - Sinks
   * - Gates
     - the trunk, 3 buffers ahead of the leaf
     - the clock gates' clock pins
   * - Registers
     - the leaf, behind one buffer
     - the registers in the north band and at both ends
   * - South
     - the leaf, behind one buffer placed in the gap between partitions nearest the leaf
     - the registers in the south band under the row (readout stages and controller)
   * - Partitions
     - the trunk, 3 buffers ahead of the leaf
     - the partitions' clock pins

One tree for both bands was rooted by the tree builder over the channel
halfway down, so the registers beside the trunk took a 140 um detour and
set the balance target about 90 ps above the other leaves (run record 13).

The tree builder balances a clock gate as a plain sink, without the gate's
own delay and the tree behind it, and a partition's registers see its pin
plus its insertion delay. Both therefore start ahead of the leaf. The clock
gates are also sized up to ``ICGx3``, since the tree behind a gate starts at
its output.

After the trees are built, the design is routed globally and the tree is
balanced against its latest leaf. A leaf is a net of registers, taken at
their mean arrival, or a partition's pin, which counts with the insertion
delay of its slow view. Each early subtree gets a chain of delay buffers in
front of the cell that drives it, as high up the tree as all of its leaves
allow, so that two registers share as much of their clock path as they can
and the padding stays short. Three passes keep the first pass's target. The
balance is priced on the global routes, because the placement's estimate
charges the long clock wires for layers they don't take. A tap chain that got
no sink (a leaf without clock gates or without a partition) is taken off.

.. list-table:: Figures of the top laid out at commit e81256d (flow, SS)
   :header-rows: 1

   * - Figure
     - Before the balance
     - After
   * - Partition insertion delay, slow view
     - 202.2 ps
     -
   * - Top registers, earliest to latest, on global routes
     - 702.5 to 853.1 ps
     - 837.7 to 867.1 ps
   * - Mean latency at the top's registers, on extracted wires
     -
     - 749.7 ps (711.6 to 764.2 ps)
   * - Partition registers from the top's mean, on extracted wires
     -
     - +5.6 to +24.4 ps

Targets at 813.8 ps
~~~~~~~~~~~~~~~~~~~

A port path pays the 5% derate on the whole insertion delay of both its
reference register and its capture register, since the two share no part of
their clock paths in the analysis. Every 100 ps of insertion therefore costs
a port path about 10 ps of setup and 10 ps of hold at the same time. The
insertion target is the least that the trunk allows, the arrival at the east
end plus one tree: at most 760 ps mean at SS on extracted wires in the
flow's final report, against 786 ps in release 1.1. The clock report
(``make clock-report``), which applies the late derate, read 766.1 ps for
the layout of ``make signoff`` at commit 0e5124c. The skew targets come from the budgets and the
sign-off. Registers on port paths must stay within 30 ps of the mean at
every corner, and each partition's registers within 30 ps of the top's
mean, the skew that the partition budgets carry. The figures above meet
both. They alone did not close ``metric_tready``, whose window at the east
end stayed about 20 ps short (run record 13). Three changes closed it (run
record 14):

- The slices read their output from two entries, so a ready input reaches
  four control registers through one last gate each, not every payload bit
  through a buffer tree. The spread between the longest path at SS and the
  shortest at FF fell from about 75 ps to under 50 ps.
- For the inputs that still miss hold after the first repair, every cell
  of their cones (the first repair's buffers, the logic and the capturing
  registers, spares aside) takes its SLVT twin, which has the same
  footprint and pins, and a second repair pads them with SLVT buffers
  alone, as does the repair on extracted wires. SLVT delay grows by about
  1.65 times from FF to SS, against about 1.9 for RVT, so the padding that
  hold needs at FF costs setup at SS the least.
- After the repair on extracted wires, the logic cells and capture
  registers of input paths still under its setup margin at SS are swapped
  to SLVT, unless the swap leaves the path under its hold margin at FF.

Padding every leaf net to the latest one, as an earlier version of the flow
did, took 5,486 delay cells and left each register behind its own chain, so
that neighbouring registers shared little of their clock path and the 5%
derates charged every path between them.

A long tree costs slack on paths between far registers, since the 5% derates
apply to the part of the clock path that two registers don't share. The
trunk and the trees are therefore SLVT, which saves about a sixth of the
latency at SS. Ports pay the most, because their budgets count from one
reference register, which may stand at the other end of the strip.

In release 1.1 the layout's constraints (``constraints/csir_top/flow.sdc``)
tightened the core clock's data port budgets by 20 ps for setup and 10 ps
for hold. At 813.8 ps the stream slices' port paths have no room for both
these margins and the repair's own, and flat timing now takes its reference
from the top's own registers as the sign-off does, so release 1.2 sets both
margins to zero. The rest of this paragraph is the case of 1.1. The layout sees the
partitions as views, so its mean clock arrival is that of the top's own
registers, while flat timing counts the same budgets from the mean over
every register of the block, the partitions' included. Without the margin,
flat timing of release 1.1's first build kept only 1.2 ps of setup at SS on
``precoder_tready`` into the readout controller (0.7 ps in the ECO
revision). With it, a top laid out at commit 7c5f9ca kept 19.9 ps there,
and 8.1 ps of hold at FF, and its flow final report read +12.9 ps setup and
+6.2 ps hold (against +11.1 and +6.8 ps without).

Routing and final files
-----------------------

Signals route on M2 to M7 and clocks on M4 to M7, so that nothing of the
block, supply included, lies above M7. The tree stage
repairs setup and hold at both corners on global routes. The route stage
stops if the global route overflows, routes in detail twice (the second pass
clears what the first gives up on in the corner between the west end and
``u_part0``), checks antennas, of which ASAP7 has no rules, and ends with a
repair on extracted wires that keeps 10 ps of setup and 4 ps of hold in hand
and routes its changes (a hook of the layout program, see ``tools/``). On
the metric port's paths, sign-off read setup about 8 ps worse and hold about
10 ps better than this repair, as if the repair's reference register came
about 9 ps earlier than the sign-off's, so hold gets the smaller margin. The
layout program's cures for nets that neighbours could throw are left out,
since no sign-off limit asks for them and over the partitions they cost
about 17,000 buffers.

The final stage times the design on its extracted wires at both corners.
Before it read the SPEF back, the final report timed the design without any
wire and read half of sign-off's clock latency.

The final stage fills every row with decap and filler cells of all three
threshold flavours, since a gap takes the implant of its neighbours, then
writes the database, the DEF, the netlist without physical cells and the
SPEF. The GDS takes the routed DEF with the cells' layout and the
partition's own ``6_final.gds``. The memories inside the partition have no
layout, and only they may stay empty.

Scan
----

Each partition's 14 chains are wired in the netlist straight to
``scan_in`` and ``scan_out`` [14k+13:14k]. The top's own flops are swapped for
scan flops after the floorplan and stitched after the first global placement.
The core clock's flops are taken leaf by leaf of the clock trunk, west to
east, each leaf along one band, through the middle rows and back along the
other band, and cut into chains of equal length. Where a chain passes from
one leaf to the next, a lock-up latch (``DLLx1``, open while the clock is
low) on the old leaf's clock holds the last value through the high phase,
so that a late edge on the old leaf can't race the new one. Every sink of the
trunk is pinned to the leaf that its chain was stitched for. Once the tree
stands, each run of a chain between latches is ordered again by the net that
clocks its flops, so that neighbours in a chain mostly hang on the same
clock buffer and share their whole clock path. That took the hold buffers
from 6,501 to 2,397, nearly all of which were on scan inputs.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
   * - 1 of ``apb_clk``
     - ``scan_in``/``scan_out`` [112]
     - 79
   * - 21 of ``core_clk``
     - [133:113]
     - 447 to 448 each, 15 lock-up latches in all
   * - 12 synchronizer flops
     - none
     - stay plain flops

``scan_en`` reaches the flops through a two-level tree of 423 ``BUFx4``, at
most 24 loads to a buffer.
