Integration of csir_top
=======================

``csir_top`` is a hard block of 1,566 by 156.6 um in ASAP7 that holds eight
copies of the partition ``csir_part`` in one row. You place it as one macro,
feed its supply at its M7 straps and wire its signal pins, which all lie on
the die edge. The block takes the layers M1 to M7 and nothing above, supply
included, so your signals and supply can cross it on M8 and M9. It comes in two revisions, base
and ECO, with the same outline, pins and constraints. What the ports do is
given in the interface specification, and this guide gives what you need to
place the block, connect it and time it.

Outline and pins
----------------

The abstract is ``CLASS BLOCK`` with its origin at the south-west corner and
a size of 1,566 by 156.6 um. The signal pins are 0.024 by 0.084 um, on M4 at
the west and east edges and on M5 at the north and south edges. Every one of
them lies on the platform's track of its layer (offset 0.012 um, pitch
0.048 um) from the block's own origin, so the pins stay on your tracks when
you place the block on a 0.048 um grid.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M4
     - 270
     - 2.3 to 61.0
   * - ``core_rst_n``, ``apb_rst_n``
     - west
     - M4
     - 2
     - 61.5, 62.4
   * - ``apb_p*``
     - west
     - M4
     - 77
     - 63.3 to 130.1
   * - ``apb_clk``
     - west
     - M4
     - 1
     - 131.5
   * - ``core_clk``
     - west
     - M4
     - 1
     - 141.6
   * - ``report_*``
     - north
     - M5
     - 75
     - 3.5 to 59.1
   * - ``request_*``
     - south
     - M5
     - 10
     - 3.4 to 7.0
   * - ``precoder_*``
     - south
     - M5
     - 131
     - 7.4 to 59.3
   * - ``metric_*``
     - east
     - M4
     - 67
     - 26.8 to 129.8
   * - ``VDD``, ``VSS``
     - over the die
     - M7
     - 275 straps each
     - 3.6 to 1,562.1

Positions are the pins' centres, measured from the south-west corner (y on
the west and east edges, x on the north and south edges). The west end holds
the report slice and decoder, the APB registers and the request and precoder
slices, and the east end holds the reducer and the metric slice, which is why
the streams enter and leave at the ends of the strip. The abstract blocks M1
to M7 over the whole die and leaves V7 and every layer above it free.

Clocks and resets
-----------------

Both clocks enter at the west edge. ``core_clk`` runs along a trunk of
buffers in the north band to every register of the top and to each
partition's clock pin. ``apb_clk`` has its own small tree at the west end.
The two clocks are asynchronous to each other, and every crossing between
them goes through synchronizers inside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
     - Insertion delay at SS, TT, FF, late (early)
   * - ``core_clk``
     - 813.8 ps (1228.8 MHz)
     - 10 ns
     - 27 ps and 8 ps (300 ps and 8 ps in shift)
     - 734.2, 587.9, 513.5 ps (653.5, 528.5, 459.5 ps)
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps and 8 ps
     - 57.5, 45.5, 38.7 ps (52.4, 41.1, 34.9 ps)

The insertion delays are the late and early clock tree paths
(``max_clock_tree_path`` and ``min_clock_tree_path``) of the top's Liberty
views that are handed over with this release, for a 40 ps edge at the pin,
interpolated in their tables by ``scripts/clock_insertion.py``. The views
are those of ``make signoff`` at commit 0e5124c, and the ECO revision's
give the same figures within 0.2 ps. They follow the top's layout, so take
them from the views that you are handed. Clock the SoC registers that talk
to the block in step with this delay, or time the interface with the views,
which carry it.

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer, so you can release it at any time.
``core_rst_n`` has two synchronizers, one at each end of the strip, and the
west one passes the reset to the partitions through the broadcast spine.
``apb_rst_n`` has one in each clock domain at the west end, since it also
resets the core side of the handshakes between the domains. Every register
behind the synchronizers clears synchronously, so keep both clocks running
while a reset is low, and assert both resets at power-up.

No minimum reset length has been specified, and a core reset pulse shorter
than a clock period has the same effect as a long one. Each end holds the
core reset for 16 cycles after its synchronizer releases, and partition k
takes it through the spine k + 2 cycles after the west end, so every
register behind the core reset is in reset at once before any of them
leaves it. The last partition leaves reset at the 28th or 29th rising edge
of ``core_clk`` after ``core_rst_n`` rises, and the ports then wait for the
configuration replay from the APB side. Which ports go low during reset, from which clock edge,
and how the configuration is replayed afterwards, is given in the interface
specification, section Resets. ``test_mode`` bypasses all four
synchronizers and the three holds, so that a tester drives the resets straight
during scan.

