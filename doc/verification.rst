Verification
============

The design is verified against a bit-exact reference model in Python
(``model/csir_model.py``) by one self-checking testbench of the whole block
(``tb/csir_tb.sv``). The model and the testbench were written from the
specification and the interface specification, apart from the RTL. The
model generates every test case (``model/make_cases.py``, ``make cases``) as
a list of transactions and the outputs that each stream must carry; the
testbench drives the transactions with their timing, compares both output
streams beat by beat, and checks the stream rules with assertions. The
format of a case is given in ``tests/cases/README.rst``.

Runs
----

The sign-off command runs the twelve runs below in Verilator, from the RTL
(check ``bench``) and from the netlists (check ``gatesim``). You can run them
yourself with ``make bench``, which runs them in Verilator and in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+case=workload``
     - 30 reports of rank 1 and 2 with all 24 slots resident and readouts between them; gives ``report_cycles``, ``readout_cycles`` and the activity for power
   * - ``+case=stalls +stall=30 +seed=2``
     - random back-pressure on every stream
   * - ``+case=ranks``
     - rank changes, slot release and take-over, rank-2 scoring in one pass
   * - ``+case=rotating``
     - a pair correlated on every unit while the unit phase turns (review case R2)
   * - ``+case=backtoback``
     - reports as fast as they are admitted, two of one user in a row (R3, R8)
   * - ``+case=race``
     - readouts against copies of the same slot, a readout held 1,500 cycles (R4, S1)
   * - ``+case=core_reset``
     - core reset in mid-pass and mid-readout, a report in the first cycle after release (R6)
   * - ``+case=apb_reset``
     - APB reset with non-default registers, an access in the first cycle after release (S4)
   * - ``+case=two_residents``
     - short passes against the copy (R7)
   * - ``+case=malformed``
     - one report failing each drop check, then ``ERRORS`` (R8)
   * - ``+case=metric_stall``
     - ``metric_tready`` held low for 1,000 cycles at the end of a pass (S2)
   * - ``+case=sparse +test_mode=1``
     - residents in slots 0, 4, 8, 12 and 16 only (S3), with ``test_mode`` high so that both resets reach the registers through the synchronizers' bypass

The sign-off command allows at most twelve runs, so the test-mode run is
the sparse case rather than a run of its own. Only the reset synchronizers
read ``test_mode``, so the case checks the same function in both modes. In
test mode the testbench drives ``core_rst_n`` a quarter period after the
rising edge of ``core_clk``. Through the bypass the pin reaches the
clock-gate enables at once, and a change on the falling edge would race the
clock-gate cell's own sampling.

Stream port checks
------------------

The testbench runs one transaction at a time, so it cannot place a request
or a header within a cycle or two of another event. A directed testbench,
``tests/directed/stream_ports_tb.sv``, drives ``csir_top`` cycle by cycle
for those cases. It takes two reports of user 0 that both write slot 0, with
their rows and readouts, from the reference model
(``tests/directed/stream_vectors.py``), and the second report's header alone
as a one-beat report, which the model drops. Each scenario resets both domains
and loads the first report. A readout is judged by the order in which its
request and the second report's header were accepted at the pins, and every
failure prints the rule of the interface specification that it breaks.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Rule of the interface specification
   * - ``baseline``
     - each report and readout alone
     - Readout stream: the resident precoder, with the first beat at most 14 cycles after the request
   * - ``request_after_header_N``
     - a request for slot 0 accepted N cycles after the second report's header, N from −1 to 3
     - Readout stream: the old precoder for a request before the header and the new one after it, either one in the header's own cycle, which the interface leaves open
   * - ``enable_fall_N``
     - ``CTRL.ENABLE`` written 0 so that it falls in the core N cycles (0 to 3) before the header, a request for slot 0 six cycles after the header, then ``ENABLE`` written 1
     - Readout stream, as above, for a header that waits in the report slice
   * - ``enable_config_N``
     - the same window for N of 1 and 2, then ``K0`` written 2 and ``ENABLE`` written 1
     - Acceptance of a report: the report uses ``K0`` = 24, in force when its header was accepted, so it is kept, ``ERRORS`` reads 0 and slot 0 returns the new precoder
   * - ``readout_tail``
     - ``precoder_tready`` held low for 40 cycles after 150, 158 and 159 beats of a readout, with a second request presented at once
     - Readout stream: no request is accepted before the last beat of the previous readout has left the pins
   * - ``one_beat_report``
     - the second report's header alone with ``report_tlast``, then the second report, then a request for slot 0
     - Report stream: the one-beat report is dropped and ``ERRORS`` reads 1. The next beat is read as a header, so the second report is accepted, its row arrives and slot 0 returns the new precoder.

