Specification of the CSI reconstructor and pairing correlator
=============================================================

The block takes Enhanced Type II CSI reports for 32 ports, rebuilds the
rank-1 and rank-2 precoders of up to 24 resident user-layers over up to 40
frequency units, scores each new report's layers against every other
resident, and sends the pair metrics to the scheduler. It is built in ASAP7
as a top level, ``csir_top``, that holds eight hardened copies of one
partition, ``csir_part``. What you see at the ports and registers is given in
the interface specification (doc/interface.rst). This document gives the
function to bit level, the pipeline, the partition's own interface, the
floorplan, clocking and budgets.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``csir_top``
     - stream slices, report decoder, broadcast spine, reduction chain, reducer, readout controller, APB registers
   * - Partition
     - ``csir_part``, instances ``u_part0`` to ``u_part7``
     - partition k owns frequency units 5k to 5k+4
   * - Core clock
     - ``core_clk``
     - 1228.8 MHz (0.8138 ns), uncertainty 27 ps setup, 8 ps hold (releases 1.0 and 1.1: 1105.92 MHz, 0.9042 ns)
   * - APB clock
     - ``apb_clk``
     - 100 MHz, asynchronous, 300 ps setup, 8 ps hold
   * - Resets
     - ``core_rst_n``, ``apb_rst_n``
     - active low, asserted asynchronously, released through a synchronizer
   * - Modes
     - ``func``, ``shift``
     - in ``shift`` every clock runs at 10 ns with 300 ps setup uncertainty
   * - Corners
     - SS 0.63 V 100 C, TT, FF 0.77 V 0 C
     - setup at SS, hold at SS and FF
   * - Sizing parameter
     - ``CORRELATOR_LANES`` of ``csir_part``
     - 5 or 6

Only the top has ``apb_clk``. A partition has one clock, ``core_clk``, and
receives its reset already synchronized and registered.

Data flow
---------

A report passes through the following steps. Each step of one report can
overlap the pass of the report before it.

1. The **report slice** at the pins takes the report once the decoder has
   admitted it (interface specification, Acceptance of a report). One cycle
   later the **report decoder** takes each beat from the slice, checks the
   report, and unpacks it into a record of seven 128-bit words. A report
   that fails a check is dropped at its last beat.
2. The **broadcast spine** carries the record words, then a start-report
   command, west to east with one register stage per partition. Every
   partition writes the record into its beam table.
3. In each partition the **record handling** reads the user's record back
   from the beam table, and one **frequency combiner** per layer walks the
   layer's bitmap one nonzero coefficient per cycle, once per owned unit, to
   form the combined beam coefficients of that unit.
4. The **spatial expander** forms the 32 port weights of each unit and
   layer, normalizes the unit, and hands four ports at a time to the
   **precoder quantizer**, which writes one 64-bit word into the working
   copy. The quantized words also give the layer's norm.
5. Once the lead time has passed and the previous pass has ended, the top
   sends a start-pass command. The **correlator** scores both new layers
   against every scored resident in one pass: unit step, then round, then
   port. The partial powers leave on the **reduction chain**, which adds the
   eight partitions' values in the top's north band.
6. During the pass the **copier** moves the new layers' words from the
   working copy into the report's own slots in the banks, which the pass
   skips.
7. The **reducer** at the east end accumulates each pair's powers over the
   units, forms the metrics from the norms, and sends the row through the
   **metric slice**.

Readout requests pass the **request slice** to the **readout controller** at
the west end of the south band, which asks the partitions for the slot's
words in unit order and streams them out through the **precoder slice**.
Before it reads, the controller checks the slot against the report that is
pending, which counts from the decoder's header strobe on. The check samples
the pending report two cycles after the pins accepted the request, and the
strobe comes three cycles after the pins accepted the header, so a request
that the pins accept in any cycle after a header's waits for that report, and
one accepted in the same cycle does not. A report of one beat raises no
header strobe, because it is dropped at that beat, so it is never pending and
reserves no metric row.

Stream ports
------------

Each stream passes a register slice (``stream_slice``) between its pins and
the unit beside it. A slice holds two entries, which are written and read
in turn. ``s_tready`` and ``m_tvalid`` are registers, and ``s_tready`` is
low while both entries are full. The free entry takes the input whenever
``s_tready`` is high, and the write pointer moves on a beat. The far side
reads ``tdata`` and ``tlast`` from the entry that a read pointer names.
Every stream input therefore meets one register at the pins, and the
``tvalid`` and ``tready`` outputs come straight from flops. An output
port's ``tready`` reaches only four control registers (``full``,
``m_tvalid``, ``s_tready`` and the read pointer), each through one last
gate, and an input port's ``tvalid`` only the control registers and the
write pointer. This keeps the ready input's paths short and of one depth,
which the hold padding at the pins needs (see the top layout document). A
slice passes one beat a cycle when neither side stalls, and it adds one
cycle of latency.

