Interface of csir_top
=====================

``csir_top`` takes Enhanced Type II CSI reports for 32 ports on one stream,
keeps the precoders of up to 24 resident user-layers, and returns a pair
metric for every new layer against every other resident. You can read any
resident precoder back on a second stream. Configuration and status are on
an APB slave in its own clock domain.

Every output is driven from a register, and no input reaches an output
without passing a register. Each stream passes a register slice at the pins
(specification, Stream ports), so every stream input meets one register,
and every ``tvalid`` and ``tready`` output comes straight from a flop. The
``tdata`` and ``tlast`` outputs of the precoder and metric streams are read
from one of the slice's two entry registers through a multiplexer whose
select is a register, so no input reaches them either. After a reset they
are unknown until beats have passed, while ``tvalid`` is low. All
streams follow AXI4-Stream: a beat moves in a cycle in which ``tvalid`` and
``tready`` are both high, and a source never withdraws ``tvalid`` or changes
``tdata`` before its beat has moved.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1228.8 MHz (1105.92 MHz in releases 1.0 and 1.1)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``report_tdata``
     - in
     - 64
     - core
     - report beats
   * - ``report_tkeep``
     - in
     - 8
     - core
     - must be all ones on every beat
   * - ``report_tlast``
     - in
     - 1
     - core
     - last beat of a report
   * - ``report_tvalid``
     - in
     - 1
     - core
     -
   * - ``report_tready``
     - out
     - 1
     - core
     -
   * - ``request_tdata``
     - in
     - 8
     - core
     - readout request, slot in bits 4:0
   * - ``request_tvalid``
     - in
     - 1
     - core
     -
   * - ``request_tready``
     - out
     - 1
     - core
     -
   * - ``precoder_tdata``
     - out
     - 128
     - core
     - precoder beats
   * - ``precoder_tlast``
     - out
     - 1
     - core
     - beat 159 of a readout
   * - ``precoder_tvalid``
     - out
     - 1
     - core
     -
   * - ``precoder_tready``
     - in
     - 1
     - core
     -
   * - ``metric_tdata``
     - out
     - 64
     - core
     - pair metric and row-end beats
   * - ``metric_tlast``
     - out
     - 1
     - core
     - row-end beat
   * - ``metric_tvalid``
     - out
     - 1
     - core
     -
   * - ``metric_tready``
     - in
     - 1
     - core
     -
   * - ``apb_paddr``
     - in
     - 8
     - APB
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     -
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     -
   * - ``apb_prdata``
     - out
     - 32
     - APB
     -
   * - ``apb_pready``
     - out
     - 1
     - APB
     - low while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - high for an address outside the register map
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 134
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 134
     -
     - chain outputs, low until the chains are stitched

Chains 0 to 111 belong to the partitions, fourteen each, partition k owning
chains 14k to 14k+13. Chains 112 to 133 belong to the top.

Report stream
-------------

A report is one header beat, then for each layer a layer beat followed by
its coefficient beats. Reserved bits are ignored.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``user``
     - user index, 0 to 23
   * - 9:5
     - ``slot0``
     - slot of layer 0, 0 to 23
   * - 14:10
     - ``slot1``
     - slot of layer 1 at rank 2, else ignored
   * - 15
     - ``rank2``
     - 0 for rank 1, 1 for rank 2
   * - 17:16
     - ``lcode``
     - beams per polarization, L = lcode + 1
   * - 19:18
     - ``mcode``
     - frequency basis vectors per layer, M = mcode + 1
   * - 27:20
     - ``tag``
     - report tag, returned on every metric beat of the report
   * - 59:28
     - ``beam``
     - beam l (0 to 3) at bits 28+8l: m1 in the low four bits, m2 in the high four
   * - 63:60
     - reserved
     -

Layer beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``bitmap``
     - bit 4i+m is set where beam row i (0 to 2L-1) has a coefficient at basis m (0 to M-1)
   * - 34:32
     - ``sci``
     - beam row of the strongest coefficient, which always sits at basis 0
   * - 38:35
     - ``k1``
     - reference amplitude of the polarization without the strongest coefficient, as 15 − k(1) of TS 38.214, clause 5.2.2.2.5, so 0 is amplitude 1
   * - 44:39
     - ``n1``
     - frequency basis index of basis 1, 0 to 39
   * - 50:45
     - ``n2``
     - basis 2
   * - 56:51
     - ``n3``
     - basis 3
   * - 63:57
     - reserved
     -

Basis 0 always has index 0. Beam rows 0 to L-1 are polarization 0 and rows L
to 2L-1 are polarization 1.

