Run 10: the M5 straps' vias off the working copy's pin edge
============================================================

The top's DRC (run csir_top-08 and the top's runs in ``make signoff`` at
commit 127f30a) found 16 markers of one rule inside the partitions, two in
each copy, at partition coordinates (121.42, 108.34) and (121.42, 103.73)::

    fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (727.51, 129.40) in csir_top, ...

The partition's own DRC samples 44 of its 216 windows and had not drawn
this one. The partition's database showed the cause: the working copy
(``fakeregfile_128x64``, pins on its west edge, R0) stood at x 121.392 um,
and a VDD strap of the core grid's M5 ran from x 121.392 to 121.512, right
on that edge. The macro grid drops M4-M5 vias wherever an M5 strap crosses a
macro's M4 supply rails, so a column of VIA45 cuts stood at x 121.453 to
121.499, on the very ends of the file's rails (they start 48 nm inside the
macro), and the M4 wires that the router ended on the file's pins at
x 121.416 came 37 nm from their enclosures, against 40 nm. The other five
macros had their nearest strap 0.80 to 0.85 um from their pin edges.

Fix: the floorplan now puts the working copy's pin edge in the middle of a
gap between two M5 strap pairs, within one strap pitch of its old place
(x 122.418 um, 1.026 um east), and it fails when any M5 strap over a macro
stands within 0.5 um of that macro's pin edge. On the old place it stopped
with::

    Error: floorplan.tcl, 132 u_working_copy.u_regfile.u_macro: an M5 strap stands 0.000 um from its pin edge at x 121.392, under 0.500

and on the new one it reports 0.906 um for the working copy and 0.800 to
0.852 um for the others. The strap geometry is now named once in the
partition's setup and read by both the grid and the floorplan.

.. list-table:: The flow's own figures, extracted wires, SS and FF read together
   :header-rows: 1

   * - Figure
     - Before (commit 127f30a)
     - After (commit 0972096)
   * - Worst setup slack at SS
     - +24.4 ps
     - +28.5 ps
   * - Worst hold slack
     - +7.7 ps
     - +9.2 ps
   * - Quantizer's worst path at SS (bound 250 ps)
     - +269.8 ps
     - +265.3 ps
   * - Router violations, last pass
     - 0
     - 0 (2,876 in the first pass)

The re-laid partition moved the ground under the ECO, which was taken in
again (ECO run 02), and under the top, which was laid out again on the new
views. Sign-off figures of both are in the README and in
``runs/csir_part-signoff.txt`` and ``runs/csir_top-signoff.txt``.

Checks of the fix beyond the floorplan's own guard:

- The partition's sign-off DRC with other draws of windows (``--seed``),
  each 44 of 216 windows; see the table in ``runs/index.rst`` for the seeds
  that were run and their result.
- The top's sign-off DRC in ``make signoff``, whose draw of windows is the
  one that found the markers.