.. list-table::
   :header-rows: 1

   * - Instance
     - Stream
     - Unit beside it
     - Payload
     - Reset
     - Packet admission
   * - ``u_report_slice``
     - ``report_*``, in
     - report decoder
     - ``tkeep``, ``tdata``, ``tlast`` (73 bits)
     - west
     - yes
   * - ``u_request_slice``
     - ``request_*``, in
     - readout controller
     - ``tdata`` (8 bits), every request a packet of one beat
     - west
     - yes
   * - ``u_precoder_slice``
     - ``precoder_*``, out
     - readout controller
     - ``tdata``, ``tlast`` (129 bits)
     - west
     - no
   * - ``u_metric_slice``
     - ``metric_*``, out
     - reducer
     - ``tdata``, ``tlast`` (65 bits)
     - east
     - no

The valid, ready and occupancy flags, both pointers and the entries'
``tlast`` are reset. The data entries are not, like the rest of the
datapath, so ``tdata`` is unknown after a reset until beats have passed.

The two input slices admit packets on behalf of their units, because a plain
slice would take a header or a request that the unit has not admitted and
hold it at the pins. A unit gives its slice an admission input
(``m_admit``) apart from its ready (``m_tready``), which only moves beats.
Between packets the input opens only while the slice is empty and the unit
admits a packet, one cycle after the unit, and it closes in the cycle after a
beat with ``tlast``. Within a report the input stays open while the slice
holds at most one beat.

The decoder's admission is a register of the scheduler's ``admit``, low from
a header's take until the decoder has finished the report. The decoder is
ready except from a report's last beat until it has finished that report, so
it takes a header that the pins accepted in the next cycle, even if ``admit``
has fallen since (``CTRL.ENABLE`` can fall in the core up to two cycles
before the pins accept a header), and it samples ``UNITS`` and ``K0`` in that
cycle. It then takes one beat a cycle, so the report slice's second entry never
fills and
``report_tready`` stays high until ``report_tlast``.

The request slice admits a request while the readout controller's ready is
high and the precoder slice holds no beat (``precoder_tvalid`` low, since its
second entry fills only behind a held output beat). A readout thus ends when its last
beat has moved at the pins, and ``request_tready`` rises two cycles later.
Without a stall at the precoder pins the slice empties in the cycle in which
the controller's ready rises, so this costs no cycle. The request slice's second
entry never fills, because only a reset takes the readout controller's ready away while a
request is on its way.

Arithmetic
----------

Every figure below is an integer. ``floor`` rounds toward minus infinity, so
a right shift of a two's-complement value is a floor. ``bitlen(x)`` is the
number of bits of a non-negative integer (0 for 0).

Tables
~~~~~~

The quarter-wave table Q holds round(256 cos(2πq/80)) for q = 0 to 20:

``256 255 253 249 243 237 228 218 207 195 181 166 150 134 116 98 79 60 40 20 0``

For an angle θ from 0 to 79 on the 80-point circle:

.. list-table::
   :header-rows: 1

   * - θ
     - COS80[θ]
   * - 0 to 20
     - Q[θ]
   * - 21 to 40
     - −Q[40−θ]
   * - 41 to 60
     - −Q[θ−40]
   * - 61 to 79
     - Q[80−θ]

SIN80[θ] = COS80[(θ+60) mod 80]. The amplitude mantissas are
MANT = (256, 215, 181, 152), which is round(256·2^(−f/4)) for f = 0 to 3.

Frequency combining
~~~~~~~~~~~~~~~~~~~

For layer ℓ with L beams per polarization, row i (0 to 2L−1) and basis m (0
to M−1) whose bitmap bit 4i+m is set, and global unit t (0 to 39):

- k1e = 0 if ``i div L`` equals ``sci div L``, else ``k1``;
- (k2, c) = (0, 0) for the strongest coefficient (i = sci, m = 0), else the
  reported values;
- a = k1e + 2·k2, f = a mod 4, s = a div 4;
- n = 0 for m = 0, else the reported ``n1``, ``n2`` or ``n3``;
- θ = (5c + 2·((t·n) mod 40)) mod 80;
- termI = floor(MANT[f]·COS80[θ] / 2^(8+s)), termQ = floor(MANT[f]·SIN80[θ] / 2^(8+s)).

The combined coefficient of row i at unit t is the sum of the terms of the
row's set bits: cI[i] = Σ termI, cQ[i] = Σ termQ. Each lies in −8192 to
8192, so 15 bits hold it.

Spatial expansion and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port p = 16P + 4·n1 + n2 has polarization P (0 or 1) and position n1, n2 (0
to 3). Beam l has indices m1 = ``beam[l][3:0]`` and m2 = ``beam[l][7:4]``.
With φ = (m1·n1 + m2·n2) mod 16, CS = COS80[5φ] and SN = SIN80[5φ]:

- wI = Σ over l < L of (cI[PL+l]·CS − cQ[PL+l]·SN)
- wQ = Σ over l < L of (cI[PL+l]·SN + cQ[PL+l]·CS)

The unit's shift comes from a bound on its weights. With
B_P = Σ over l < L of (|cI[PL+l]| + |cQ[PL+l]|) and B = max(B_0, B_1), the
shift is sh = max(0, bitlen(B) − 7). The expander registers w
and hands the quantizer v = floor(w / 2^(5+sh)) for both wI and wQ in the
next cycle. Because |w| ≤ 256·B < 2^(15+sh),
v lies in −1024 to 1023, an 11-bit value with three fraction bits.