In every scenario a monitor also fails each cycle in which
``request_tready`` is high while a readout still has beats to send, a
stalled precoder beat changes, or ``precoder_tlast`` is not on beat 159 alone.
The enable scenarios read ``core_enable`` inside the top to place the
header, because no pin shows the cycle in which ``ENABLE`` falls in the core.

Run it with ``make stream-check``, which writes the vectors to
``build/checks/stream/vectors`` and runs the testbench in Verilator and then
in the four-state simulator (``make stream-check-verilator`` and ``make
stream-check-simulator`` run one). Each run takes seconds and passes only
with exit status 0 and one ``STREAM CHECK PASS`` line, so a missing vector
file, a failed build and a time-out all fail. ``make signoff`` runs it with
the project's own checks.

On the RTL of commit ad2089b, 12 of the 87 checks fail in both simulators.
A request accepted one cycle after the header returns the old precoder, and
so does a request accepted while a header waits in the report slice. A
header that waits there takes the ``K0`` written afterwards and is dropped.
``request_tready`` rises while the last beats of a readout still wait at
the pins.

The ``one_beat_report`` scenario waits at most 2000 cycles for a header or a
request to be accepted and then withdraws it, so a core that stops
admitting fails the scenario rather than the run. On the RTL of commit
d08c142 it fails 3 of its 9 checks in both simulators, and the other 86
checks pass. The decoder raises its header strobe and drops the report in
the same cycle, and the scheduler keeps ``pending`` set, because the strobe
takes priority over the drop. No header is admitted after that, and a
readout of slot 0 waits for the dropped report until a core reset.

Reset and crossing checks
-------------------------

