Releases
========

Each release is a commit of this repository from which ``make signoff``
rebuilds both levels of both revisions and signs them off. Git tags do not
travel with the repository's main line, so the commit named here is the
reference. To rebuild a release, check out its design commit in a clean
clone and run ``make signoff``, then ``make release`` and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Design commit
     - Records commit
     - ``make signoff`` record
     - Verdicts
   * - 1.0
     - 6c65b8f
     - 8abb3e6
     - ``runs/make-signoff-6c65b8f.rst``
     - SIGNOFF PASS at both levels in both revisions, in ``make signoff`` and in the four release runs
   * - 1.1
     - dfc6cfb
     - the commit that adds the record
     - ``runs/make-signoff-dfc6cfb.rst`` (earlier, incomplete: ``runs/make-signoff-4e48f45.rst``)
     - SIGNOFF PASS at both levels in both revisions, in ``make signoff`` and in the four release runs (``runs/release-runs-dfc6cfb.txt``)
   * - 1.2
     - 5b703a7
     - 2f86655 (release runs: 33c5420)
     - ``runs/make-signoff-5b703a7.rst``
     - SIGNOFF PASS at both levels in both revisions, in ``make signoff`` and in the four release runs (``runs/release-runs-5b703a7.txt``)
   * - 1.3
     - 0e5124c
     - the commit that adds the record
     - ``runs/make-signoff-0e5124c.rst`` (earlier attempts at dcc192d and 08bb4b1: run record 15)
     - SIGNOFF PASS at both levels in both revisions, in ``make signoff`` and in the four release runs (``runs/release-runs-0e5124c.txt``)

Release 1.0
-----------

The first hand-off: the base revision and the ECO revision (rounding
quantizer), both signed off. The ECO is an all-layer change of 249 cells
added and 10 removed on the routed base partition, since the base had no
spare cells. The design commit is 6c65b8f; commit 8abb3e6 adds the run
records, the README and a refreshed copy of the ECO's equivalence summary.

Release 1.1
-----------

Changes against 1.0:

- Spare cells at both levels (specification, section Spare cells): in each
  partition 11 mixed groups over the core and a pool of 452 cells among the
  quantizer's registers, and at the top 29 mixed groups over both ends and
  in both bands.
- The rounding ECO is a metal-only change on the pool: no cell is added,
  removed, moved or resized, and the sign-off's frozen table keeps every
  base layer (``base_layers``).
- The ECO revision's synthesis maps logic onto the spare kinds alone.
- The GDS files carry no time stamps, so two builds of one commit give the
  same checksums.
- A build writes only under ``build/``. The committed summary of the ECO's
  equivalence is refreshed by ``make eco-equivalence-record``, which says
  whether the verdict changed.
