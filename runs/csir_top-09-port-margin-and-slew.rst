Run csir_top-09: flat port reference, port margin and slew margin
=================================================================

Release 1.1's first ``make signoff`` (commit 4e48f45) left flat timing, an
own check, with three misses on port paths of the top's own logic: hold at
FF −2.1 ps (base) and −2.0 ps (ECO) on ``metric_tready`` into the reducer's
rows, and setup at SS −11.2 ps (ECO) on ``precoder_tready`` into the
readout controller. This record follows the cause and the two changes to
the top that came of it, and the slew miss that the first of them brought.

The flat run's reference
------------------------

The port budgets count from the mean clock arrival at the registers, which
the constraints find as they are read (``at_mean_arrival``). The flat
script read the constraints before the SPEF files, so it took the mean, and
the register nearest to it, from a clock tree without wires. With the wires
read, that register's arrival lay 11.7 ps (base) and 11.8 ps (ECO) from the
mean at SS, and that alone made the base's setup look 11.5 ps good and the
ECO's 11.2 ps bad. The sign-off reads the SPEF before the constraints.
Commit 7c5f9ca reads them in that order, and again after the constraints,
and logs the reference register.

Rerun on the build of ``make signoff`` at 4e48f45 (own-check runs in
``build/checks/flat2`` of that build, not committed):

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Reference at SS
     - Setup at SS
     - Hold at FF
   * - base, constraints before wires
     - 790.0 ps
     - +11.5 ps
     - −2.1 ps
   * - base, wires first
     - 801.7 ps
     - +1.2 ps
     - +8.1 ps
   * - ECO, constraints before wires
     - 814.1 ps
     - −11.2 ps
     - −2.0 ps
   * - ECO, wires first
     - 802.3 ps
     - +0.7 ps
     - +8.3 ps

Both revisions then passed, but ``precoder_tready`` into the readout
controller's state kept only 1.2 and 0.7 ps. Its capturing register sees
its clock about 105 ps before the reference, a register inside a
partition: the layout sees the partitions as views, so it balances and
times the ports against the top's own registers, while the flat run counts
the same budgets from the mean over every register of the block.

Port margin in the layout's constraints
---------------------------------------

``constraints/csir_top/flow.sdc`` tightens the core clock's data port
budgets (``report_*``, ``request_*``, ``precoder_*``, ``metric_*``) by 20 ps
for setup and 10 ps for hold; the sign-off's ``func.sdc`` and ``shift.sdc``
keep the plain budgets. A top laid out at 7c5f9ca (the partition
unchanged) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (4e48f45)
     - With the port margin (7c5f9ca)
   * - Flat setup at SS, base
     - +1.2 ps (wires first)
     - +19.9 ps
   * - Flat hold at FF, base
     - +8.1 ps (wires first)
     - +8.1 ps
   * - Flow final report, setup and hold
     - +11.1 ps, +6.8 ps
     - +12.9 ps, +6.2 ps

Slew at sign-off
----------------

``make signoff`` at commit 1b73e3d, with the port margin, failed the top's
``electrical`` check: two pins of one net were over the slew limit at SS,
``rebuffer1773/A`` at 343 ps and ``_6610_/Y`` at 337 ps against 320 ps. The
net runs 133 um along the strip from an INVx1 (``_6610_``) to an inverter
that a setup repair had put in (``rebuffer1773``). The flow's own
extraction read it under the limit, and its final report listed one other
pin at 320.6 ps. Every other check of that run that had ended by then
passed (``slack``, ``equiv``, ``gatesim``, ``power``, ``rtl``, ``mutants``,
``sdc`` and the rest); the run was stopped in ``drc``.

Commit dfc6cfb keeps 10% of each slew limit in hand in the design repair
after the tree and in the repair on extracted wires (the latter through
the layout program's own option, ``tools/hooks/csir_top_route_repair.tcl``).
The top laid out again at that commit, with ``signoff run
signoff/csir_top.toml --only electrical,slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1b73e3d
     - dfc6cfb
   * - Sign-off ``electrical``
     - 11 of 13, FAIL (2 pins over the slew limit)
     - 13 of 13, pass
   * - Sign-off setup at SS, hold
     - pass (figures not kept)
     - +23.3 ps, +8.1 ps
   * - Flow final report, setup and hold
     - +12.9 ps, +6.2 ps
     - +8.2 ps, +1.7 ps
   * - Slew violations found by the repair on extracted wires
     - 64
     - 139 (against the limit less 10%)

The flow's own hold figure fell to +1.7 ps while the sign-off's stayed at
+8.1 ps; the two extractions differ, as run csir_top-08 describes. The
whole ``make signoff`` of release 1.1 at dfc6cfb is in
``make-signoff-dfc6cfb.rst``.