A second directed testbench, ``tests/directed/reset_ports_tb.sv``, drives
``csir_top`` through resets of either domain at chosen phases and checks the
ports against the interface specification, sections Resets and APB
registers. Its reports, rows and precoders come from the reference model
(``tests/directed/reset_vectors.py``). Verilator starts every register at a
random value and the four-state simulator starts them unknown.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Rule of the interface specification
   * - ``bringup``, ``bringup_after_N``
     - power-up with both resets low, ``UNITS`` = 7 and ``K0`` = 30 written while the core is in reset, a report offered at the release, after 0 to 3 earlier core resets
     - Resets: no header or request before the replay (at least 2 APB periods after the release), and the row uses the written values
   * - ``enable_in_reset_late``, ``enable_in_reset_early``
     - ``CTRL.ENABLE`` written 0 during a core reset, a report offered after the release
     - APB registers: the report waits 300 APB cycles while the replay has arrived, and is admitted once ``ENABLE`` is written 1
   * - ``readout_reset_P``
     - a readout of slot 3 cut at 40, 61 and 100 beats by a core reset of P periods (1/3, 1.6, 2.5, 5, 9, 30)
     - Resets: no precoder beat until a new request, slot 3 reads zeros, a new report's row and readout match the model
   * - ``pass_reset_P``
     - all 24 slots resident, a rank-2 report of user 5 cut 400 cycles after its header by a reset of P periods (1/3, 2.5, 5), then 24 new reports
     - Resets and Metric stream: every later row equals the model's from a reset block, no beat carries the dropped report's tag
   * - ``crossing_sweep``
     - 640 resets of either domain, short and long, at 0.5 ns steps over 40 ns around a write or an error-count transfer, with reports dropped meanwhile
     - APB registers: the configuration in force and ``ERRORS`` after each, and every ``ERRORS`` read a count that the core held
   * - ``figures``
     - writes at random phases, core resets, error counts
     - APB registers: the crossing times, printed as ``measured:`` lines
   * - ``release_at_replay``
     - ``UNITS`` written 10, 20 and 7 back to back during a core reset, so that 7 completes at the edge at which the replay of 20 starts, and ``core_rst_n`` released 17 core periods before that edge, shifted from −2 to +2 ns in 0.1 ns steps, a report offered at the release
     - Resets: the first row uses ``UNITS`` = 7 whenever the core leaves reset (the 18th ``core_clk`` edge after the release) after that write completed, and 20 or 7 otherwise
   * - ``apb_pulse_after_release``
     - ``UNITS`` = 20 in force, a core reset just after the sample of the core's call is raised, so that the core acknowledges it in reset, ``UNITS`` = 7 written two APB cycles later, the core leaving reset 0.5 to 3.5 ns after that write in 1 ns steps, and ``apb_rst_n`` low for 3 ns from 0 to 8 ns after that in 0.5 ns steps (68 steps), a report offered at the release
     - Resets: the first row uses ``UNITS`` = 7 or, after the APB reset, the reset values, and ``UNITS`` and ``K0`` read back their reset values
   * - ``release_at_call_drop``
     - ``UNITS`` = 20 in force, the core's call cut by a core reset after one ``apb_clk`` edge has taken it, so that its sample is raised at the edge where the APB side's view of the call drops and ``UNITS`` = 7 is written, and the core leaving reset −1 to +3 ns from that edge in 0.1 ns steps, a report offered at the release
     - Resets: the first row uses ``UNITS`` = 7 whenever the core leaves reset after that write completed, and 20 or 7 otherwise

A monitor on 16 signals of the crossing, named in one block of the
testbench, fails any change of held data while its handshake is open:
``replay_data`` while ``replay_request`` differs from ``replay_ack_sync`` or
``replay_request_sync`` from ``replay_ack``, and ``errors_held`` while
``errors_request`` differs from ``errors_ack_sync`` or, with the APB side
out of reset, ``errors_request_sync`` from ``errors_ack``.

