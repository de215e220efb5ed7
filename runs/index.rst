Runs
====

One row per run that decided something. Slack figures are at the SS corner
in ps; WNS and TNS are setup, hold is the worst hold slack at SS or FF. The
record of each run is the file named in the first column. The pictures
``csir_part-layout.png`` (``make part-pictures``, 900 pixels wide),
``csir_top-layout.png`` and ``csir_top-west-layout.png`` (``make
top-pictures``, 1,200 pixels wide) are drawn by ``flow/image.tcl`` from the
final DEFs of ``make signoff`` at commit 0e5124c (release 1.3). Figures of
placement runs come from the layout tool's own timing with estimated
parasitics; only rows marked "sign-off" come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01-first-synthesis.rst>`_
     - 859fc06
     - csir_part
     - synthesis
     - −75 (ideal)
     - −3,102
     - not run
     - not run
     - not run
     - 8,802 (30,250 cells)
   * - `01 <01-first-synthesis.rst>`_
     - 859fc06
     - csir_top
     - synthesis
     - −1,172 (ideal)
     - −508,959
     - not run
     - not run
     - not run
     - 4,388 (25,254 cells)
   * - `02 <02-first-placement.rst>`_
     - b03e5bc
     - csir_part
     - placement
     - +21
     - 0
     - not run
     - 0
     - not run
     - 4,962 in cells, 66.6% utilization
   * - `02 <02-first-placement.rst>`_
     - b03e5bc
     - csir_top
     - placement
     - −590
     - −590
     - not run
     - 0
     - not run
     - not recorded
   * - `03 <csir_part-03-sized-floorplan.rst>`_
     - 1414271
     - csir_part
     - placement
     - +25 (flow)
     - 0
     - not timed
     - not routed
     - not routed
     - 4,959
   * - `04 <csir_part-04-macro-clocks.rst>`_
     - 1414271
     - csir_part
     - clock tree
     - +27 (flow)
     - 0
     - +6.6 (flow), hold buffers 2,958 to 1,394
     - not routed
     - not routed
     - 5,150
   * - `05 <csir_part-05-first-route.rst>`_
     - 1414271
     - csir_part
     - detailed route
     - +21 (flow)
     - 0
     - +10 (flow)
     - 0
     - 0 (router)
     - 5,214
   * - `06 <csir_part-06-quantizer-slack.rst>`_
     - 1414271
     - csir_part
     - final
     - +26 (flow)
     - 0
     - +3.4 (flow)
     - 0
     - 0 (router)
     - 53.2% utilization
   * - `07 <csir_part-07-port-buffers.rst>`_
     - 1414271
     - csir_part
     - final, sign-off timing
     - +36.2 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 5,208
   * - `08 <csir_part-08-signoff-timing.rst>`_
     - 1414271
     - csir_part
     - final, GDS, views
     - +30.2 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 2 rules in sign-off DRC
     - 5,207
   * - `09 <csir_part-09-drc-deck.rst>`_
     - 1414271
     - csir_part
     - final, GDS, views
     - +29.1 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0 (sign-off, 88 of 216 windows)
     - 5,203
   * - `sign-off <csir_part-signoff.txt>`_
     - 1414271
     - csir_part
     - sign-off, all checks: SIGNOFF PASS
     - +29.1
     - 0
     - +8.7 (FF)
     - 0
     - 0 (88 of 216 windows)
     - 5,203
   * - `top 03 <csir_top-03-floorplan-from-views.rst>`_
     - 836c065
     - csir_top
     - placement
     - −528 (flow; +80 between registers)
     - −153,621
     - not run
     - not run
     - not run
     - 163,600 with partitions
   * - `top 04 <csir_top-04-clock-trunk.rst>`_
     - 836c065
     - csir_top
     - clock tree
     - −16.5 (flow, global routes)
     - −40
     - +7.2 (flow)
     - 0
     - not run
     - 166,530 with partitions
   * - `top 05 B <csir_top-05-route-and-signoff.rst>`_
     - 836c065
     - csir_top
     - route, sign-off timing
     - −34.8 (sign-off)
     - −1,156
     - −0.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 166,418 with partitions
   * - `top 05 D <csir_top-05-route-and-signoff.rst>`_
     - 836c065
     - csir_top
     - final, GDS, sign-off timing
     - +16.7 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router)
     - 166,530 with partitions
   * - `top 06 <csir_top-06-static-drop.rst>`_
     - 7bfc481, 27e52ed
     - csir_top
     - sign-off drop check
     - not run
     - not run
     - not run
     - 0
     - not run
     - drop 3.51% before, 0.90% after
   * - `top 07 trial <csir_top-07-layout-cells.rst>`_
     - c09928b (trial layout)
     - csir_top
     - final, sign-off timing and clocks
     - +20.6 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 18,646 cells added by layout
   * - `top 07 <csir_top-07-layout-cells.rst>`_
     - 27e52ed
     - csir_top
     - final, GDS, whole sign-off run
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 16 markers of M4.S.2, open
     - 17,953 cells added by layout
   * - `ECO 01 <csir_part-eco-01.rst>`_
     - 0282d21
     - csir_part, ECO
     - ECO on the routed partition, GDS, views
     - +24.4 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0 (router)
     - 250 cells added, 44 removed, 0 moved
   * - `ECO 01 sign-off <csir_part-eco-01.rst>`_
     - 9da4e39
     - csir_part, ECO
     - whole sign-off run
     - +29.1 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - 250 cells added, SIGNOFF PASS
   * - `10 <csir_part-10-pin-edge-vias.rst>`_
     - 0972096
     - csir_part
     - final, GDS, views
     - +28.5 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 (router); the M4.S.2 cause removed
     - 19,634 (33,989 cells placed)
   * - `ECO 02 <csir_part-eco-02.rst>`_
     - 1a92524
     - csir_part, ECO
     - ECO on the routed partition of run 10, GDS, views
     - +28.5 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 (router)
     - 249 cells added, 10 removed, 0 moved
   * - `make signoff <make-signoff-a33c29d.rst>`_
     - a33c29d
     - csir_part, base
     - whole sign-off run
     - +32.1 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS
   * - `make signoff <make-signoff-a33c29d.rst>`_
     - a33c29d
     - csir_top, base
     - whole sign-off run
     - +20.6 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - no judged marker (503 windows); the stale pending row failed
     - SIGNOFF FAIL on the pending row alone
   * - `make signoff <make-signoff-a33c29d.rst>`_
     - a33c29d
     - csir_part, ECO
     - whole sign-off run
     - +32.1 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS, 249 cells added
   * - `make signoff <make-signoff-a33c29d.rst>`_
     - a33c29d, checkout at 0e50a8a (pending list only)
     - csir_top, ECO
     - whole sign-off run
     - +20.6 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS
   * - `make signoff <make-signoff-6c65b8f.rst>`_
     - 6c65b8f
     - csir_part, base
     - whole sign-off run, then release run
     - +32.1 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS
   * - `make signoff <make-signoff-6c65b8f.rst>`_
     - 6c65b8f
     - csir_top, base
     - whole sign-off run, then release run
     - +20.6 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS
   * - `make signoff <make-signoff-6c65b8f.rst>`_
     - 6c65b8f
     - csir_part, ECO
     - whole sign-off run, then release run
     - +32.1 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS, 249 cells added; release: SIGNOFF PASS
   * - `make signoff <make-signoff-6c65b8f.rst>`_
     - 6c65b8f
     - csir_top, ECO
     - whole sign-off run, then release run
     - +20.6 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS
   * - `11 <csir_part-11-spare-cells.rst>`_
     - a4bd080
     - csir_part
     - spares, ECO on spares, flow
     - +21.4 (flow, ECO)
     - 0
     - +8.3 (flow)
     - 0
     - 0 (router)
     - ECO: 0 cells added, moved, removed, resized
   * - `make signoff <make-signoff-4e48f45.rst>`_
     - 4e48f45
     - csir_part, base
     - whole sign-off run
     - +26.0 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS
   * - `make signoff <make-signoff-4e48f45.rst>`_
     - 4e48f45
     - csir_top, base
     - whole sign-off run
     - +10.1 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS
   * - `make signoff <make-signoff-4e48f45.rst>`_
     - 4e48f45
     - csir_part, ECO
     - whole sign-off run
     - +26.0 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF FAIL on equiv alone (against the spare-kind synthesis); frozen: base layers kept, 0 cells added or moved; equiv PASS after c86ebdd (--only)
   * - `09 <csir_top-09-port-margin-and-slew.rst>`_
     - dfc6cfb
     - csir_top
     - layout, sign-off electrical and slack (--only)
     - +23.3 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - not run
     - electrical 13 of 13 (1b73e3d: 2 pins over the slew limit); flat +19.9 setup, +8.1 hold at 7c5f9ca
   * - `make signoff <make-signoff-dfc6cfb.rst>`_
     - dfc6cfb
     - csir_part, base
     - whole sign-off run
     - +26.0 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS (29 checks passed, record 17 of 17)
   * - `make signoff <make-signoff-dfc6cfb.rst>`_
     - dfc6cfb
     - csir_top, base
     - whole sign-off run
     - +23.3 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS (30 checks passed, record 17 of 17)
   * - `make signoff <make-signoff-dfc6cfb.rst>`_
     - dfc6cfb
     - csir_part, ECO
     - whole sign-off run
     - +26.0 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0 (sample of 44 windows)
     - SIGNOFF PASS; frozen: base layers kept, 0 cells added, moved, removed; release: SIGNOFF PASS (30 checks passed, record 17 of 17)
   * - `make signoff <make-signoff-dfc6cfb.rst>`_
     - dfc6cfb
     - csir_top, ECO
     - whole sign-off run
     - +23.3 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - no judged marker (503 windows)
     - SIGNOFF PASS; release: SIGNOFF PASS (30 checks passed, record 17 of 17)
   * - `12 <12-gap-at-813.rst>`_
     - 980918b (constraints), layouts of dfc6cfb
     - csir_part
     - release 1.1's routed layout, timed at 813.8 ps (sign-off)
     - −64.4 (sign-off)
     - 323 endpoints fail
     - +8.2 (sign-off)
     - 0
     - not run
     - as release 1.1
   * - `12 <12-gap-at-813.rst>`_
     - 980918b (constraints), layouts of dfc6cfb
     - csir_top
     - release 1.1's routed layout, timed at 813.8 ps (sign-off)
     - −67.1 (sign-off)
     - 304 endpoints fail
     - met (sign-off)
     - 0
     - not run
     - as release 1.1
   * - `13 <13-top-at-813.rst>`_ (13b)
     - 7e13f57 with the port margins of ad2089b
     - csir_top
     - final
     - −0.3
     - −0.3
     - −54.2
     - 0
     - not run
     - partitions of e81256d's parent
   * - `13 <13-top-at-813.rst>`_ (13c, 13e)
     - a97a15f
     - csir_top
     - final; sign-off timing only
     - +11.0; +9.5 (sign-off)
     - 0
     - −26.4; −17.7 (sign-off, FF, 68 endpoints on ``metric_tready``)
     - 0
     - not run
     - not read
   * - `13 <13-top-at-813.rst>`_ (13d)
     - 8b63285 with the trunk at twice the width (not kept)
     - csir_top
     - final; sign-off timing only
     - +0.6; −11.2 (sign-off)
     - 0
     - −35.2; −23.4 (sign-off, FF)
     - 0
     - not run
     - not read
   * - `eco-03 <csir_part-eco-03.rst>`_
     - e81256d
     - csir_part, ECO
     - final (metal-only)
     - −374.0 (new bit-2 registers)
     - not read
     - +3.6
     - 0
     - not run
     - 0 cells added, removed, moved
   * - `14 <14-ready-inputs.rst>`_ (14a)
     - f99fe71
     - csir_top
     - final; sign-off timing only
     - +13.0; +8.5 (sign-off)
     - 0
     - −29.5; −26.0 (sign-off, FF)
     - 0
     - not run
     - not read
   * - `14 <14-ready-inputs.rst>`_ (14g)
     - 7747ba8
     - csir_top
     - final; sign-off timing only
     - +19.0; +10.1 (sign-off)
     - 0
     - +1.1; +2.6 (sign-off, FF)
     - 0
     - not run
     - not read
   * - `14 <14-ready-inputs.rst>`_ (14l)
     - 5b703a7
     - csir_top
     - final; sign-off timing only
     - +11.2; +2.4 (sign-off)
     - 0
     - +6.5; +6.6 (sign-off, FF)
     - 0
     - not run
     - not read
   * - `eco-04 <csir_part-eco-04.rst>`_ (04a)
     - 60f3f91
     - csir_part, ECO
     - final (metal-only); sign-off timing only
     - −49.6 (sign-off, registered sums)
     - not read
     - not read
     - 0
     - not run
     - 0 cells added, removed, moved
   * - `eco-04 <csir_part-eco-04.rst>`_ (04c)
     - b9c8935
     - csir_part, ECO
     - final (metal-only); sign-off timing only
     - +26.6 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - not run
     - 0 cells added, removed, moved
   * - `make signoff <make-signoff-21f9b62.rst>`_
     - 21f9b62
     - csir_part, base
     - whole sign-off run
     - +19.4 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF FAIL: electrical (``scan_out[8]`` unbuffered, fixed at 6ca8a8d)
   * - `make signoff <make-signoff-21f9b62.rst>`_
     - 21f9b62
     - csir_top, base
     - whole sign-off run
     - −4.0 (sign-off)
     - −11.1
     - −33.8 (sign-off, SS; FF −30.8)
     - 0
     - 0 (sampled windows)
     - SIGNOFF FAIL: slack (``metric_tready``, ``request_tvalid``), levels
   * - `make signoff <make-signoff-21f9b62.rst>`_
     - 21f9b62
     - csir_part, ECO
     - whole sign-off run
     - −351.7 (sign-off)
     - −1,964
     - +2.3 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF FAIL: slack, electrical (slew on the ECO's cones); frozen passed
   * - `make signoff 5b703a7 <make-signoff-5b703a7.rst>`_
     - 5b703a7
     - csir_part, base
     - whole sign-off run
     - +19.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (28 checks)
   * - `make signoff 5b703a7 <make-signoff-5b703a7.rst>`_
     - 5b703a7
     - csir_top, base
     - whole sign-off run
     - +2.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks)
   * - `make signoff 5b703a7 <make-signoff-5b703a7.rst>`_
     - 5b703a7
     - csir_part, ECO
     - whole sign-off run
     - +17.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks); 0 cells added, removed, moved
   * - `make signoff 5b703a7 <make-signoff-5b703a7.rst>`_
     - 5b703a7
     - csir_top, ECO
     - whole sign-off run
     - +2.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks)
   * - `15 <15-reset-and-supply.rst>`_
     - dcc192d
     - csir_top, base
     - final (flow)
     - +10.2 (flow)
     - 0
     - +6.5 (flow)
     - 0
     - not run
     - 245,236 (die), supply pins on M7
   * - `15 <15-reset-and-supply.rst>`_
     - dcc192d
     - csir_top, ECO
     - whole sign-off run in make signoff
     - +9.9 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF FAIL: rtl, mutants (ECO description without reset_hold.sv)
   * - `15 <15-reset-and-supply.rst>`_
     - 08bb4b1
     - csir_part, base
     - whole sign-off run
     - +19.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (28 checks)
   * - `15 <15-reset-and-supply.rst>`_
     - 08bb4b1
     - csir_top, base
     - whole sign-off run
     - +9.9 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks)
   * - `15 <15-reset-and-supply.rst>`_
     - 08bb4b1
     - csir_part, ECO
     - whole sign-off run
     - +17.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks); 0 cells added, removed, moved
   * - `15 <15-reset-and-supply.rst>`_
     - 08bb4b1
     - csir_top, ECO
     - whole sign-off run
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - stopped during the run, superseded by the race fixes
   * - `make signoff 0e5124c <make-signoff-0e5124c.rst>`_
     - 0e5124c
     - csir_part, base
     - whole sign-off run
     - +19.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (28 checks)
   * - `make signoff 0e5124c <make-signoff-0e5124c.rst>`_
     - 0e5124c
     - csir_top, base
     - whole sign-off run
     - +10.5 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks)
   * - `make signoff 0e5124c <make-signoff-0e5124c.rst>`_
     - 0e5124c
     - csir_part, ECO
     - whole sign-off run
     - +17.2 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks); 0 cells added, removed, moved
   * - `make signoff 0e5124c <make-signoff-0e5124c.rst>`_
     - 0e5124c
     - csir_top, ECO
     - whole sign-off run
     - +10.5 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sampled windows)
     - SIGNOFF PASS (29 checks)
