15: core reset hold, crossing handshakes and a top grid within M7
=================================================================

Release 1.3 changes the top alone. Simulating ``csir_top`` at its ports
against the interface specification showed two RTL faults in the core reset,
and the locked limits began to hold the supply grid to the layer budget,
which the top's M8 and M9 mesh broke.

Core reset
----------

``reset_sync`` held its output low for two edges whatever the pulse. For a
pulse that held no clock edge, the decoder, scheduler, readout controller
and reducer were in reset at edges 1 and 2 and ran again from edge 3, while
partition k took the reset through k + 1 spine stages and its input
register, around edges k + 2 to k + 4. Partition 7 worked on the dropped pass
and readout until about edge 9, so a precoder beat left without a request
(the readout controller's own assertion fired) and later metrics against the
interrupted report's slots came out wrong until a reset of about 30 cycles.

Each end now holds its synchronized reset 16 more cycles (``reset_hold``).
The ends are in reset at edges 1 to 18, partition 7 at edges 10 to 27.

Crossing
--------

A core reset cleared ``replay_ack`` but not the APB side's request or the
core's synchronizer of it, so after an odd number of replays the core took
the APB side's last toggle as a new request in its first cycle, loaded data
frozen since before the reset and opened its ports 5 to 12 core cycles
after release. The error count's held bits were cleared by a core reset
while their request crossed. Request and acknowledge of both handshakes now
take only the APB reset, in each domain (``u_apb_core_reset_sync`` is new),
held data change only when a request is raised, and the core opens its
ports only on a replay sampled after the APB side saw its call for one.

A review of that change (design review, C1 and C2) then found two races in
which the ports still opened on an older sample: a replay that started at
the edge where the APB side's view of the call dropped could reach the core
after its new call when the request's synchronizer resolved one edge late
(37 of 2,001 trials of a sweep), and a short APB reset pulse just after a
core reset let the core take the last sample again (3 to 6 in 2,000 random
rounds a seed). The core now calls only after three quiet cycles, and the
core side of the APB reset is held 48 core cycles (commit e364adf). The
review's benches found none after the fix, with and without metastable
synchronizers.

``make reset-ports-check`` (new) fails on the RTL of 33c5420 in every
scenario but the longer readout resets and passes its checks on the new
RTL. ``make bench`` keeps its figures (975 and 11). After a core reset the
first ``report_tready`` comes 60 or 61 core cycles after release.

Supply grid
-----------

The limits now give ``top_supply_layer`` (M7 at the top, M6 in the
partition). The top's grid lost its M8 and M9 straps and puts its supply pins
on its 275 M7 straps a net. The sign-off feeds each net over its pins' top
layer, so the partitions' current now reaches a source half a micron from
their pins, with no V7 and V8 stacks on the way.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top, base revision)
     - 1.2 at 5b703a7
     - 1.3 at 0e5124c
   * - Supply pins
     - 155 M9 straps a net
     - 275 M7 straps a net
   * - Static drop, VDD
     - 0.95%
     - 0.61% (VSS 0.53%)
   * - Setup at SS, hold
     - +2.4 ps, +6.6 ps
     - +10.5 ps, +8.0 ps
   * - Synthesized cells
     - 27,185
     - 26,932
   * - SLVT share
     - 21.6%
     - 17.0%
   * - Flat timing, setup at SS and hold at FF
     - +6.3 ps, +6.7 ps
     - +13.0 ps, +8.0 ps

The first ``make signoff`` of the new design (commit dcc192d) passed every
run but the ECO top, whose ``rtl`` and ``mutants`` checks could not
elaborate ``csir_top``: ``designs/csir_top.eco.json``, which
``scripts/eco_designs.py`` writes from the base description, had not been
rewritten after ``reset_hold.sv`` joined the RTL. Its bench passed, because
the bench's simulator finds modules through an include path. Commit 08bb4b1
rewrote both ECO descriptions. Its ``make signoff`` passed the base
partition, the base top (+9.9 ps setup, +6.5 ps hold, drop 0.61%) and the
ECO partition, and was stopped during the ECO top's run once the review's
races were known. The sign-off mutant check of the base top at dcc192d left
one mutant of the new crossing alive (``core_ready`` set on any replay);
the testbench's scenario ``release_at_replay`` now catches it. ``make
signoff`` ran again on a clean clone of commit 0e5124c, which carries the
race fixes (run record ``make-signoff-0e5124c.rst``).

Not checked: the reset and crossing testbench runs on RTL only, and the
crossing's ordering argument holds at the specified clocks (an APB period
of 12.3 core periods); a slower ``apb_clk`` only widens it, a much faster
one was not studied.