Quantization
~~~~~~~~~~~~

The base revision truncates: q = floor(v / 8), which lies in −128 to 127.
The ECO revision rounds to nearest, ties upward, and saturates:
q = min(127, max(−128, floor((v + 4) / 8))).

A word holds four ports: port 4g+j of group g (0 to 7) in bits 16j+15:16j,
I in the low byte and Q in the high byte.

Norms
~~~~~

With U the unit count of the report (register ``UNITS``, 0 and values over
40 taken as 40), the norm of a new layer is Σ over units t < U and ports p of
(qI² + qQ²). A partition adds its own units, at most 5,242,880, which fits
23 bits. The sum of all eight fits 26 bits. The norm of a resident slot is
the norm that its layer had in the report that wrote it.

Correlation
~~~~~~~~~~~

For a new layer a and a resident b at unit t:

- Re = Σ_p (aI·bI + aQ·bQ), Im = Σ_p (aI·bQ − aQ·bI), each within ±2^20;
- P = floor((Re² + Im²) / 2^16) for t < U, else 0, at most 2^25, 26 bits.

The pair's sum is S = Σ over the 40 units of P, below 2^31.

Metric
~~~~~~

The metric approximates min(65535, floor(U·S·2^32 / (Na·Nb))), where Na is
the norm of the new layer, Nb the norm of the resident and U the report's
unit count. Since every unit is normalized on its own, the unit norms are
alike, and the metric is close to 65536 times the mean over the units of
|a^H b|² / (|a|²·|b|²). A layer against itself gives about 65535, two
orthogonal layers 0.

- The metric is 0 if S, Na or Nb is 0.
- A norm N gives e = bitlen(N) and R = min(65535, floor(2^(e+15) / N)).
- With k = max(0, bitlen(S) − 16) and Sm = floor(S / 2^k):
  t1 = floor(Sm·Ra / 2^16) and t3 = t1·Rb·U.
- With X = k + 18 − ea − eb, the value is t3·2^X for X ≥ 0 and
  floor(t3 / 2^(−X)) otherwise, and the metric is the smaller of it and
  65535.

X lies between −34 and 31, and t3 below 2^38.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Per partition
     - Use
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - 1
     - beam table: record word w of user u at address 10u + w
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 4
     - precoder banks: group g of slot s at unit step j in bank (s + g) mod 4, address 10s + 2j + (g div 4)
   * - ``regfile_128x64``
     - ``fakeregfile_128x64``
     - 1
     - working copy, two-port: 16 blocks of 8 words, one unit of one layer a block

The unit step j is the partition's local unit (0 to 4), global unit 5k + j.
Striping puts the four groups of one address in four different banks, so a
readout beat (two groups) reads two banks at once. The fakeram models are
typical-only, so every figure that depends on their timing is an estimate.

The record of user u:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - beam l at bits 8l+7:8l, m1 low, m2 high
   * - 0
     - 33:32, 35:34, 36
     - L−1, M−1, rank2
   * - 1 + 3ℓ
     - 31:0, 34:32, 38:35
     - bitmap, sci, k1 of layer ℓ
   * - 1 + 3ℓ
     - 44:39, 50:45, 56:51
     - n1, n2, n3
   * - 2 + 3ℓ
     - 111:0
     - coefficients of bitmap positions 0 to 15, position b at bits 7b+6:7b (k2 low, c high)
   * - 3 + 3ℓ
     - 111:0
     - positions 16 to 31, position b at bits 7(b−16)+6:7(b−16)

Positions without a coefficient, and the strongest coefficient, hold zero.
Unused bits are zero. At rank 1, words 4 to 6 are not written.

Pass schedule
-------------

A pass has five unit steps. Each unit step has R = ceil(24 / LANES) rounds of
32 cycles, one port a cycle, so a pass lasts 160·R cycles: 800 at five lanes
and 640 at six. In round r, lane i scores slot LANES·r + i, and idles when
that slot is not scored or does not exist. Assigning lanes by slot number
fixes the bank of every read: lane i reads group g from bank
(LANES·r + i + g) mod 4, so no sparse set of residents can pile reads onto
one bank. Each lane reads one bank word every four cycles; lanes whose banks
coincide are staggered within the four cycles so that no bank is read twice
in a cycle.

Every lane multiplies its resident's port by the same port of each new
layer, which the working copy broadcasts. The working copy gives the two new
layers' words of a group in two of every four cycles, which leaves the other
half of its read cycles to the copier. At the end of a round each lane has
one complex partial per new layer. It is squared to a power, so each unit's
own phase drops out, and sent on the reduction chain.

Bank priority is correlator first, then readout, then copier. A unit's
working-copy blocks are freed once its unit step is over and its copy into
the banks is done.

The copier starts on the copy-go command, which the top sends after the
start-pass command once no readout of the report's slots is in flight. The
pass skips the report's slots, so it sees the resident set as it was when
it began.

Partition interface
-------------------

