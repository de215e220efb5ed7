Project checks
==============

``csir_top`` holds eight hardened copies of ``csir_part``. The layout
stitches the scan chains of both levels, and the top sees each partition
through its timing views. The sign-off command judges timing, equivalence,
crossings and the rest of each level, and eight checks of the project cover
what it does not measure: that every scan chain shifts in simulation, that
the control outputs leave reset known, that the stream ports keep their
rules in cases that the testbench cannot time, that resets of either domain
at any phase leave the ports and the crossing right, timing read flat across the
partitions, the share of SLVT cells, the clock tree's insertion delay, and
the spare cells that the ECO takes.
Each check is a make target, prints its progress, and exits non-zero with
the reason when its target is missed or when it cannot run. A missing file,
a missing report section, a line that cannot be parsed and a time-out are
failures.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Passes when
   * - ``make scan-sim``
     - shift through every chain of both levels
     - every chain gives its pattern after exactly its length, with its parity
   * - ``make reset-check``
     - control outputs of the RTL after both resets
     - no control output is unknown
   * - ``make stream-check``
     - stream ports of the RTL in directed scenarios (``doc/verification.rst``)
     - every check of the testbench passes in both simulators
   * - ``make reset-ports-check``
     - resets and clock crossings of the RTL in directed scenarios (``doc/verification.rst``)
     - every check of the testbench passes in both simulators
   * - ``make flat-timing``
     - the top with all eight partitions, per corner and mode
     - no setup or hold slack is negative
   * - ``make vt-share``
     - SLVT cells among all standard cells, per level
     - the share is at most 32%
   * - ``make clock-report``
     - insertion delay and skew, per level and corner
     - every clock has a tree and can be timed
   * - ``make spare-use``, ``make spare-use-eco``
     - spare cells by kind, and those that the ECO took
     - the ECO took pool spares alone, and the pool holds 1.5 times each kind it took

Every run writes under ``build/checks/`` unless another path is named below.
A target that covers both levels stops at the first level that fails, so
add ``-k`` to see both. You can point every target at another build folder
with ``BUILD_DIR=``, which is how the failing cases below were run on
damaged copies of the layouts.

Scan shift
----------

The layout swaps every flop outside the synchronizers for an ASAP7 scan flop
and stitches the chains after the first global placement. The scan flop has
only an inverted output, so each stage inverts the data. The check writes
the netlist of a layout stage in a layout session, traces every chain from
``scan_in`` through ``SI`` and ``QN`` to ``scan_out`` (through buffers and
inverters, which count towards the parity), and takes each chain's length
and parity from that trace. The simulator then runs the netlist in four
states with the kit's cell models and a testbench of its own: ``scan_en``
and ``test_mode`` are held at 1, every clock runs at 10 ns, and each chain
receives an irregular pattern of its own.

At the top a chain may pass from one clock leaf to the next through a
lock-up latch (``DLLx1``, open while the clock is low). The trace follows it
from ``D`` to ``Q``; it adds no shift cycle, since it passes the old leaf's
last value while the clock is low and holds it through the high phase.

A chain of N flops passes when its output is unknown for the first N - 1
shifts, since the flops start unknown, and then shows the pattern that went
in N shifts earlier, inverted where the chain inverts, for 48 more shifts. A
chain one flop longer or shorter fails both tests.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains simulated
     - Structural check
   * - ``csir_part``
     - its 14 chains, on the partition's netlist
     -
   * - ``csir_top``
     - its own 22 chains (112 to 133), with every partition an empty stub
     - each scan pin j of partition k reaches ``scan_in[14k+j]`` or ``scan_out[14k+j]`` through buffers, or inverters in even number, alone

The expected counts of chains come from ``PART_SCAN_CHAINS`` and
``TOP_SCAN_CHAINS`` in the RTL package. The check also fails when a scan
flop is on no chain. The flop models are given a clock-to-output delay of
20 ps in a run-time copy, because in zero-delay simulation a flop behind a
clock gate is clocked a few delta cycles late and can take the data that its
ungated neighbour has just launched.

.. code-block:: sh

   make scan-sim                        # 3_place of both levels
   make scan-sim SCAN_STAGE=6_final     # the final databases
   make scan-sim-csir_part

The results are in ``build/checks/LEVEL/scan/``: ``chains.log`` holds the
trace and ``sim.log`` the simulation.

Reset
-----