- The hand-off judges each file current or stale by content (the hashes of
  its stage's inputs and outputs), not by dates.
- The run records carry a power breakdown (``make power-breakdown``) and the
  five worst setup and hold paths of each sign-off run and of flat timing
  (``make worst-paths``).
- The ECO revision is synthesized twice: as the base is, for the sign-off
  and the equivalence proof, and on the spare kinds, for the cones.
- The ECO's equivalence proof names the spare flops that hold the new
  registers after those registers in its copy of the netlist, and proves
  the ECO netlist EQUIVALENT; its summary carries no time stamps.
- Flat timing reads the wires before the constraints, as the sign-off does,
  so that its port reference is the routed tree's mean clock arrival.
- The top's layout constraints keep 20 ps of setup and 10 ps of hold margin
  on its core-clock port budgets, for the flat run's reference, and its
  design repairs keep 10% of each slew limit in hand (run record
  ``csir_top-09-port-margin-and-slew.rst``). The sign-off's constraints are
  those of 1.0.

The outlines, pins, macros and supply grids of both levels are those of 1.0.

Release 1.2
-----------

Release 1.2 is the 1228.8 MHz grade: the core clock at 813.8 ps, ten times
the 122.88 MHz sample clock. Its limits are those of 1.1 with that period
(1.0 and 1.1 are timed at 904.2 ps), on the same outlines, pins, macros and
supply grids. It is signed off in one ``make signoff`` at design commit
5b703a7 at both levels in both revisions (run record
``runs/make-signoff-5b703a7.rst``), and in the four release runs on the same
checkout (``runs/release-runs-5b703a7.txt``). Changes against 1.1:

- Register slices at the four AXI4-Stream ports of the top, each costing one
  cycle of its stream (``report_cycles`` 975, ``readout_cycles`` 11); the
  report and request slices open their port only between packets.
- The report decoder adds its nibble counts in pairs in stage 1.
- Synthesis runs at high effort.
- The spatial expander registers its beam sum ahead of the normalization
  shift (stage X3), which adds one cycle between a unit's hand-over and its
  working-copy words, so that the quantizer keeps its 250 ps setup reserve;
  the registered sums keep a reserve of 90 ps. The rounding ECO adds ten
  registers (eight in 1.1), and the spare pool holds 16 spare flops.
- The slices hold two entries read in turn, so a ready input at the pins
  reaches four control registers only.
- The cones of inputs that still miss hold after the first hold repair are
  swapped to SLVT and padded with SLVT buffers alone.
- Each spare gets its planned master back before the flow holds it.
- The top's chains hold up to 480 flops (450 in 1.1).
- The top's layout constraints keep no port margin of their own, and bound
  the east reset synchronizer by two core periods.
- The top's clock trunk gives the south band's registers their own taps.
- Every spare cell keeps its master from the clock tree on, and
  ``make spare-use`` checks it.
- A directed testbench of the stream ports (``make stream-check``).

.. list-table:: Against release 1.1 (sign-off figures of make signoff at dfc6cfb and at 5b703a7)
   :header-rows: 1

   * - Figure
     - 1.1 at 904.2 ps
     - 1.2 at 813.8 ps
   * - Partition setup at SS, hold
     - +26.0 ps, +8.2 ps
     - +19.9 ps, +9.0 ps
   * - Top setup at SS, hold
     - +23.3 ps, +8.1 ps
     - +2.4 ps, +6.6 ps
   * - ECO partition setup at SS, hold
     - +26.0 ps, +8.3 ps
     - +17.2 ps, +8.7 ps
   * - Flat timing, setup at SS and hold at FF
     - +13.8 ps, +8.1 ps
     - +6.3 ps, +6.7 ps
   * - Power at TT, partition and top
     - 59.56 mW, 490.0 mW
     - 63.43 mW, 524.69 mW
   * - Static drop, partition and top
     - 0.39%, 0.90%
     - 0.42%, 0.95%
   * - SLVT share, partition and top
     - 7.3%, 18.1%
     - 9.1%, 21.6%
   * - Synthesized cells, partition and top
     - 30,244, 25,456
     - 29,219, 27,185
   * - Scan chains, partition and top
     - 434 and 435, 448 and 449
     - 437 and 438, 475 and 476
   * - ``report_cycles``, ``readout_cycles``
     - 973, 10
     - 975, 11
   * - Top's clock latency at SS (sign-off)
     - 745 ps
     - 743 ps
   * - Quantizer stage slack at SS (base, flow)
     - +262.8 ps
     - +347.7 ps
   * - Rounding ECO: spares taken
     - 199 gates, 8 flops
     - 204 gates, 10 flops

Release 1.3
-----------

Release 1.3 mends the top of release 1.2 at the same clock (813.8 ps) and
limits, which now hold the supply grid to the layer budget as well. The
partition, its RTL and its layout are those of 1.2. It is signed off in one
``make signoff`` at design commit 0e5124c (run record
``runs/make-signoff-0e5124c.rst``) and in the four release runs on the same
checkout (``runs/release-runs-0e5124c.txt``). Changes against 1.2 (run
record ``runs/15-reset-and-supply.rst``):

- Each end of the strip holds the synchronized core reset for 16 cycles
  (``reset_hold``), so every register behind the core reset is in reset at
  once for a pulse of any length.
- The replay and error-count handshakes take only the APB reset, through a
  new synchronizer in the core domain, and their held data change only when
  a request is raised. After a core reset the core opens its ports only on
  a replay sampled after it called for one. It calls only after seeing the
  APB side's view of its previous call dropped for three cycles, and the
  core side of an APB reset is held 48 core cycles.
- The top's supply grid ends on M7: its M7 straps (275 a net) are the supply
  pins, and M8 and M9 hold nothing of the block.
- A directed testbench of resets and crossings at the ports (``make
  reset-ports-check``), in ``make signoff`` and CI.

.. list-table:: Against release 1.2 (sign-off figures of make signoff at 5b703a7 and at 0e5124c)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Top setup at SS, hold
     - +2.4 ps, +6.6 ps
     - +10.5 ps, +8.0 ps
   * - Static drop at the top
     - 0.95%
     - 0.61%
   * - Flat timing, setup at SS and hold at FF
     - +6.3 ps, +6.7 ps
     - +13.0 ps, +8.0 ps
   * - Power at TT, top
     - 524.69 mW
     - 523.87 mW
   * - Synthesized cells at the top
     - 27,185
     - 26,932
   * - SLVT share at the top
     - 21.6%
     - 17.0%
   * - Top's mutants caught
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - First ``report_tready`` after a core reset
     - 5 to 12 core cycles, before any replay
     - 60 or 61 core cycles, after the replay