The partitions are identical and take no parameter override. The top ties
``part_index`` to the instance number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top
   * - ``part_index``
     - in
     - 3
     - constant
   * - ``spine_valid``, ``spine_op``, ``spine_addr``, ``spine_data``
     - in
     - 1, 3, 8, 128
     - command from the broadcast spine
   * - ``chain_valid``, ``chain_kind``, ``chain_tag``, ``chain_value``
     - out
     - 1, 1, 6, 26
     - partial power (kind 0) or norm (kind 1); tag is {layer, slot}
   * - ``copy_done``
     - out
     - 1
     - one-cycle pulse when the copy of the current report is complete
   * - ``rdreq_valid``, ``rdreq_part``, ``rdreq_slot``, ``rdreq_unit``, ``rdreq_half``
     - in
     - 1, 3, 5, 3, 2
     - readout beat request
   * - ``rdrsp_valid``, ``rdrsp_data``
     - out
     - 1, 128
     - readout beat, data zero when not valid
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 14, 14
     - scan

Every input is taken into a register right behind its pin, and every output
comes straight from a register.

Spine commands (``spine_op``):

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - ``spine_data``
   * - 1
     - record
     - the record word for beam-table address ``spine_addr``
   * - 2
     - start report
     - user 4:0, slot0 9:5, slot1 14:10, rank2 15, unit count 21:16
   * - 3
     - start pass
     - scored slots 23:0 (bit s set to score slot s), rank2 24, unit count 30:25
   * - 4
     - copy go
     - no fields: copy the layers of the report whose pass started last

A start pass always refers to the report of the last start report. The top
sends start pass no earlier than ``LEAD`` (100) cycles after start report,
and no earlier than the end of the previous pass. Every partition behaves
identically, so partition k runs exactly k cycles behind partition 0.

Each stage of the reduction chain in the top registers the sum of the stage
to its west and its own partition's ``chain_value``. Because the spine and
the chain both advance one stage per partition, a partition's value meets
the chain word of the same pair. A partition sends every partial of a scored
slot, with value 0 for units at or above the unit count, and sends its two
norms (layer 0, then layer 1, which is zero at rank 1) once per pass, in two
fixed cycles of unit step 3 without a partial. The reducer thus has the new
layers' norms, and time to form their reciprocals, before the last partials
of unit step 4 arrive.

A partition answers readout requests that carry its own ``part_index``, in
order, one 128-bit beat each (groups 2h and 2h+1 of slot ``rdreq_slot`` at
unit step ``rdreq_unit``, h = ``rdreq_half``). A request that finds no
earlier one waiting is answered within ``RD_LAT_MAX`` (8) cycles of reaching
the pins. The port holds up to ``RD_OUTSTANDING`` (8) requests. The readout
controller keeps at most that many outstanding and sends a partition's first
request only after the previous partition has answered its last, so answers
of two partitions never meet on the return spine.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at five lanes
   * - Report slice, pins to decoder
     - 1
   * - Header to last beat of a rank-2 report with 24 coefficients a layer
     - 9
   * - Checks, record words on the spine, start report at partition 7
     - about 18
   * - Lead: record read, walk of unit 0, expansion of unit 0 far enough ahead of the first round
     - 100
   * - Pass
     - 800
   * - Last product to row end: square, chain, accumulate, metric, output
     - about 40
   * - Metric slice, reducer to pins
     - 1
   * - ``report_cycles``
     - about 975, limit 1,000

A new report is admitted in the last ``ADMIT_WINDOW`` (100) cycles of the
previous pass, so back-to-back reports follow about one per 820 cycles.

Each stream slice adds one cycle to the figure of its stream. The pass keeps
its 800 cycles.

.. list-table:: Cost of the stream slices
   :header-rows: 1

   * - Slice
     - ``report_cycles``
     - ``readout_cycles``
   * - Report
     - 1
     - 0
   * - Request
     - 0
     - 1
   * - Precoder
     - 0
     - 1
   * - Metric
     - 1
     - 0
   * - All four, workload run of the testbench
     - 973 before, 975 after
     - 10 before, 11 after

A readout's bank reads wait for the cycles that the correlator leaves free,
so a readout's figure moves by a cycle either way with its phase against the
pass. In the workload run the two readout slices raised the figure by one.
The report slice also lengthens the period of back-to-back reports by two
cycles, one of latency and one because its input opens a cycle after the
decoder admits a report.

The first beat of a readout leaves at most 14 cycles after the request is
accepted at the pins. The request slice takes one cycle, the controller
three to put the first request at the partition's pins, the partition at most
``RD_LAT_MAX`` (8), the controller's output register one and the precoder
slice one. The bound meets the limit of 14 with nothing to spare, while the
testbench measures at most 11.

The lead holds for K0 up to 32 because the expander writes unit 0 group by
group, both layers interleaved, and the first round reads group g only at
its cycle 4g. Later units are ready long before their unit step, since a
walk and an expansion take at most 96 cycles against a unit step of 160.

Resets, crossings and scan
--------------------------

All registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The reset synchronizers at the top are the only
asynchronous-reset flops, and ``test_mode`` bypasses them. There are four:
two for ``apb_rst_n``, one in each clock domain, and two for ``core_rst_n``,
one at each end of the strip. The west core one resets the decoder,
scheduler, readout controller and the report, request and precoder slices,
and travels with the spine, one register stage per partition, to the
partitions. The east one resets the reducer and the metric slice, so that
``metric_tvalid`` falls with the pin and not eight stages later, without a
gate across the strip.