The testbench ``tb/reset_check_tb.sv`` runs the RTL of ``csir_top`` in four
states from unknown registers. Both resets are asserted before the first
clock edge and released after 90 ns. The inputs stay at rest and both
clocks run for 48 APB cycles after the release. From 32 core cycles and 2
APB cycles after assertion to the end, every control output is sampled at
each edge of its own clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs
   * - ``core_clk``
     - ``report_tready``, ``request_tready``, ``precoder_tvalid``, ``precoder_tlast``, ``metric_tvalid``, ``metric_tlast``
   * - ``apb_clk``
     - ``apb_pready``, ``apb_pslverr``

The check fails if any sample is unknown, and also if no control was unknown
before the first clock edge, which would mean that the run was not in four
states. The design's own assertions are off until the resets have acted,
because before that they see unknown state. Note that the resets fall before
any clock edge on purpose. A register clocked while its reset is unknown
takes the else branch of its reset condition and would hide a missing reset.

.. code-block:: sh

   make reset-check
   make reset-check RESET_FILES="..."   # other sources, package first

Flat timing
-----------

The partitions are timed at the top through their Liberty views, which
leave out the paths inside them. This check reads both netlists, links the
top with the partition's netlist under all eight instances, reads the top's
SPEF and the partition's SPEF once for each instance, and propagates the
clocks. One session runs for each corner and mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Modes
     - Slack checked
   * - SS
     - ``func``, ``shift``
     - setup and hold
   * - FF
     - ``func``, ``shift``
     - hold