Port budgets
------------

Each budget is the external delay that the block was closed against. On an
input it is the time that your side may take from its clock edge to the pin,
and on an output the time that your side needs from the pin to its capturing
register.
The minimum external delay is 0 everywhere. Budgets count from the mean clock
arrival at the top's registers, not from the clock pin. Every input was
timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a 10 fF
load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay, max (ps)
   * - Report stream
     - ``report_*``
     - ``core_clk``
     - 380
   * - Readout stream
     - ``request_*``, ``precoder_*``
     - ``core_clk``
     - 400
   * - Metric stream
     - ``metric_*``
     - ``core_clk``
     - 470
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 4,500
   * - Scan, in shift mode
     - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 4,000
   * - Scan, in functional mode
     - ``scan_in``, ``scan_out``
     - both clocks
     - 4,000, bounded by the 10 ns shift period

The resets carry no input delay. Each is bounded from its pin to the flops
that it reaches without the clock latency and without a hold check. In
functional mode ``core_rst_n`` is bounded to its west synchronizer by one
core period (813.8 ps), to its east synchronizer, 1.5 mm from the pin, by
two, and through the ``test_mode`` bypass by the 10 ns shift period, since
only test mode opens it. ``apb_rst_n`` is bounded by 10 ns. ``scan_en`` and
``test_mode`` are held by case analysis in each mode (0 in functional mode,
1 in shift mode).

Inside the block each partition was hardened against budgets of its own,
which the specification derives (section Partition budgets). You need them
only for a hierarchical timing run with the partition's views.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Dir
     - External delay, max (ps)
   * - ``spine_*``, ``part_index``, ``core_rst_n``
     - in
     - 480
   * - ``chain_*``, ``copy_done``
     - out
     - 540
   * - ``rdreq_*``
     - in
     - 540
   * - ``rdrsp_*``
     - out
     - 500
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 7,180
   * - ``scan_out``
     - out
     - 7,160

Supply
------

The block has one supply net and one ground, ``VDD`` and ``VSS``, at 0.7 V
typical. Its supply pins are vertical M7 straps over the full core height
(from y 2.151 um to 154.449 um), 0.544 um wide, in VDD and VSS pairs
0.544 um apart. The pairs repeat every 5.6835 um, which is the partition
pitch of 181.872 um divided by 32, so that a pair stands on either side of
every partition's middle. There are 275 straps of each net. M7 is the
highest layer that the block uses, so your grid reaches the straps from M8
through V7.

The static drop limit of 3% of the supply is shared between the levels,
with 1.5% inside the partition and 1.5% at the top. The top's drop check in
sign-off fed each net over all 275 of its M7 pin shapes as ideal sources, so
its figures assume that every strap sits at the supply along its whole
length. Your grid must therefore contact every strap of both nets and bring
the supply to them with no more drop than your own budget allows, since none
of the block's 3% is left for it. Feeding the straps at a few points instead
would raise the drop inside the block above the measured figures, by an
amount that has not been measured.

The block draws about 494.5 mW at TT (about 0.71 A at 0.7 V). The eight
partitions, at 59.7 mW each, take about 477 mW of it.

Scan
----

The block has 134 scan chains, each with its own ``scan_in`` and
``scan_out`` pin. Partition k owns chains 14k to 14k+13, which are wired
through repeaters straight to ``scan_in`` and ``scan_out`` [14k+13:14k].
Chains 112 to 133 belong to the top. A chain holds the flops of one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Flops, base revision
   * - 0 to 111
     - ``u_part0`` to ``u_part7``, 14 each
     - ``core_clk``
     - 432 or 433
   * - 112
     - top
     - ``apb_clk``
     - 79
   * - 113 to 133
     - top
     - ``core_clk``
     - 447 or 448

To shift, hold ``scan_en`` and ``test_mode`` at 1, drive both resets from
the tester, and run each chain with its own clock at the 10 ns shift period.
The ASAP7 scan flop has only an inverted output, so a chain inverts its data
or not depending on how many flops and inverters it passes. ``make
scan-sim`` traces every chain of a database and writes its length and
parity, which you need for the test patterns. In functional mode hold
``scan_en`` and ``test_mode`` at 0. The top's twelve synchronizer flops are
on no chain.