Partition k takes the core reset k + 2 cycles after the west end, so a pulse
that the synchronizers hold for only two edges would let both ends restart
while the far partitions still work on the dropped pass. Each end therefore
holds its synchronized reset for 16 more cycles (``reset_hold``). With 2
edges of synchronizer and 16 of hold, the ends are in reset at edges 1 to
18 after a pulse and partition 7 at edges 10 to 27, so every register behind
the core reset is in reset at once for edges 10 to 18, after anything in
flight towards the ends has reached a unit in reset.

The APB side owns the configuration. After each reset of either domain the
APB side replays every register to core-side shadow registers through a
request and acknowledge handshake, and the core takes a report's
configuration from the shadow registers when it accepts the header. Core
status and the error count return to the APB side through synchronizers,
the count by a second handshake. Both handshakes toggle a request and an
acknowledge, which take only the APB reset (in each domain, through its own
synchronizer), so that a core reset never breaks a transfer in flight, and
their held data change only when a request is raised. The core side of the
APB reset is held 48 core cycles after its synchronizer releases (about four
APB periods), so that the APB side has cleared its request and that has
crossed before the core acknowledges again. After a core reset the core
calls for a replay once it has seen the APB side's view of its previous call
dropped for three cycles, and opens its ports only on a replay whose sample
was taken after the APB side saw the new call. A replay that answers an
older call leaves the APB side no later than that view drops, and both cross
within one core period and one metastable edge, so it reaches the core
before the new call is raised.

Every flop except those of the synchronizers is a scan flop. The partition's
chains hold at most 450 flops when first stitched, and the top's at most
480. The top's held 449 before the stream slices, which added about 560
flops to its 22 chains, whose scan pins are fixed, so they hold 475 or 476.
The requirement is 500. The ECO takes spare flops that are stitched
already, so it adds no flop to any chain. Chains never mix
clock domains and never end on a synchronizer's first stage. Clock gates use
the ASAP7 ICG cell with its test enable on ``scan_en``. They gate idle lanes,
the combiner, the expander and the readout path.

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x128``,
``sram_256x64``, ``regfile_128x64``, ``clock_gate``, ``sync_cell``).

Floorplan and clocking
----------------------

Each partition is a block of 171.504 by 114.480 um (19,634 um2, 3:2) at
53% utilization counting its macros. The early estimate of 150 by 100 um assumed 24,000
cells; the outline now follows the synthesized netlist, about 30,000 cells,
so that the utilization stays at 53%. West to east, the beam table stands at
the west edge with its pins facing east, then region A (spine input, record
handling, combiners, expander, quantizer), banks 0 and 1 in a column facing
east, region B (correlator lanes, working copy, readout port), and banks 2
and 3 at the east edge facing west. The spine pins are on the north edge
over region A, the chain outputs on the north edge over region B, the
readout pins on the south edge over region B, and the clock pin in the
middle of the north edge. Signals route on M1 to M6; the supply pins are on
M6. The layout of the partition (doc/partition_layout.rst) derives each
size and margin.

The top is a strip of 1,566 by 156.6 um (245,236 um2, 10:1). The eight partitions stand in
one row with 10.4 um channels, between a 21 um band along the north edge
(spine, reduction chain, clock trunk) and one along the south edge (readout
spine). The report slice, decoder, scheduler, APB registers and the west
reset synchronizer fill the west end, with the request and precoder slices
in its south corner beside their pins. The reducer, the metric slice and the
east reset synchronizer fill the east end, and the readout controller sits in
the south band under ``u_part0``.
Signals and the supply grid stay within M7, the top's layer budget. The M7
straps join the partitions' M6 supply pins and are the top's supply pins. The layout of the top
(doc/top_layout.rst) derives each size.

``core_clk`` enters at the west edge. At the top it runs along a trunk of
buffers in the north band to 16 leaves, from which the tree builder makes
the trees of the top's registers, and each partition's clock pin is reached
early by its own insertion delay so that the partition's registers line up
with the top's. Inside the partition the tree is built from the pin in the
middle of the north edge, and each memory's clock pin gets its own buffer
one level up the tree. ``apb_clk`` has its own small tree at the west end.

The static drop limit of 3% is shared: 1.5% inside the partition and 1.5% at
the top.

Threshold voltages
------------------

Synthesis maps to RVT, LVT and SLVT cells, and repair swaps thresholds on
paths that miss. SLVT cells must stay at or below 32% of the standard cells
of each level, which ``make vt-share`` checks. Every clock buffer is SLVT,
since the tree's insertion delay is paid again as derate on every port path,
and the rest of the SLVT cells sit where the logic is deepest: the
correlator's lanes and the expander in the partition, and the repeaters of
the long wires at the top. At the top, the cones of inputs that the first hold
repair leaves short, with their padding, are SLVT as well, since SLVT delay
grows the least from FF to SS (top layout document). The figures below come
from ``make vt-share`` and from the final DEFs of ``make signoff`` at commit
0e5124c, counted by instance name.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT share
     - Clock tree
     - Most SLVT cells in logic
   * - ``csir_part``
     - 9.1% of 33,580 cells
     - 374 of 374
     - correlator 1,338 of 13,619, expander 574 of 5,326, repair buffers 347 of 3,069
   * - ``csir_top``
     - 17.0% of 44,046 cells
     - 2,181 of 2,181
     - repeaters and repair buffers 3,042 of 14,187, reducer 495 of 11,400, readout stages 434 of 1,009