The port budgets count from the mean clock arrival at the registers, which
the constraints find as they are read. Each session therefore reads the
parasitics before the constraints, as the sign-off does, and again after
them (a load set later is timed only after a new read), and logs the
register taken as reference. Read the other way round, the reference was a
register whose routed arrival lay about 12 ps from the mean at SS. Here the
mean is taken over every register of the block, the partitions' included;
the top's own sign-off sees only the top's registers, and the top's layout
keeps a margin for the difference ("Layout of csir_top", section "Clock
tree").

Each session reports the worst setup and hold slack, the worst paths, and
the worst paths that enter or leave a partition, in
``build/checks/flat/CORNER-MODE.txt``. It fails on any negative slack. It
also lists every driver that the SPEF files leave without parasitics, by
cell and pin, and fails if any of them has a load, because a loaded net
without its wire is timed too fast. Drivers that drive nothing (unused
full-adder outputs, unused memory read bits) are listed and accepted.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/csir_top/6_final.v``
   * - ``FLAT_PART_NETLIST``
     - ``build/csir_part/6_final.v``
   * - ``FLAT_TOP_SPEF``
     - ``build/csir_top/6_final_@.spef``, with ``@`` the corner (``ss``, ``ff``)
   * - ``FLAT_PART_SPEF``
     - ``build/csir_part/6_final_@.spef``

Where a level writes one SPEF for all corners, the name without ``_@``
(``6_final.spef``) is read instead. Until the final netlists and SPEF files
exist, the target fails for the missing inputs.

``make flat-timing-placed`` runs the same sessions on an earlier stage,
``FLAT_STAGE`` (``3_place`` by default). It writes both netlists, estimates
the parasitics from the placement, and times with ideal clocks. Its logs and
reports say so in a ``NOTE`` line, and its slacks are estimates.

.. code-block:: sh

   make flat-timing
   make flat-timing-ss-func
   make flat-timing-placed FLAT_STAGE=4_cts

SLVT share
----------

The check counts the standard cells of a level by threshold flavour and
fails if SLVT cells are more than 32% of them. Taps, fillers and decap cells
are left out, and so are the memories and partitions. It reads
``build/LEVEL/VT_STAGE.def``, or the stage's netlist where there is no DEF.

.. code-block:: sh

   make vt-share                    # 6_final
   make vt-share VT_STAGE=3_place

Clock tree
----------

For each level and each corner (SS, TT, FF) a layout session reads the
stage, constrains it with the level's ``func.sdc``, propagates the clocks,
and gives each clock's insertion delay at the register clock pins and at
the macro clock pins (the memories, or the partitions at the top): the
least, the mean and the greatest, and their spread. It adds the number of
buffers and inverters in the tree and the worst skew between clock pins that
share a path, clock gates included. The parasitics are read from
``build/LEVEL/CLOCK_STAGE_@.spef``, or the same name without ``_@``, where
that exists, and are otherwise estimated from the placement with a ``NOTE``.
The report of all corners goes to ``build/LEVEL/reports/clock.txt``. At the
top, the figure for a partition is the arrival at its clock pin, to which
the partition's own insertion delay adds.

The check fails only if a clock has no buffer or inverter in its tree, or if
the stage cannot be timed: a missing database, constraint or view, or a
register clock pin of the clock without an arrival.

.. code-block:: sh

   make clock-report                       # 6_final
   make clock-report-csir_part CLOCK_STAGE=4_cts

Spare cells
-----------

``make spare-use`` counts each level's spare cells by kind in its final DEF,
apart for the groups and the pool, and writes the table to
``build/checks/LEVEL/spare_use.txt``. ``make spare-use-eco`` adds the spares
that the ECO took, read from its assignment
(``build/eco/csir_part/spare_assignment.txt``), and fails where the ECO took
a spare outside the pool, a cell that is no spare of the named kind, or
where the pool holds less than 1.5 times what the ECO took of a kind. Every
spare keeps its master from the clock tree on, and ``make spare-use`` fails
on a spare whose master is not the one its name gives. The floorplan check
counts the spare groups of each level and tests that every pool spare lies
within 12 um of a quantizer register.

Run reports
-----------

``make power-breakdown`` splits each sign-off run's power, read from the
sign-off's own per-instance table, into the memories' ``power.macro_mw``,
each memory kind's own Liberty power, registers, combinational logic, the
clock network and leakage, and fails unless the parts add up to the run's
figures. ``make worst-paths`` lists the five worst setup and hold paths of
each sign-off run and of flat timing, with the units that each crosses, and
fails unless the worst path of each list is the run's worst slack. Both read
``SIGNOFF_DIR`` (default ``build/signoff``) and write under
``build/reports/``.

ECO revision
------------

``make eco-checks`` runs the checks on the ECO revision: the scan shift of
the ECO partition's final netlist, the reset check on the patched copy of
the RTL, flat timing of the base top with the ECO partition's netlist and
SPEF, and the spare use of the ECO, in ``build/checks/eco/``. ``make signoff`` runs the base checks on
the final databases (``SCAN_STAGE=6_final``) and then these.

Failing cases
-------------

Each check was run once on a damaged copy and failed as below.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - Result
   * - ``scan-sim``
     - the partition's placed database with the ``SE`` pin of one flop of chain 5 tied low
     - chain 5 gave unknown data from shift 433 on, 49 mismatches, 13 chains passed
   * - ``scan-sim``
     - the top's placed database with the nets on ``scan_in[2]`` and ``scan_in[3]`` of ``u_part3`` swapped
     - both pins reported as coming from the other port, 44 and 45, while all 22 chains of the top passed
   * - ``scan-sim``
     - the top's placed database from before the chains were resized (12 a partition, 20 of its own)
     - both counts reported against 14 and 22
   * - ``reset-check``
     - ``apb_registers`` without the reset of ``pslverr``
     - ``apb_pslverr`` unknown in 11 samples
   * - ``flat-timing``
     - the top's final SPEF with every capacitance five times larger, at SS in ``shift`` mode, which passed on the clean copy
     - setup -5,683 ps and hold -299 ps, the worst boundary path -4,819 ps
   * - ``flat-timing``
     - the partition's estimated SPEF cut off halfway
     - stopped with a syntax error at the end of the file
   * - ``flat-timing``
     - a partition SPEF that holds one net
     - 297,208 loaded drivers without parasitics, the first five named
   * - ``flat-timing``
     - no final netlists or SPEF files yet
     - stopped on the missing inputs, all of them named
   * - ``vt-share``
     - the partition's placed DEF with every LVT cell and every inverter made SLVT
     - 47.5% against 32%
   * - ``clock-report``
     - the partition after clock tree synthesis with every clock buffer and inverter removed
     - no tree on ``core_clk``
   * - ``spare-use``
     - a copy of the partition's final DEF with ``spare_pool0_sdfhx1_0`` changed to ``SDFHx2_ASAP7_75t_R``
     - ``spare_use: FAIL, 1 spares changed master: spare_pool0_sdfhx1_0 (SDFHx2_ASAP7_75t_R)``
   * - ``spare-use-eco``
     - the ECO's assignment with one flop taken from a group of the array
     - the ECO took ``spare_g00_sdfhx1_0``, outside the pool
   * - ``spare-use-eco``
     - the pool checked against 1.7 times what the ECO took, in place of 1.5
     - AO21x1, AO221x1, AO32x1, INVx1, NOR2x1 and OR3x1 short
   * - ``check-floorplan``
     - a plan of 5 um for the pool's reach and of 30 spare groups at the top
     - every pool spare within 6.5 um, plan 5, reported as failing
   * - ``power-breakdown``
     - the partition's power table without its leakage column, without the quantizer's 728 rows, and without ``clocks.log``
     - the header reported against the expected one; a sum of 59.4470 mW against 59.5832 mW; the missing file named
   * - ``worst-paths``
     - a timing report cut after 100 lines, and reports without their worst path
     - the last path named as having no slack; the worst path reported against the run's worst slack