``apb_pulse_after_release`` and ``release_at_call_drop`` read three signals
of the crossing to place their stimulus (the replay request, the call mark
of its data and the core's call) and judge only at the ports.

To reproduce a synchronizer whose first stage resolves late,
``make reset-ports-check-late`` builds the testbench in Verilator with
``tests/directed/sync_cell_late.sv`` in place of ``rtl/common/sync_cell.sv``.
In the instances named by ``+late_sync=NAME,NAME``, the model's first stage
takes every change one edge late, and with ``+late_seed=N`` every instance
does so at random. It never holds a change for two edges in a row. The
target makes the replay request's synchronizer (``u_request_sync``) late and
runs ``release_at_call_drop`` alone, which then also fails unless that
synchronizer was late at least once. You can change both with
``RESET_PORTS_LATE`` and ``RESET_PORTS_LATE_SCENARIOS``. Random late edges
also lengthen the crossing times that the directed scenarios rely on to
place their stimulus and to wait for ``STATUS``, so a failure in that mode
must be traced before it is taken as a fault.

Run it with ``make reset-ports-check`` (both simulators and the late run,
about a minute and a half), which ``make signoff`` and CI run. Each run
passes only with exit status 0 and one ``RESET PORTS CHECK PASS`` line. On
the RTL of commit 33c5420 every scenario but the longer readout resets
fails: ``report_tready`` rises 4.4 ns after
the release and the report uses the old ``K0``, a report is admitted while
``ENABLE`` is 0, a precoder beat leaves at edge 5 after a third-period reset,
12 rows differ after a cut pass, and ``errors_held`` changes from 8 to 0
while its request is open. The checks that the old RTL passes were each
seen to fail on a broken copy of the mended crossing or slices (replay data
that follow the registers, ``ERRORS`` with its low bits cleared,
``CONFIG_SYNCED`` tied to 1, no ready, ready on the first replay after a
core reset whether or not it answers the core's call, no replay after an APB
reset, a slice reset four flops late, an unreset ``m_tvalid``).

The measured crossing times count ``apb_clk`` edges after the event. At
commit 7013d6d with seed 1, in both simulators, they are at most 3 edges
from a write's completion to the value in force in the core (32.4 ns, so
3.24 periods), 8 to a ``STATUS`` read that returns ``CONFIG_SYNCED`` 1, 2
for ``CORE_READY`` to follow the core, and 6 for ``ERRORS`` (commit dcc192d,
seeds 1 to 3, gave the same counts). With every synchronizer of the crossing
late (``make reset-ports-check-late
RESET_PORTS_LATE=+late_sync=u_config_crossing
RESET_PORTS_LATE_SCENARIOS=figures``, commit 7013d6d, seed 1) they are 4
edges (43.1 ns), 10, 3 and 8. ``STATUS`` is polled with reads two cycles
apart, so the second figure can be one edge above the first read that
could have returned 1. The testbench does not measure a write that
completes at the first edge after an APB reset at which ``apb_pready`` is
high; the interface specification's bounds for that case come from the
crossing's cycle count. After a core reset the first
``report_tready`` came 60 or 61 ``core_clk`` edges after the release. In
RTL, every flag is low at the first edge after ``core_rst_n`` falls. Only
the late run models metastability, and its model delays a whole change by
one edge. The testbench therefore cannot show a bitwise mix of two counts or
a synchronizer that resolves more than one edge late, and it runs on RTL
only.

Each of these checks was therefore seen to fail before its fix (design
review rows S5 to S10). With the fixes of commits c9833c9, 8093100, d08c142
and the decoder's one-beat fix after them, all 95 checks pass in both
simulators.

The last two scenarios cover design review rows C1 and C2. On the RTL of
commit 08bb4b1, before their fix, ``apb_pulse_after_release`` fails in 36
of its 68 steps in both simulators, the first with the core leaving reset
0.80 ns after ``UNITS`` = 7 was written and a first row at ``UNITS`` = 20.
``release_at_call_drop`` passes there in both simulators, because with
two-edge synchronizers the old sample and the core's new call reach the
core at the same edge. In the late run it fails in 14 of 41 steps, the
first with the core leaving reset 0.36 ns after the write and a first row
at ``UNITS`` = 20. The read-back and placement checks were seen to fail on
broken copies of the fixed RTL (registers that keep ``UNITS`` through an
APB reset, a call mark that follows the request). With the fix of commit
e364adf, all 266 checks pass in both simulators and the 4 of the late run
pass.

Bound checks
------------

``make bench`` also compiles ``tb/bound_checks.sv``, which binds the checks
below into the clock-gate cell, the three memory macros and the partition.
The sign-off command's design check counts every bind as the bench reaching
inside the design and fails, so the design description's bench files leave
this file out, and the sign-off command's bench, gate-level and mutant checks
run without it. The checks take ``core_clk`` and two flags from the
testbench:

- the checks other than Gate clock are on once the first core reset has
  been released for 32 cycles;
- the block is idle from 32 cycles after the release of a core reset until
  the testbench first presents a report or a readout request.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound into
     - Fails when
   * - Gate clock
     - every ``ICGx1_ASAP7_75t_R``
     - the gated clock rises while ``core_clk`` is low
   * - Idle gates
     - every ``ICGx1_ASAP7_75t_R``
     - the gated clock rises while the block is idle
   * - Memory map
     - ``fakeram_256x64``, ``fakeram_256x128``
     - an access is at address 240 or above (slot or user 24 or more)
   * - Written words
     - ``fakeram_256x64``
     - a bank word is read that no write has filled since the run began
   * - Idle memories
     - all three macros
     - a macro is enabled while the block is idle
   * - Copy before report
     - ``csir_part``
     - a start-report command reaches a partition between copy go and ``copy_done``

