Run 12: release 1.1's layouts timed at 813.8 ps
===============================================

Before any change for the 1228.8 MHz grade, the routed layouts of release
1.1 (design commit dfc6cfb, built by ``make signoff``) were timed at the new
period. The sign-off's timing check ran on them with the constraints of
commit 980918b (``signoff run ... --only timing`` with its own ``--out``).
The failing setup endpoints were then sorted into classes with
``scripts/gap_paths.tcl`` and the class lists in ``scripts/gap/``, at the
partition alone (its own SPEF), at the top on the partition's views and
flat, and the top's register clock arrivals by group with
``scripts/clock_groups.tcl``. The outputs of that run lay in the build
folder and are not committed; the figures below are copied from them.

Sign-off timing at 813.8 ps
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Failing endpoints
     - Hold
     - Other misses
   * - ``csir_part``
     - −64.4 ps
     - 323 of 12,696
     - +8.2 ps
     - none
   * - ``csir_top``
     - −67.1 ps (``precoder_tready`` to the readout controller's ``precoder_tlast``)
     - 304
     - met
     - minimum period of the partition copies −69 ps; shift mode ``core_rst_n`` −52 ps

The shift-mode miss came from a bound of one functional period on the core
reset in shift mode. The tester drives the reset against the shift clock,
so the bound is one shift period (commit 980918b).

Partition classes
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at SS
     - Failing endpoints
     - What limits it
   * - Correlator lanes, accumulators (``imag_high_q`` to ``imag_sum``)
     - −69.0 ps
     - 76
     - logic depth, about 24 cells and 700 ps of RVT and LVT cells, wires negligible
   * - Correlator lanes, products
     - −65.8 ps
     - 125
     - logic depth (multiplier array)
   * - Expander steps
     - −66.3 ps
     - 103
     - logic depth (rotation adders)
   * - Frequency combiner
     - −62.5 ps
     - 33
     - logic depth
   * - Correlator power unit
     - −48.3 ps
     - 9
     - logic depth
   * - Chain output ports (``chain_value``)
     - −5.0 ps
     - a few
     - an INVx1 driving the port
   * - Quantizer, bank read and mux, working copy, input ports
     - met
     - 0
     -

No class was limited by a wire across the outline or by a macro's access.
The worst paths' wire delays were a few ps, and the bank reads met.

Top classes, on the partition's views
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at SS
     - Failing endpoints
     - What limits it
   * - ``*_tready`` inputs (``precoder_tready`` to ``u_readout``, ``metric_tready`` to ``u_reducer.u_rows``)
     - −65.8 ps
     - 223
     - the ready fans out through control logic to many enables, after a port budget of 400 or 470 ps
   * - Other inputs (``report_tdata``, ``request_*``)
     - −61.5 ps
     - 77
     - logic behind the port, and hold buffers on the port paths
   * - Output ports (``metric_tdata``)
     - −45.0 ps
     - 64
     - clock-to-output through the launch clock's late derate
   * - Decoder (``nibble_count`` to ``nibble_prefix``)
     - −49.1 ps
     - 2
     - a full-adder chain
   * - Partition chain output to ``g_part[6].u_chain``
     - −18.5 ps
     - a few
     - the partition's output budget and the wire to the chain stage
   * - Spine, chain and reducer register paths
     - met
     - 0
     -

Flat timing showed the same classes, both levels' together. Its port
reference was a partition register (``u_part0`` ``imag_sum``, 779 ps at
SS), where the sign-off takes the register nearest the mean over the top's
netlist as it reads it.

Cause of the top's port misses
------------------------------

The port budgets count from the registers' mean clock arrival, and the top's
tree has about 720 ps of insertion at SS and 491 ps at FF. A port path gets
no common-path credit, so the 5% derate on the capturing clock costs it
about 36 ps at SS that a register-to-register path gets back, and the FF
hold check asks for about 25 ps more delay on each input than the registers
need among themselves. The register groups of the top were balanced within
±20 ps of their mean at both corners, so skew was not the cause.

The port paths also carried hold buffers that their slack did not need.
``report_tdata[40]`` to the decoder's beat register held eight of them
(313 ps at SS) with +65 ps of hold slack at FF in the sign-off (+50 ps in
the layout's own timing of the final database). Hold repair ran after the
tree, on estimated wires, and nothing took the surplus out again.

What follows
------------

* Partition: the classes are short by 5 to 9% of the period, which the
  layout can give once repair is not held by the quantizer's 250 ps reserve.
  At 813.8 ps that reserve held repair at the tree on the quantizer's paths,
  which it could not reach, so it took back every change (run
  csir_part-12).
* Top: every AXI4-Stream port gets a register slice, so that each port
  meets one register, and the hold repair of port paths is looked at on
  extracted wires.
