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