Coefficient beats carry the nonzero coefficients of the layer in ascending
bitmap position, the strongest one left out, nine to a beat. Coefficient j
of a beat sits at bits 7j+6:7j, with the differential amplitude ``k2`` in
bits 2:0 and the 16-PSK phase ``c`` in bits 6:3. ``k2`` is 7 − k(2) of TS
38.214, clause 5.2.2.2.5, so 0 is amplitude 1 as in ``k1``. Both amplitude
fields are thus the complements of the indices that the UE reports, and you
must convert them before a report is sent. Unused positions of the
last beat are zero. A layer with P ones in its bitmap has ceil((P-1)/9)
coefficient beats.

A report is dropped, with nothing written and the error count raised, if any
of these holds:

- ``user`` or a slot in use is 24 or more, or at rank 2 the two slots are equal;
- a bitmap has a bit at a row of 2L or more or a basis of M or more;
- a bitmap has no bit at position 4·sci, or ``sci`` is 2L or more;
- a bitmap has more ones than the register ``K0`` allows;
- ``report_tkeep`` is not all ones on some beat;
- ``report_tlast`` is not on the beat that the header and bitmaps give.

Where ``report_tlast`` comes early, the report ends there. Where it comes
late, the beats up to it are taken and dropped. In both cases the next beat
is read as a header. A header beat that carries ``report_tlast`` is a report
of one beat, which is dropped without holding back the next report or any
readout of its slots.

Acceptance of a report
----------------------

``report_tready`` rises for a header only when every condition below holds,
three cycles after they all hold in the core, and it then stays high until
``report_tlast``:

- the core is out of reset and its configuration has been replayed from the
  APB side (see Resets);
- ``CTRL.ENABLE`` is 1;
- the previous report has started its pass, and that pass has at most
  ``ADMIT_WINDOW`` (100) cycles left;
- the previous report's layers have been copied into the banks of all eight
  partitions;
- the reducer holds a free row for this report's metrics.

The three cycles are the scheduler's admission register, the decoder's and
the report slice's ``report_tready``. A header that the pins accept has been
admitted, and the decoder takes it from the report slice in the next cycle
in every case, even when a condition has failed since: the pins can still
accept a header in the cycle in which ``CTRL.ENABLE`` falls in the core and
in the two cycles after, and that report goes on while ``ENABLE`` is 0.

The configuration that a report uses (``UNITS``, ``K0``) is the one in force
in the cycle after its header is accepted at the pins, when the decoder takes
the header from the report slice.

Metric stream
-------------

For each accepted report the block sends one metric beat for every pair of a
new layer and a scored resident, then one row-end beat with ``metric_tlast``
high. Scored residents are the slots that were resident when the report's
pass started, other than the report's own slots and other than slots owned by
the report's user. When a report that is kept completes its copy, it releases
every slot of its user that it does not write. A released slot is no longer
resident, so rows from the next report on do not score it. Beats come in
ascending resident slot, and for each resident layer 0 before layer 1. Rows
leave in the order of acceptance.

.. list-table::
   :header-rows: 1

   * - Bits
     - Metric beat
     - Row-end beat
   * - 15:0
     - metric
     - norm of layer 0, bits 15:0
   * - 20:16
     - resident slot
     - norm of layer 0, bits 20:16
   * - 25:21
     - slot of the new layer
     - norm of layer 0, bits 25:21
   * - 26
     - new layer, 0 or 1
     - norm of layer 1, bit 0
   * - 51:27
     - zero
     - norm of layer 1, bits 25:1
   * - 54:52
     - zero
     - zero
   * - 62:55
     - report tag
     - report tag
   * - 63
     - 0
     - 1

The norm of layer 1 is zero at rank 1. The metric and norm values are
defined in the specification, section Arithmetic.

Readout stream
--------------

A request names a slot in ``request_tdata[4:0]``; bits 7:5 are ignored. The
answer is 160 beats: unit t (0 to 39) gives beats 4t to 4t+3, and beat 4t+h
holds ports 8h to 8h+7 of unit t. Port 8h+j is in bits 16j+15:16j, with the
I value in the low byte and Q in the high byte, both two's complement.
``precoder_tlast`` marks beat 159. A slot that is not resident, including a
slot number of 24 or more, answers with 160 beats of zeros.

Requests are served one at a time in the order of acceptance. A readout and
the copy of the same slot never overlap:

- a readout accepted before a report's header returns the slot as it was,
  and the report's copy of that slot waits until the readout has read its
  last beat from the banks;
- a readout of slot s accepted while an accepted report that writes s has not
  finished its copy waits for that copy (or for the report to be dropped) and
  returns the new precoder (or the old one).

A report counts as writing every slot number that its header names
(``slot0``, and ``slot1`` at rank 2), 24 or more included, until it is
dropped. A readout of a slot that the report releases (see Metric stream)
and that is accepted after its header waits until the report has passed its
checks, then returns zeros, or the old precoder if the report is dropped.

Here a readout counts as accepted after a header if the pins accepted the
request in a later cycle than the header, even one cycle later. A request
accepted in the same cycle as the header counts as accepted before it.