Partition budgets
-----------------

The partition is hardened on its own, so its constraints give each port a
budget, the time that the top takes outside the partition. Budgets count from
the mean clock arrival at the registers of each level. Every partition input
is taken into a register right behind its pin and every output comes straight
from a register. The top drives the inputs from a register beside the pins
(the spine stage, and the reset register that it keeps for each partition),
and the chain stage that adds the partition's value sits in the north band
above the outputs. Both sides of a boundary path are therefore short, and the
time left over is split evenly between them. A budget is the estimate of the
top's side plus half of the time that neither side needs.

The estimates are for the slow corner. A register takes 85 ps from clock to
output and 30 ps of setup, a buffered wire of up to 50 um takes 45 ps, and
320 um of repeated wire takes 170 ps. The chain stage's 29-bit adder takes
220 ps and the gate that merges readout answers 30 ps. The top's side also
carries 30 ps of skew between the two levels' port registers. A path has
786.8 ps (the period less the setup uncertainty), and 9,700 ps in shift mode.
The budgets were split at 904.2 ps and are kept at 813.8 ps, so that the
partition's constraints and views did not change with the clock. The last
column gives what each side has beyond its estimate at 813.8 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top's side (ps)
     - Partition's side (ps)
     - Budget (ps)
     - Left to the top, to the partition (ps)
   * - ``spine_*``, ``part_index``, ``core_rst_n``
     - in
     - 160
     - 75
     - 480
     - 320, 231.8
   * - ``chain_*``, ``copy_done``
     - out
     - 325
     - 130
     - 540
     - 215, 116.8
   * - ``rdreq_*``
     - in
     - 285
     - 75
     - 540
     - 255, 171.8
   * - ``rdrsp_*``
     - out
     - 260
     - 130
     - 500
     - 240, 156.8
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 4,740
     - 75
     - 7,180
     - 2,440, 2,445
   * - ``scan_out``
     - out
     - 4,740
     - 130
     - 7,160
     - 2,420, 2,410

The readout spine has a register at every second partition, so a request or
an answer may cross 320 um of wire on the top's side. The scan ports are
wired straight to the top's pins on the west edge, up to 1,340 um (710 ps)
from the farthest partition, behind the tester's 4 ns. The functional budgets
hold in both modes. In functional mode the scan ports are bounded by the
10 ns shift period instead of the core period, because chain data move only
while shifting. If you move a boundary register away from its pins, on either
side, work its row again before you change the partition's constraints.

RTL freeze
----------

The RTL is frozen at commit 1fe291a, and both outlines with it: the
partition at 171.504 by 114.480 um and the top at 1,566 by 156.6 um. The
sign-off limits hold each die area as a goal (19,500 to 19,750 um2 and
244,000 to 246,500 um2). At that commit the bench passes all
twelve runs at both levels, coverage is 99.7% of lines and 98.9% of
branches, the partition has passed a whole sign-off run, and the top's
routed layout meets setup and hold in every mode and corner by the sign-off
command's timing. The frozen RTL synthesizes to 30,244 cells per partition
and about 25,000 at the top. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit message. One such change
followed: the assertion guards, under ``ifndef SYNTHESIS``, count reset cycles
only while the reset is known low, because the four-state simulator failed
every run at an assertion that had armed under an unknown reset. The
synthesized netlists of both levels stayed the same, byte for byte.

Release 1.2 (813.8 ps) changed the RTL again, each change for a measured
miss at the new period:

- register slices at the four stream ports, for the ports' budgets, with
  the fixes of their review (design review, S5 to S10);
- a register between the expander's beam sum and its normalization shift
  (stage X3), since the rounding's new registers missed setup by 352 ps
  behind the sum and the shift (run record csir_part-eco-03). It adds 43
  registers to each partition and one cycle between a unit's hand-over and
  its working-copy words, with no change to the pass start or the bench
  figures;
- the slices in two entries, since ``metric_tready`` missed hold by up to
  34 ps while it reached every payload register (run record 14).

Size as placed
--------------

The plan estimated about 24,000 cells a partition and 16,000 at the top,
about 208,000 cells with 48 SRAMs as placed. The design as built is larger,
with every function of this specification present and no cell added for its
own sake.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed, without tap, fill and spare cells
     - Spare cells
     - SRAMs
   * - ``csir_part``, each of eight
     - 24,000
     - 29,219
     - 32,901
     - 679
     - 6
   * - ``csir_top``, its own cells
     - 16,000
     - 26,932
     - 43,611
     - 435
     - 0
   * - Whole block
     - 208,000
     - 260,684
     - 306,819
     - 5,867
     - 48

The counts are those of the sign-off runs of ``make signoff`` at commit
0e5124c, with the spare cells counted apart (section Spare cells).