The idle rules rest on the specification: every memory access belongs to a
report, a pass, a copy or a readout, and a core reset drops all of them and
clears every slot. The specification says that the clock gates gate idle
lanes, the combiner, the expander and the readout path, but does not state
that a gate is closed whenever its unit is idle. The check applies that
reading to every gate, those of the decoder, reducer and row store included.
The written-words rule holds because a slot becomes resident only through a
copy, which writes all of its words, and neither a pass nor a readout reads
a slot that is not resident.

Each check was seen to fail on a changed copy of the RTL: Gate clock, Idle
gates, Written words and Idle memories on the mutants below, Memory map on
mutant 94 with Written words turned off, Idle memories of the banks with
their enable tied high, and Copy before report with a scheduler changed to
admit the next report during the copy.

Coverage and mutants
--------------------

The sign-off command's coverage check (run at commit 9c59ff3) found 99.7% of
the lines and 98.9% of the branches reached. Nine branches are not reached,
listed in the check's ``uncovered.txt``: the test-mode arm of the reset
synchronizer, the unit-count clamp in the partition (the top clamps the value
before it reaches the spine), two default arms of the trigonometric table,
the reciprocal's clamp at 65535 for a norm that is a power of two, a report
whose last beat is its header, the decoder's default arm, and the scheduler
freeing two rows in one cycle. No exclusion is used. The test-mode run now
takes the synchronizers' test-mode arm, but the coverage check has not been
run since.

The mutant check of the top caught 28 of the 30 mutants drawn over all
modules and 17 of the 20 drawn in control logic, and that of the partition
29 of 30 and 18 of 20, above the bars of 26 and 14. The survivors were then
given tests. Each mutation was applied by hand to a copy of the RTL, and the
affected runs were built in Verilator with the testbench's models and again
with the sign-off command's cell and macro models. The sign-off command's
mutant check has not been run again. Of the survivors, only mutant 24 shows
at the ports, so it is the only one that the sign-off command's bench can
catch. The others are caught in ``make bench`` by the bound checks, or not at
all.

