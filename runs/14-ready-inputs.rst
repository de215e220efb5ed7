Run 14: hold at the ready inputs
================================

Run 13 left ``metric_tready`` 18 to 34 ps short of hold at FF, while its
paths kept only 8 to 50 ps of setup at SS. Each row below is one whole top
layout (``make synth-top top-final``, eight layout threads) on the
partition of the same commit, timed by ``signoff run signoff/csir_top.toml
--only slack`` with its own ``--out`` (``clocks`` too in 14a). The
build outputs are not committed.

Causes and fixes
----------------

**The ready input fanned out to the payload.** The old slice loaded its
output register under ``!m_tvalid || m_tready``, so ``metric_tready``
reached 65 payload registers through a buffer tree. Its shortest path at FF
went straight to an ``AO32x1``, its longest at SS through three rebuffers,
so the window that hold padding had to fit in was the whole spread. The
slice now holds two entries read in turn (commit f99fe71): the ready input
reaches ``full``, ``m_tvalid``, ``s_tready`` and the read pointer only. Its
input-side twin, ``s_tvalid`` on the write enables, was moved to the
registered ``s_tready`` (3bdb5bc), and each control register's next state
takes ``m_tready`` in one last gate (c09e3b5).

**The padding was RVT.** After 14b the four registers' windows at SS were
29 to 69 ps, but hold repair padded with RVT buffers before the input
buffer, whose fall at SS is about 2.6 times their rise at FF once the
derates are in. The flow now takes the padding off the inputs that still
miss hold after the first repair and repairs them again with only SLVT
buffers (delay 1.65 times from FF to SS in the library, against 1.9), in
the tree stage and in the repair on extracted wires. The layout program's
repair takes a library list but ignores it, so the other flavours are set
dont_use for those repairs alone (log excerpt in ``tools/``).

**The last picoseconds.** Sign-off read setup on these paths about 15 ps
worse and hold 2 to 5 ps better than the flow's repair on extracted wires,
so that repair now keeps 16 ps of setup and 3 ps of hold in hand (10 and 6
before). Then the logic cells and capture registers of input paths under
16 ps of setup at SS are swapped to SLVT twins on the routed database, six
cells in 14g, each kept only if its path still meets hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup, hold
     - Sign-off setup (SS), hold
   * - 14a
     - two-entry slice (f99fe71)
     - +13.0 ps, −29.5 ps
     - +8.5 ps, −26.0 ps at FF (4 ends, all ``metric_tready``); clocks pass
   * - 14b
     - write on ``s_tready``, ready in one last gate (c09e3b5)
     - +11.8 ps, −19.5 ps
     - +4.7 ps, −16.5 ps at FF
   * - 14c
     - second hold repair given a library list
     - +15.1 ps, −17.4 ps
     - not run: the list had no effect
   * - 14d
     - second hold repair with non-SLVT buffers barred, tree stage only
     - +6.7 ps, +1.8 ps
     - −7.5 ps on ``metric_tready`` to ``full``, +5.6 ps
   * - 14e
     - also in the repair on extracted wires
     - +12.4 ps, +5.4 ps
     - −2.4 ps, +7.5 ps
   * - 14f
     - routed margins 16 ps setup, 3 ps hold
     - +13.3 ps, +3.7 ps
     - −1.4 ps, +2.6 ps
   * - 14g
     - SLVT swap of the last input paths (7747ba8)
     - +19.0 ps, +1.1 ps
     - +10.1 ps, +2.6 ps: slack passes
   * - 14h
     - 14g with the partition's port nets renamed; a new draw of the top (the first ``make signoff`` of 4b329dc read the same pattern)
     - +16.3 ps, 0.0 ps
     - +19.0 ps, −3.3 ps at FF on ``metric_tready``
   * - 14i
     - routed margins back to 10 ps and 6 ps, SLVT swap under 16 ps
     - +11.4 ps, +1.9 ps
     - +21.4 ps, −4.9 ps at FF (``request_tvalid``; 148 cells swapped)
   * - 14j
     - swap only under the repair's setup margin, keeping its hold margin
     - +10.7 ps, +1.9 ps
     - +11.7 ps, −1.3 ps at FF (``metric_tready``)
   * - 14k
     - whole cones of late inputs in SLVT (43 cells), routed margins 6 ps and 6 ps
     - +6.3 ps, +8.0 ps
     - −0.5 ps on ``metric_tready``, +7.9 ps
   * - 14l
     - routed margins 10 ps setup, 4 ps hold (5b703a7)
     - +11.2 ps, +6.5 ps
     - +2.4 ps, +6.6 ps: slack passes; metric port at FF +13.5 ps

``csir_top-eco`` on 14g (``--only slack``) passes too, with the same
figures. In 14g the worst setup path at SS ends in the request slice and the
worst hold path at FF runs from ``scan_in[112]`` into the APB registers;
in 14f the metric slice's ``full`` still led both lists::

  14f  setup SS  -1.4 ps  metric_tready -> u_metric_slice.full
       hold  FF  +2.6 ps  scan_in[112] -> u_apb_registers.prdata[20]
  14g  setup SS +10.1 ps
       hold  FF  +2.6 ps

Draws and margins
-----------------

14g passed, but the next draws of the same flow (14h, and the first whole
``make signoff`` of the release) missed by 1 to 6 ps, on one side or the
other: the metric port's window at SS was then about 5 ps wide in all, so
each draw of the repair landed on one side. Two changes widened it. The
first repair's padding was only partly on the port's own chain of buffers,
and RVT padding at the capture registers stayed, so now every cell of the
cone (buffers, logic, capture registers) takes its SLVT twin before the
second repair (14k). And the swap after routing had turned 148 cells to
SLVT whose paths lay between the repair's setup margin and 16 ps, which
cost hold, so it now acts only under that margin and keeps the hold
margin (14j). In 14l the metric port reads +2.4 ps of setup at SS and
+13.5 ps of hold at FF. Against sign-off, the repair read the port's setup
about 8 ps better and its hold about 10 ps worse, the pattern of a
reference register that lies about 9 ps earlier in the repair's view; that
was not traced further.

Flat timing
-----------

Flat timing (``make flat-timing``) on 14g passed setup at SS (+11.7 ps) and
both checks in shift mode, but read hold at FF −1.1 ps on a path inside the
report decoder (``nibble_prefix[0][4]`` to ``rank_index[1][2]``), which the
sign-off's timing of the top reads at +33.1 ps. The flat check runs in the
layout program, whose timer by default takes the inputs of registers loaded
from one source (here four registers each tied low) as switching together
and shortens their early arcs: the full adder ``u_decoder._6173_`` by 19.1
ps below its table value, to −8.1 ps, and the XOR after it by 8.9 ps. The
check now sets that model off in its settings hook (``tools/``), as the
sign-off's timer has none. The path then reads +32.0 ps, and flat timing
passes with +12.1 ps setup at SS and +3.8 ps hold at FF. The tree stage's
and the routed repairs ran with the model on, so they may have padded some
decoder paths more than the sign-off needs; that was not measured.