The partition synthesizes 22% over its estimate. Its five lanes take the
plan's 2,200 cells each, but the rest of the back half (bank arbitration,
working copy, power unit, readout port, broadcast of the new layer, copier and
pass control) takes about 8,700 cells against the plan's 5,000 (run record
01). Layout adds about 3,700 cells a partition, mostly hold buffers on scan
inputs and repair buffers.

The top synthesizes 68% over its estimate, mostly the reducer's pair sums
and its two stored rows of 48 metrics with their read multiplexers, the
decoder's scatter of up to 32 coefficients a layer, the readout buffer of
eight 128-bit beats and the metric's two multipliers (run record 01).
Layout adds about 16,700 cells at the top (17,953 in run csir_top-07, whose
counts follow): repeaters on the spine, the
reduction chain and the readout spine, which run 1.5 mm along the strip
(about 12,000), hold buffers (about 2,400), the clock trunk, its trees and
their balance (about 2,300), port buffers, the scan-enable tree and the
lock-up latches. Run record csir_top-07 counts them by kind.

Spare cells
-----------

Both levels carry spare cells from release 1.1 on, so that the rounding
change and later fixes are metal-only changes: every cell stays where the
base put it, and only wires and vias change. A spare is an ordinary cell of
the kit whose inputs are tied low, whose output is open, and whose name
begins with ``spare_``, so that a script finds it by name. The size tables
count spares apart, since they serve later fixes and not the function.

Kinds and counts
~~~~~~~~~~~~~~~~

Every spare is a regular-threshold cell of drive 1 or 2, because a fix must
drive short local wires and the SLVT share is kept for timing. A group of 14
cells holds what common fixes need: two inverters, a buffer, two-input NAND,
NOR, AND, OR, XOR and XNOR, AOI21, OAI21, AOI22, OAI22 and one scan flop.

The rounding change is synthesized onto the spare kinds alone (``INVx1``,
``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``,
``XNOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``,
``AO22x1``, ``AO221x1``, ``AO32x1``, ``OR3x1``). On the base of release
1.1 it mapped to about 199 gates and 8 flops, on the base of release 1.2
to 204 gates and 10 flops. The partition's pool holds at
least 1.5 times each kind that the change needs. Its counts are 1.6 times
the mapping at the time of planning, because each re-layout of the base
moves the mapping by a few cells (the inverters that stand for inverted base
signals, and the gates into which they merge).

.. list-table:: Spare plan
   :header-rows: 1

   * - Level
     - Array
     - Pool
     - Cells
   * - ``csir_part``
     - 11 groups on a 5 by 4 grid over the core (points that fall on rows)
     - 104 ``INVx1``, 80 ``AO32x1``, 51 ``OR2x2``, 42 ``OR3x1``, 18 ``NOR2x1``,
       17 ``AO221x1``, 14 ``AO21x1``, 12 ``AOI22x1``, 11 each of ``OAI21x1``,
       ``AND2x2`` and ``AOI21x1``, 9 ``NAND2x1``, 8 ``BUFx2``, 5 each of
       ``AO22x1``, ``XOR2x1``, ``XNOR2x1`` and ``OAI22x1``, 16 scan flops
       (424), split over the parts below in proportion to their registers
     - 622 with 39 tie cells: 154 in groups, 429 in the pool (99 and 330 in
       its two parts); 2.1% of the 30,244 synthesized cells
   * - ``csir_top``
     - 29 groups: 3 by 3 over the west end, 2 by 2 over the east end, and one
       in each band above and below each partition
     - none
     - 435 with 29 tie cells; 1.7% of the 25,441 synthesized cells

Placement
~~~~~~~~~

Spares are added after global placement by the layout script, which finds
their places by query: the group points on a grid over the core, and the
pool among the quantizer's registers (``held_i``, ``held_q`` and ``word``).
Where those registers lie in clusters more than 20 um apart along x, each
cluster gets its share of the pool by its register count. On the base of
release 1.1 this gives two parts: one beside the expander's write path,
where lane 3 of the held values sits, and one beside the word register at
the working copy's pin edge. Each group or part is laid into the rows of a
square around its point, with its cells taking 35% of those rows, so that
logic is placed among them. Rows end at the macros' halos, so no spare
stands in a keep-out. The spares are then held while the logic is placed
again around them, and are legalized with the rest.

Each cluster of up to 16 spares shares one ``TIELOx1`` cell. Gates and tie
cells are marked dont_touch, so that repair neither sizes nor buffers them.
Every spare keeps its master. From the clock tree on, the spares are held
against sizing and removal, so that a later change finds each kind where
the plan put it.
Each takes the clock of the nearest register whose clock runs free, the
pool's flops too: a spare flop behind a closed clock gate would hold a state
that no register of the RTL matches, and the sign-off's equivalence check
cannot decide it (run record csir_part-11). A change that needs a gated
register moves the spare flop's clock pin onto the gate's leaf, as the
rounding ECO does. Every spare flop takes ``scan_en`` and is stitched into a
scan chain with the other flops, so that the scan shift check flushes it.