Both levels hold spare flops, which sit in the chains like every other
flop. The ECO revision takes eight of the partition's spare flops for bit 2
of the held values and leaves every chain as it was, so the chains have the
same flops, lengths and order in both revisions. The values that those eight
flops capture differ, so the expected responses of a pattern differ between
the revisions. Every chain stays under the limit of 500 flops.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Precoder quantizer
     - Partition layout
     - Top layout
   * - base
     - truncates, q = floor(v / 8)
     - routed from the frozen RTL (commit 1fe291a)
     - routed with eight base partitions
   * - ECO
     - rounds to nearest and saturates, q = min(127, max(−128, floor((v + 4) / 8)))
     - the routed base with a metal-only ECO of the quantizer on its spare cells
     - the base top's layout, netlist and wiring, with the ECO partition's GDS and views

v is the 11-bit value with three fraction bits that the spatial expander
hands the quantizer (specification, section Quantization). The ECO changes
the precoder words that the partitions store, so the values on
``precoder_tdata`` and, through the norms and correlations, the metrics and
norms on ``metric_tdata`` differ between the revisions. Ports, timing
budgets, outline, pins and supply grid are the same, and the abstracts of
both levels are identical between the revisions.

The revisions share every base layer. In each partition the ECO wires the
rounding change into spare cells that the base already holds, so every
cell, tap and fill cell stands in the same place with the same master, and
only wires and vias differ. The sign-off's frozen check of the ECO
partition compares it with the base layout and keeps the base layers, the
clock tree, placement, pins and outline (its frozen check passed all eight items in the ECO partition's sign-off run of ``make signoff`` at commit dfc6cfb). The top's own
layout is the same file in both revisions.

Ties round upward for both signs. This tie rule is an assumption of the
design, since the requirement names round-to-nearest without one, and it
must be confirmed by the downlink weight team against its vectors before you
take the ECO revision. Rounding half away from zero would give −1 for
v = −4 and −2 for v = −12, where the ECO revision gives 0 and −1.

Hand-off files
--------------

``make handoff`` collects both revisions into ``build/handoff/base/`` and
``build/handoff/eco/``, one folder for each level, and lists every file in
``build/handoff/MANIFEST.txt`` with its revision, level, size, sha256
checksum and the file it was copied from. It writes the top's views itself
(``make top-views`` and ``make top-eco-views``) and reads everything else as
the layout left it. It fails when any file is missing or empty.

The manifest gives each file's stage as current or stale, by content alone.
Every stage keeps a stamp with the checksums of its inputs, and when it has
run it records beside the stamp (``STAMP.record``) the checksum of the stamp
and of each file it wrote. A file is current when the inputs still match its
stage's stamp, the record belongs to that stamp, and the file's checksum is
the recorded one. A changed input, a stage that has not run since its stamp
changed, and a file edited after its stage wrote it are each listed as a
warning at the end of the manifest. A clean build gives none. The manifest
also warns when the equivalence summary names another ECO netlist than the
one handed off.

.. list-table::
   :header-rows: 1

   * - File
     - ``csir_part``
     - ``csir_top``
   * - GDS
     - ``csir_part.gds``
     - ``csir_top.gds``, with the partitions merged in
   * - LEF abstract
     - ``csir_part.lef``
     - ``csir_top.lef``
   * - Liberty at SS, TT, FF
     - ``csir_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``csir_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Netlist
     - ``csir_part.v``
     - ``csir_top.v``
   * - SPEF
     - ``csir_part_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``csir_top.spef``
   * - SDC
     - ``csir_part_func.sdc``, ``csir_part_shift.sdc``
     - ``csir_top_func.sdc``, ``csir_top_shift.sdc``

The ECO folder also holds the RTL patch of the quantizer, the ECO's cell
script and the summary of its equivalence proof, as the build wrote it
(``build/eco/csir_part/eco_equivalence.txt``). Its top netlist and SPEF are
the base top's, since the top is frozen. The layouts come from these
targets, which ``make handoff`` never runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Partition
     - Top
   * - base
     - ``make part-gds part-views``
     - ``make top-final top-gds``
   * - ECO
     - ``make part-eco part-eco-gds part-eco-views``
     - ``make top-eco-gds``

Note the following about the files:

- Each Liberty view was written in a session of its own corner, from a copy
  of the layout constraints without ``set_driving_cell``, with ``scan_en``
  and ``test_mode`` free. It therefore holds the functional and the scan arcs
  together. In the top's views the layout tool leaves the exceptions that end
  at a pin or a clock out of the model (the clock crossings and the
  shift-period bound on ``scan_out``), so the model can only be tighter than
  the constraints there.
- The platform has one set of extraction rules, so the three SPEF files of
  the partition hold one extraction under each corner's name, and the top
  has one SPEF for all corners.
- Each mode's SDC sources the sign-off environment's SDC helper, whose
  ``at_mean_arrival`` picks the register nearest the mean clock arrival as
  the budgets' reference. To read the SDC in your own tools you need that
  helper, or a procedure of the same name.
- The six memories of each partition (``fakeram_256x128``,
  ``fakeram_256x64``, ``fakeregfile_128x64``) have no layout in the
  platform, and their cells are empty in both GDS files.
- The GDS files are written without creation dates (every date field is
  zero), so a rebuild from the same layout gives the same checksum. The
  GDS files of release 1.0 were written with dates, so their checksums
  differ from those of a rebuild although the layout is the same.

Figures and where they come from
--------------------------------

The memories' Liberty files exist at the typical corner only and are used at
every corner, with a 10% derate in the constraints. Every figure marked as an
estimate below rests on them: the partition's timing on paths into and out
of its memories, and its power. The top's power and static drop rest on the
partition's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup slack at SS, partition
     - +26.0 ps (base), estimate
     - sign-off of the partition in ``make signoff``, commit dfc6cfb
   * - Hold slack at SS and FF, partition
     - +8.2 ps (base), estimate
     - sign-off of the partition in ``make signoff``, commit dfc6cfb
   * - Setup slack at SS, top
     - +23.3 ps (base)
     - sign-off of the top in ``make signoff``, commit dfc6cfb
   * - Hold slack at FF, top
     - +8.1 ps (base)
     - sign-off of the top in ``make signoff``, commit dfc6cfb
   * - Setup at SS and hold at FF, both levels read flat
     - +13.8 ps and +8.1 ps (base), +16.5 ps and +8.2 ps (ECO), estimate
     - ``make flat-timing`` and ``make eco-checks`` in ``make signoff``, commit dfc6cfb (``runs/flat-timing.txt``)
   * - Power, partition
     - 59.6 mW at TT (base), estimate
     - sign-off of the partition in ``make signoff``, commit dfc6cfb
   * - Power, top with its partitions
     - 490.0 mW (base) at TT, estimate
     - sign-off of the top in ``make signoff``, commit dfc6cfb
   * - Static drop, partition
     - 0.39% (base), estimate
     - sign-off of the partition in ``make signoff``, commit dfc6cfb
   * - Static drop, top
     - 0.895% on VDD and 0.837% on VSS (base), estimate
     - sign-off of the top in ``make signoff``, commit dfc6cfb
   * - Scan chain lengths, both revisions
     - 434 or 435 (partition), 448 or 449 (top), and 81 on ``apb_clk``
     - ``make scan-sim`` on the final netlists in ``make signoff``, commit dfc6cfb
   * - Clock insertion delays
     - as in Clocks and resets
     - the top's Liberty views written by ``make signoff``, commit dfc6cfb
   * - ECO cells added, removed, moved, resized
     - 0, 0, 0, 0 (207 spares of the pool taken), 392 nets rerouted
     - the sign-off's ``frozen`` check of the ECO partition in ``make signoff``, commit dfc6cfb
   * - ECO netlist against the patched RTL
     - EQUIVALENT (equivalence checker, ``scan_en`` and ``test_mode`` at 0), on a copy of the netlist whose eight spare flops that hold registers carry those registers' names; the sign-off's gate-level bench passed on the ECO netlist
     - ``make eco-equivalence`` in ``make signoff``, commit dfc6cfb
   * - ECO setup at SS, quantizer's worst path
     - +193.0 ps (base +262.8 ps)
     - the layout tool's own timing, run record csir_part-11

The following are open or have not been measured:

- The sign-off DRC of each run draws a sample of windows (44 of 216 in the
  partition, 503 of 2512 at the top); no draw has covered every window.
- The drop with the supply fed any other way than over every M7 strap.
