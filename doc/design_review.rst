Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan added
four cases (S1 to S4). The stream slices at the top's four ports, added for
release 1.2, were reviewed the same way against the requirements, the
specification and the RTL (S5 to S9). Its fixes brought a tenth case to light (S10). That review found no fault in the
slice's handshake (45 random runs in both modes, full rate sustained), in
back-to-back reports, in the slices' resets, in the readout's worst case
(14 cycles by design) or in the decoder's pair sums (old and new decoder
compared over all 78,125 combinations of nibble counts). It ran no timing,
layout, scan or four-state simulation. The plan of the rounding ECO was reviewed the same
way, before its layout script was written, by a reviewer who got only the
requirements and the plan (E1 to E9). Two changes for 813.8 ps were
reviewed by reviewers who had not written them: the expander's register
between the beam sum and the normalization shift (X1 to X10) and the
two-entry stream slice (S11 to S21). Both reviews ran the bench, the stream
checks and the reset check, and directed simulations of their own (the
expander against its previous RTL one cycle later over about 189,000 ports,
the slice against its previous RTL over 1,200,000 cycles in two simulators,
each also failing on deliberate faults). The core reset hold and the
crossing's handshakes of release 1.3 were reviewed the same way (C1 and C2),
with a sweep of release times against a synchronizer that resolves one edge
late and random resets of both domains, 2,000 rounds a seed with and without
metastable synchronizers. That review found the reset hold sound at every
phase of a pass and a readout (worked by hand and through the directed
testbench), held data stable and no deadlock in about
12,000 rounds. The reviewers' own directed benches stayed in scratch
folders and are not part of the repository; the two cases of C1 and C2 are
scenarios of ``make reset-ports-check``. Each row gives the failing case as found, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their case (``+case=NAME``). Where
the covering test or run has not passed yet, the last column says so; the
README's table of results gives the current state.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A rank-2 report ran one pass per layer, about 1,920 cycles at four lanes, and the first layer's pass scored the stale second slot.
     - high
     - Both layers are scored in one pass with two complex multipliers per lane. ``report_cycles`` counts each report, rank 1 or 2. The report's own slots are skipped.
     - ``workload`` and ``ranks`` (rank-2 reports), goal ``bench_report_cycles``
   * - R2
     - The chain added complex partials of different units. A pair correlated on every unit, with the unit phase turning by a quarter turn, summed to zero.
     - high
     - Each unit's partial is squared to a real power in the partition; the chain and the reducer add powers.
     - ``rotating``
   * - R3
     - Four lanes gave at least 1,006 cycles once fill, drain and the expander's lead were counted, and a report accepted during a running pass also counted that pass.
     - high
     - ``CORRELATOR_LANES`` is 5 or 6 (800 or 640 cycles a pass). ``report_tready`` admits a report only in the last 100 cycles of the previous pass. The latency table includes lead and tail.
     - ``backtoback``, ``workload``; first synthesis count
   * - R4
     - A readout of a slot ran across a report's copy into that slot, so the precoder mixed two reports, and a waiting readout lost 40 cycles.
     - high
     - A readout and the copy of its slot never overlap, and the interface specification states which precoder a readout returns.
     - ``race``
   * - R5
     - With the readout controller in the middle of the strip, the far unit took 13 to 15 cycles against the limit of 14.
     - medium
     - The controller and its pins sit at the west end of the south band under ``u_part0``. The readout spine is registered at every second partition, and readout goes ahead of the copier at the banks.
     - goal ``bench_readout_cycles`` (10 cycles); the routed top meets setup at SS (+16.7 ps, worst on ``precoder_tready`` into the readout controller)
   * - R6
     - After a core reset alone, the core's configuration returned to defaults while the APB side still read the written values.
     - high
     - The APB side owns the configuration and replays it when the core leaves reset. The core's ports stay not ready until the replay has arrived.
     - ``core_reset``
   * - R7
     - Short passes with one or two other residents used every working-copy read, so the copy never ran and a later pass read a stale slot.
     - medium
     - The correlator takes at most half of the working copy's reads. A pass always has 5 rounds at five lanes, and blocks are freed only after their copy.
     - ``two_residents``
   * - R8
     - Any header was written: slot 25 wrapped into slot 0, and a second report of one user overwrote a record still being walked.
     - medium
     - The decoder checks the header, bitmaps and ``report_tlast``, and drops a bad report without writing. A report is admitted only after the previous one started its pass, so no record is rewritten while it is walked.
     - ``malformed``, ``backtoback``
   * - R9
     - With a 100 um bump array assumed, the top's static drop was 12 to 18 mV against 10.5 mV.
     - medium
     - The top is an inner block fed at its M7 straps, its highest layer, by the SoC grid. The drop limit is shared, 1.5% in the partition and 1.5% at the top.
     - sign-off ``ir``: 0.38% in the partition; 3.5% at the top, which is open (the grid over the partitions must be denser)
   * - R10
     - Without slack in the base quantizer stage the rounding ECO would need a register stage, 72 flops and about 144 hold buffers, over the 250-cell limit. Chains stitched near 500 flops left no room.
     - medium
     - The base quantizer stage keeps at least 250 ps of setup slack at SS (in release 1.2 behind a register between the expander's sum and its shift, row X8). Chains are stitched at no more than 450 flops (the top's at no more than 480 since the stream slices, row S8).
     - partition run 09: the quantizer's paths keep +273 ps at SS on sign-off's extraction; the partition's chains hold 432 or 433 flops and the top's at most 448 (floorplan and scan check)
   * - R11
     - With 14 um bands the strip was 1,264 um long and the decoder and reducer spilled into full bands.
     - medium
     - The bands are about 20 um and the ends about 60 um. The strip follows the partition's outline at 10:1; with partitions of 171.5 by 114.5 um it is 1,566 by 156.6 um.
     - top layout: bands of 21.06 um and ends of 60.5 and 60.9 um on a 1,566 by 156.6 um strip, no global-route overflow (top runs 03 to 05)
   * - S1
     - A readout held by ``precoder_tready`` for 1,500 cycles delayed a report's copy, so the next pass scored the old precoder, or missed its 1,000 cycles if it waited.
     - high
     - A report is admitted only once the previous report's copy is complete in all partitions, and a readout waits behind an accepted report's pending copy of its slot.
     - ``race``
   * - S2
     - With ``metric_tready`` held low, the next pass's powers reached accumulators that still held the previous row.
     - high
     - The reducer stores two complete rows, and a report is admitted only with a free row reserved.
     - ``metric_stall``
   * - S3
     - Residents in slots 0, 4, 8, 12 and 16 put all five lanes on one bank.
     - high
     - Lane i in round r takes slot LANES·r + i, so the lanes' banks follow the slot numbers and never pile up.
     - ``sparse``
   * - S4
     - After an APB reset alone the registers read their defaults while the core kept the written values.
     - medium
     - The APB side also replays every register after its own reset, and the core applies the values at the next header.
     - ``apb_reset``
   * - S5
     - With the report slice, a header accepted at the pins in the two cycles after ``CTRL.ENABLE`` fell in the core waited in the slice. A readout of the same slot accepted during that wait returned the old precoder, though the header came first.
     - medium
     - The decoder opens the pins with a flop of its own (``report_admit``), with the old ready's timing, and takes every beat that the slice holds, so a header accepted at the pins is taken in the next cycle.
     - ``make stream-check``, scenarios ``enable_fall_1`` and ``enable_fall_2`` (failed on the RTL before the fix)
   * - S6
     - In the same wait a report took the configuration in force when the decoder took its header, not in the cycle after the pins accepted it. Writing K0 = 2 and then ENABLE = 1 during the wait dropped the report.
     - medium
     - As S5. UNITS and K0 are those of the cycle after the pins accepted the header.
     - ``make stream-check``, scenarios ``enable_config_1`` and ``enable_config_2``
   * - S7
     - With ``precoder_tready`` low after beat 157, ``request_tready`` rose and a second request was accepted before the first readout's last beats had left the pins.
     - low
     - The request slice opens only when the readout controller is ready and the precoder slice holds no beat, so ``request_tready`` rises two cycles after the last beat moves at the pins, as before the slices.
     - ``make stream-check``, scenario ``readout_tail``
   * - S8
     - The slices add about 560 flops, so the top's 22 chains, whose pins are fixed, hold about 475 flops against the flow's and the floorplan check's limit of 450.
     - medium
     - The top's chain limit is 480 in the flow and the floorplan check, under the requirement's 500. The ECO takes spare flops that are stitched already.
     - top layout: chains of 475 and 476 flops (run record 13)
   * - S9
     - A request accepted one cycle after a header that writes the same slot returned the old precoder (before the slices too).
     - low
     - The readout controller counts a report from the decoder's header signal, one cycle before the scheduler's ``pending``. A request accepted in any later cycle than the header returns the new precoder, one accepted in the same cycle the old one.
     - ``make stream-check``, scenario ``request_after_header_1``
   * - S10
     - A one-beat report (a header with ``report_tlast``) raised the decoder's header strobe and its drop in the same cycle. The scheduler kept ``pending`` set, so no report was admitted again until a core reset, and a readout of the header's slot waited for ever (before the slices too).
     - high
     - The decoder raises its header strobe only for a header without ``report_tlast``, and the scheduler frees a reserved row on a drop only while a report is pending.
     - ``make stream-check``, scenario ``one_beat_report``
   * - X1
     - Two units loaded back to back with different normalization shifts: the next unit's shift is written in the same edge that moves the last port of the previous unit into stage X3.
     - none
     - The shift is registered with the port at X2, which reads the same value as the shift that the old RTL read combinationally there.
     - ``make bench``; reviewer's directed bench (2,885 unit boundaries with a new shift)
   * - X2
     - Rank 1 and rank 2 units, the report's last unit, and the builder's word tags.
     - none
     - Every output of the expander comes from stage X3, so words and tags move together, one cycle later than before.
     - ``make bench`` (``ranks``, ``workload``), assertion ``a_unit_free``
   * - X3
     - The last port after ``issuing`` falls, and the clock gate.
     - none
     - ``x3_valid`` is in the gate's enable and has the same reset as ``x1_valid`` and ``x2_valid``.
     - ``make bench`` (gate checks), ``make reset-check``
   * - X4
     - The top starts a pass 100 cycles after a report starts. At rank 2 with K0 = 32 the last word of unit 0 is now written 17 cycles before the first round reads it (18 before).
     - none
     - The lead holds.
     - reviewer's directed case with K0 = 32; no bench case reaches this worst case (X10)
   * - X5
     - The norm, the builder's busy flag and the copier against the lost cycle.
     - none
     - Each follows the data, not a fixed count.
     - ``make bench`` assertions
   * - X6
     - The new data registers have no reset.
     - none
     - As in stages X1 and X2; every consumer is qualified by ``v_valid``.
     - ``make reset-check``
   * - X7
     - The base drops bit 7 of both registered sums, which only the rounding reads (v[2] at shift 0), so the rounding adds two registers beside the eight held bits. The ECO script stopped on any new register but the held bits, and the pool held 12 spare flops, under 1.5 times ten.
     - high
     - The ECO takes both sums' bit 7 as new registers, each on the clock net of the next bit's register, and the pool holds 16 spare flops. A reserve of 90 ps on the sums keeps the adder's low carries, which the new cones load, from closing the base's setup.
     - ECO stage (10 registers, 0 cells added or moved), ``make spare-use-eco``, sign-off of ``csir_part-eco``
   * - X8
     - The change's target, 250 ps of setup slack on the quantizer's stage, differed from the 120 ps that the documents gave for release 1.2.
     - low
     - The reserve is back at 250 ps, as in the plan, and the documents say so.
     - partition layout (quantizer slack 352.6 ps at the final timing)
   * - X9
     - The expander grows by 43 registers (about three a chain).
     - low
     - The partition is laid out again; the floorplan and scan check counts its chains.
     - ``make check-floorplan``, ``make scan-sim``
   * - X10
     - No bench case has rank 2 with K0 = 32, so the bench never comes near the 17-cycle lead margin of X4.
     - low
     - Not fixed: the sign-off command allows at most twelve bench runs, and all twelve are taken.
     - none (listed as a weakness in the verification guide)
   * - S11
     - Back-to-back beats with ``m_tready`` high through the two-entry slice.
     - none
     - Each beat leaves one cycle after it was accepted, as from the old output register.
     - ``make stream-check``; reviewer's side-by-side run
   * - S12
     - A stall with both entries full, and its release.
     - none
     - The held beat never changes while it stalls.
     - ``make stream-check``; reviewer's side-by-side run
   * - S13
     - A stall released in the cycle a beat arrives.
     - none
     - The write goes to the free entry while the read pointer moves onto it.
     - reviewer's side-by-side run
   * - S14
     - Packet admission between packets, with ``m_admit`` low and high, and one-beat packets.
     - none
     - The admission terms are the old ones with ``full`` for the old skid flag.
     - ``make stream-check``; reviewer's side-by-side run
   * - S15
     - A reset in the middle of a packet with one or two beats inside.
     - none
     - Flags, both pointers and the entries' ``tlast`` are reset.
     - ``make reset-check``; reviewer's side-by-side run
   * - S16
     - Entries written only on a beat tied ``s_tvalid`` at the pins to every payload bit (``report_tvalid`` reached 151 registers).
     - medium
     - The free entry takes the input whenever ``s_tready`` is high; the write pointer moves only on a beat.
     - ``make stream-check``; side-by-side run of the fixed slice against the old one (six seeds, both modes)
   * - S17
     - ``precoder_tdata``, ``metric_tdata`` and their ``tlast`` now pass a multiplexer behind the read pointer, about 110 ps later at the pins.
     - high until a layout cleared it
     - The top's layout at 813.8 ps meets setup on these outputs; the interface specification says that they come from the slice's entries.
     - sign-off of ``csir_top`` (slack)
   * - S18
     - The specification's Stream ports section still described an output register and a skid register.
     - medium
     - Rewritten for the two-entry slice.
     - reading
   * - S19
     - After a reset the data outputs are unknown at the pins until beats have passed (``tvalid`` low).
     - low
     - Allowed by AXI4-Stream; the specification's reset sentence says so.
     - reviewer's four-state count
   * - S20
     - Two more flops a slice, against top chains of 475 and 476 flops under a limit of 480.
     - low
     - The floorplan and scan check counts the chains of the new layout.
     - ``make check-floorplan``
   * - S21
     - ``m_tready`` reaches four control registers, not five as first written.
     - none
     - The layout shows the gain: ``metric_tready`` meets hold at FF and setup at SS.
     - sign-off of ``csir_top`` (slack)
   * - E1
     - Rounding reads v[2], but the routed base has no flop for bit 2 of the held values and no logic for v[2] in the expander, since synthesis dropped what nothing read. The plan's "no flop is added" could not hold.
     - high
     - The ECO adds eight scan flops for bit 2 of the held values, behind their own clock gate and in an existing chain, and the expander's selection of v[2] for I and Q. The cell estimate is about 225 against the limit of 250.
     - ECO run of the partition: added flops, chain and counts (runs/csir_part-eco-01.rst)
   * - E2
     - The requirement names round-to-nearest without a tie rule. For v = −12 ties upward give −1, rounding half away from zero −2, and 128 of the 2,048 values differ between the two.
     - medium
     - Ties upward is written down as an assumption that the downlink weight team must confirm. The directed case keeps v = −12, −4, 4 and 12.
     - directed ECO case (runs/csir_part-eco-01.rst)
   * - E3
     - The plan left out the requirements' ECO build and sign-off rules (patch in ``eco/`` on a copy, frozen base, own sign-off configuration with a frozen table and targets, sign-off of both levels, hand-off of both revisions).
     - medium
     - Rows for build, sign-off and hand-off were added to the plan.
     - ECO sign-off variant of both levels, ``make handoff``
   * - E4
     - The free room counted after placement is filled in the routed base, and refilling could count hundreds of fill cells as added.
     - medium
     - Fill is removed and put back, tap and fill cells are not counted, and a moved cell is a base instance whose place or orientation changed.
     - ECO count script (runs/csir_part-eco-01.rst)
   * - E5
     - The specification's partition interface gave ``scan_in`` and ``scan_out`` 12 bits, the interface specification 14 chains a partition.
     - medium
     - The specification now gives 14, as the RTL and the interface specification do.
     - floorplan and scan check (14 chains a partition)
   * - E6
     - "About five gate levels" on the held-to-word paths did not match the ripple equations, which are 9 levels deep (about 180 ps).
     - medium
     - The plan gives up to 9 levels and about 180 ps, against about 750 ps of slack.
     - ECO stage's timing report (runs/csir_part-eco-01.rst)
   * - E7
     - The plan did not say which nets the norm reads, so a norm taken from the held values would stay truncated.
     - medium
     - The norm reads the word register's output, which the plan now states.
     - ECO bench, whose expected norms and metrics come from the model's rounding switch
   * - E8
     - "``held_i`` and ``held_q``, 11 bits each" described one port where the quantizer holds four.
     - low
     - Corrected to four 11-bit values each.
     - none needed
   * - E9
     - The moved-cell figure only restated the limit.
     - low
     - The plan expects fewer than 300 and defines how the count is taken.
     - ECO count script
   * - C1
     - A replay started at the apb_clk edge where the APB side's view of the core's call dropped, with a write completing at that edge. With the request's synchronizer one edge late, the core raised its new call first and opened its ports on the older sample (37 of 2,001 trials, 10 with a write missed).
     - medium
     - The core raises its call only after three cycles of the call seen dropped, and the constraints state that the order rests on the crossing paths' one-period bound.
     - review's late-synchronizer sweep, 0 of 2,001 after the fix; ``release_at_call_drop`` with the request's synchronizer one edge late (``make reset-ports-check-late``)
   * - C2
     - A short APB reset pulse just after a core reset: the core side of the handshake left reset two core cycles after the pin, before the APB side cleared its request, and the core took the last sample again and opened its ports on it (3 to 6 in 2,000 random rounds a seed).
     - medium
     - The core side of the APB reset is held 48 core cycles (``u_apb_core_reset_hold``), and a call for a replay is dropped while it lasts.
     - review's random-reset bench, 0 in 2,000 rounds for each of five seeds after the fix; ``apb_pulse_after_release``