The spares cost the partition 66.6 um2 of cell area, 0.36 points of
utilization (53.0% to 53.4% at the final stage, counting macros and taps),
and the top 52.1 um2. Tied inputs and open outputs draw no switching power,
so the partition's power moved from 59.58 to 59.56 mW. Hold buffers rose
from 2,231 to 2,275 in the partition and from 2,018 to 2,195 at the top,
mostly on the scan paths into and out of the spare flops. The partition's
worst setup slack at sign-off went from +32.1 to +26.0 ps and its hold
slack from +9.1 to +8.2 ps. The chains grew by one or two flops, to 434 and
435 in the partition and 448 and 449 at the top.

ECO revision: rounding quantizer
--------------------------------

The base revision ships as frozen. The ECO revision changes one function:
the precoder quantizer of each partition rounds to nearest and saturates
(see Quantization), on the eight 8-bit values of each word that it writes
into the working copy, from which the copier fills the banks. Ties round
upward, q = floor((v + 4) / 8), for both signs, as the reference model does.
This tie rule is an assumption of the design, since the requirement names
round-to-nearest without a tie rule: the downlink weight team must confirm
it against its vectors. Rounding half away from zero would give −1 for
v = −4 and −2 for v = −12, where this rule gives 0 and −1.

With v the 11-bit value that the expander hands the quantizer and c0 = v[2],
each 8-bit result q is:

- ck = ck−1 & v[k+2] for k = 1 to 7, and sat = ~v[10] & c7
- q[k] = (v[k+3] ^ ck) | sat for k = 0 to 6
- q[7] = v[10] & ~c7

Saturation occurs only at the top (v from 1,020 to 1,023 gives 127). At the
bottom, v = −1,024 gives floor(−1,020 / 8) = −128, so no lower clamp is
needed. Bits v[1:0] never change the result.

The base revision reads only v[10:3]. Synthesis drops registers and logic
that nothing reads, so the base has no flop for bit 2 of the held values, no
flop for bit 7 of the expander's registered sums, and no logic for v[2] (bit
7 + sh of w, chosen by the unit's shift). The ECO adds all three back. The
held values are ``held_i`` and ``held_q``, four 11-bit values each, a shift
register of four ports, so bit 2 takes eight flops. Bit 7 of the sums takes
one flop each for I and Q, whose inputs come from the adder's low carries,
and v[2] one selection each from the sums' registers. The norm reads the word register's output (``wc_wdata``), so it follows
the rounded values with no change of its own.

From release 1.1 the ECO is a metal-only change on the base's spare cells
(section Spare cells). The patched RTL is synthesized with its logic mapped
onto the spare kinds alone, the changed cones are taken from that netlist,
and each of their gates is wired into an unused spare of its kind in the
pool. A second synthesis of the patched RTL, shaped like the base's, is the
netlist that the sign-off compares the routed ECO with. The ten new flops are the pool's spare flops, which the base already holds
in its scan chains. Each takes the clock net of the register of the next bit
(``held_*[j][3]`` or ``x3_weight_*[8]``), behind the same clock gate.

.. list-table:: ECO of one partition
   :header-rows: 1

   * - Item
     - Plan
   * - Cells that change
     - The cones of the 64 D inputs of ``u_builder.u_quantizer.word``, eight flops for bit 2 of the held values, two for bit 7 of the expander's registered sums, and the selection of v[2] for I and Q
   * - Cells taken
     - About 204 spare gates and 10 spare flops of the pool, all of the kinds that the synthesis was allowed. No cell is added, removed, moved or resized. The base cells of the word register's old D cones stay in place, unloaded
   * - Assignment
     - Each new gate takes the unused pool spare of its kind nearest the middle of the pins it joins, in order of distance from placed pins. Gates then trade places with free spares and with each other while that shortens their wires. The script writes the assignment, with each new flop's chain and position
   * - Placement
     - Unchanged. The pool stands in parts among the quantizer's registers, every spare within 12 um of one
   * - Timing
     - The quantizer's paths keep at least 250 ps of setup slack in the base, and the paths into the expander's registered sums 90 ps, so that the change's cones of drive-1 cells meet the clock with wires of up to about 12 um. The layout times both groups of paths short of the clock by those amounts
   * - Scan and clock
     - Unchanged. The new flops are spare flops already in their chains, moved to their neighbours' clock nets
   * - Frozen
     - Every base layer: cells, taps and fill in their places with their masters, the clock tree, pins, ports and the outline. Only wires and vias change. The top reads the ECO partition's views and GDS
   * - Build
     - The RTL change is a patch in ``eco/`` that make applies to a copy of the RTL. The bench's expected values for the ECO come from the reference model's rounding switch, written by make into a copy. The frozen RTL and scripts stay as they are, so make still rebuilds the base
   * - Sign-off
     - Both levels are signed off again in an ECO variant with the same limits. The partition's variant has a frozen table against the base layout that keeps the base layers, with 0 cells added, moved and removed as its goals (the requirement's limits are 250 added and 1,200 moved); the top's variant reads the base top's own files, so it is frozen by construction
   * - Proof
     - Equivalence of the ECO netlist with the patched RTL, with ``scan_en`` and ``test_mode`` at 0
   * - Hand-off
     - GDS, abstracts, timing views, netlists, parasitics and constraints of both revisions, with the ECO's cones, its spare assignment and its equivalence result