In ``make signoff`` at commit 0e5124c the top's mutant check caught 28 of 30
and 17 of 20. One survivor lies in the configuration crossing: the condition
that opens the ports only on a replay that answers the core's call, stuck at
1. No case of the sign-off bench resets the core while a replay is under
way, and all twelve of its runs are taken. ``make reset-ports-check``
catches it in scenario ``release_at_replay`` (15 of 41 steps fail with the
mutant), but the sign-off's mutant check does not run that testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Caught by
   * - top
     - 18: the clock of one reducer clock gate inverted
     - Gate clock, in the first cycle of every run (the reducer's gates are open in reset). The register takes each value half a cycle early, which no port shows.
   * - top
     - 24: the east reset synchronizer's bypass takes the inverted pin
     - The test-mode run, in the sign-off command's bench too. The reducer stays in reset while the pin is high, so no metric row comes and the run fails on its watchdog. In ``make bench``, Idle gates fails first, on the reducer's gates.
   * - top
     - 93: the copier's slot register loads every cycle
     - Not caught, and not reachable through the ports. The register only follows the start-report command, and a report is admitted only after the previous copy is complete in every partition, so at a partition's ports the next start report came at least 33 cycles after ``copy_done`` in every run. Copy before report states this rule.
   * - top
     - 94: the lanes read the banks while idle
     - Written words, at the first read of a slot that no copy has filled. With that check off, Memory map fails on lane 4 in round 4 (slot 24, address 240). The extra reads left the outputs and the ``report_cycles`` and ``readout_cycles`` figures of every run unchanged.
   * - top
     - 102: a combiner's clock-gate enable stuck at 1
     - Idle gates, after the first reset of every run.
   * - partition
     - 19: the working copy's write enable inverted at the macro
     - Idle memories, after the first reset of every run. A word's address and data stay on the write port after its valid cycle, and valid is never high twice in a row, so the inverted enable writes each word a cycle late. In every run a word was first read at least 15 cycles after it was written.
   * - partition
     - 107: ``rst_n`` in place of ``~rst_n`` in a combiner's clock-gate enable
     - Idle gates, after the first reset of every run.
   * - partition
     - 111: unit 0 of the builder waits for unit 4's working-copy flag, and unit 4 for unit 0's
     - Not caught. It matters only if unit 0 is handed over before unit 4's blocks are taken, which no run comes near. The working copy takes one block a cycle from the start-report command, and at least 14 of its 16 blocks are free then, so unit 4's blocks are taken within ten cycles. In every run this was at least four cycles before unit 0 was handed to the expander.

ECO revision
------------

The ECO revision's expected values come from the reference model with its
rounding switch (``model/make_cases.py --quantizer round``), which
``make eco-cases`` writes to ``build/eco/cases``. The testbench reads a case
folder given as ``+cases=DIR``, by default ``tests/cases``. A directed case,
``quantizer_edges``, drives reports whose values reach the quantizer at and
near both saturation limits (−1,024, and 1,020 to 1,023) and on exact
halves of both signs (−12, −4, 4, 12), in both layers of a rank-2 report;
the model prints how many values of each kind the case gives. It passes on
the base RTL with truncated values and on the patched RTL with rounded ones.

``make eco-bench`` runs the twelve runs and the directed case on the patched
RTL in Verilator and in the four-state simulator. With the base revision's expected values
every run fails, which was seen once. The sign-off command's bench holds at
most twelve runs, so the ECO revision's design description
(``designs/*.eco.json``, written by ``scripts/eco_designs.py``) replaces the
two-resident case by the directed case. The sign-off command's gate-level
check runs that bench on the ECO partition's final netlist.

Own checks
----------

Beside the sign-off command, the project's own scripts simulate a scan
shift through every chain, run a short four-state simulation in which no
control output may be unknown after reset, and time both levels flat. They
are described in the document on checks (doc/checks.rst). The four-state
reset bench (``tb/reset_check_tb.sv``) runs the core clock at 904 ps, the
period of releases 1.0 and 1.1. It is kept byte for byte with the testbench,
and its verdict does not depend on the period, because the simulation has
no cell delays.

Known weaknesses
----------------

- The testbench measures ``readout_cycles`` and ``report_cycles`` but does not
  fail a run on them; the sign-off command's goals hold the workload's figures
  to their limits.
- The bound checks run only in ``make bench``. The sign-off command's mutant
  check runs without them, so mutants 18, 94, 102, 19 and 107 can be
  expected to survive there as before.
- The bound checks see the lanes only through the banks' pins. A lane that
  reads a resident slot in a round in which it is not scheduled passes them.
- The idle checks cover only the window after a core reset. Idle stretches
  between reports are not checked.
- The reference model and the testbench came from one reading of the
  specification. Where the specification was ambiguous, the RTL authors and
  the model's author each chose a reading and wrote it down; every such
  choice agreed in the end, but only the twelve cases test them.
- No bench case has a rank-2 report with 32 coefficients a layer, the case
  in which the pass reads unit 0's last word only 17 cycles after it is
  written (design review, X4 and X10). All twelve runs that the sign-off
  command allows are taken, so the worst lead is checked only by the
  review's own run, which is not in the repository.
- The two-entry stream slice was compared with the slice it replaced only
  by the review's side-by-side simulation, which is not in the repository.
  ``make stream-check`` tests the ports against the interface
  specification.
- ``make reset-ports-check`` runs on the base RTL only. Its expected
  precoders are the truncating quantizer's, so the ECO revision's RTL is not
  run through it, and no netlist is.
- The crossing's timing argument (a replay that answers an older call
  reaches the core before the new call is raised) rests on the crossing
  paths' bound of one core period against an APB period of 12.3 core
  periods. Simulation shows it at the specified clocks only.