A readout is in flight until its last beat (``precoder_tlast``) has moved
at the pins. ``request_tready`` is high whenever the core is out of reset,
its configuration has been replayed, and no readout is waiting or in flight.
It rises two cycles after the previous readout's last beat has moved at the
pins, however long ``precoder_tready`` held that beat, and falls in the cycle
after a request is accepted. With no other readout in flight, no copy of
the slot pending or in progress and no release of it pending, the first beat
leaves at most 14 cycles after the request was accepted. Each of the two
stream slices of the readout takes one of those cycles.

APB registers
-------------

Writes complete at once (``apb_pready`` is high outside reset) and take
effect in the core at the next report header that is accepted. Reads return
the APB side's values.

Values cross between the domains through synchronizers, so they arrive a
few APB cycles late. With the core out of reset, a write is in the core's
shadow registers within 5 ``apb_clk`` cycles of the edge at which it
completes, or within 6 if that edge is the first at which ``apb_pready`` is
high after an APB reset. A read of ``STATUS`` that completes 10 or more
cycles after that edge returns ``CONFIG_SYNCED`` at 1, unless another write
or a reset came in between. ``STATUS.CORE_READY`` follows the core within 3
cycles and ``ERRORS`` within 8.

These bounds hold with any of the crossing's synchronizers resolving one
edge late, since a synchronizer's first stage can miss an edge. A write's
replay starts at the next ``apb_clk`` edge and is in the shadow registers
within three ``core_clk`` cycles, unless a replay is in progress: the write
then waits for that replay's acknowledge, at most three ``apb_clk`` cycles,
or four with a late synchronizer (up to 3.3 cycles in all, or 4.4). After
an APB reset the core's side of the crossing stays in reset for 50
``core_clk`` cycles, about four APB cycles, and acknowledges the replay of
the reset values only then. A write that completes at the first edge at
which ``apb_pready`` is high waits for that acknowledge (up to 4.3 cycles in
all, or 5.4).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: reports are admitted only while it is 1 in the core (Acceptance of a report)
   * - 0x04
     - ``UNITS``
     - RW
     - 40
     - bits 5:0: number of frequency units that count, 1 to 40; 0 and values over 40 act as 40
   * - 0x08
     - ``K0``
     - RW
     - 24
     - bits 5:0: most ones allowed in one layer's bitmap
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``CORE_READY``: the core is out of reset and has its configuration; bit 1 ``CONFIG_SYNCED``: every APB write has reached the core's shadow registers, defined only while ``CORE_READY`` reads 1 (during a core reset and its replay it can read 1 although the shadow registers are cleared)
   * - 0x10
     - ``ERRORS``
     - RO
     - 0
     - bits 15:0: reports dropped since the core reset, saturating at 0xFFFF

Unused bits read as zero. A write to a read-only register is ignored and
completes without error. Any other address completes with ``apb_pslverr``
high, writes nothing and reads zero.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. ``test_mode`` bypasses the synchronizers. At power-up,
assert both resets while both clocks run, since the handshakes between the
two domains take their starting state from the APB reset.

A core reset alone clears every slot (none is resident), drops any report,
readout or metric row in progress, and sets ``report_tready``,
``request_tready``, ``metric_tvalid`` and ``precoder_tvalid`` low. It does so
for a pulse of any length, even one that holds no rising edge of
``core_clk``. Each end of the strip holds the reset for 16 cycles after its
synchronizer releases, and partition k takes it from the west end through
the spine k + 2 cycles later, so every register behind the core reset is in
reset at once before any of them leaves it. The west and east ends leave
reset 18 cycles after their synchronizers first sample ``core_rst_n`` high,
and the last partition 9 cycles after them.

The four flags come from flops of the stream slices, which take the reset
synchronously. The metric slice takes the reset synchronized at the east
end, the other three the one at the west end. The reset reaches the west
synchronizer within one core period of the pin and the east one within two,
and from either synchronizer to the slices within one more period, as the
layout is timed. ``report_tready``, ``request_tready`` and
``precoder_tvalid`` are therefore low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls, and ``metric_tvalid`` from the
fourth. Until then the flags may still be high. A beat that moves at or after
the first rising edge of ``core_clk`` after ``core_rst_n`` falls is lost with
the reset, so the source must offer its report or request again once the port
is ready.

The APB side keeps running and keeps its register values. Once the core
leaves reset it asks the APB side to replay every register, and its ports
stay not ready until that replay has arrived. The replay is sampled only
after the APB side has seen the request, so it carries every write completed
before the core left reset, including writes made during the reset.
``STATUS.CORE_READY`` reads 0 until then and ``ERRORS`` restarts from zero.
``report_tready`` and ``request_tready`` rise one cycle after their unit
admits a packet.

An APB reset alone returns the registers to their reset values, holds
``apb_pready`` low while it lasts and at the next three ``apb_clk`` edges
(four if its synchronizer resolves late), and then replays every register
to the core, which applies the values at the next accepted header. Reports,
readouts and metrics already in progress are not disturbed.
