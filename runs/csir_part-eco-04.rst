ECO run 04: the rounding change behind the registered sums
==========================================================

Run 03 left the rounding's new bit-2 registers 352 ps short of setup at SS:
their cones start where the expander's adder ends and then pass the shift
and five drive-1 spares. The expander now registers its beam sum ahead of
the shift (stage X3, commit 60f3f91), so the quantizer's stage starts at
registers. Each row is one ``make part-final part-views`` and ``make
part-eco eco-count part-eco-gds part-eco-views`` (eight layout threads),
timed by ``signoff run signoff/csir_part.toml -D variant=eco --only
slack,electrical`` (``clocks`` and ``corners`` too in 04a) with its own
``--out``. The outputs are not committed.

Ten new registers
-----------------

The base reads v[10:3], the shifted sum's bits 8 + sh to 15 + sh, so
synthesis drops bits 0 to 7 of the new sum registers. The rounding reads
v[2], bit 7 + sh, so its synthesis adds ``x3_weight_i[7]`` and
``x3_weight_q[7]`` beside the eight held bits. The ECO script accepts both,
takes for each new register the spare flop nearest the register of the next
bit, and moves it onto that register's clock net (``x3_weight_*[8]`` on the
expander's gate). The pool now holds 16 spare flops and 5 ``OAI22x1``
(1.5 times the ten flops and three ``OAI22x1`` that the change takes).

The sums' reserve
-----------------

In 04a the change met the quantizer's clock, but the base's adder missed::

  u_builder.u_expander.x2_real[3][2]/CLK                        201.3
  u_builder.u_expander._06002_/CON (FAx1)      slew 121 ps       450.6
  u_builder.u_expander._06049_/CON (FAx1)      slew 150 ps       576.8
  u_builder.u_expander._06075_/Y   (AO331x1)                     776.1
  u_builder.u_expander.x3_weight_i[22]/D                        1017.2
  slack -60.0 (flow), -49.6 ps at sign-off

The bit-7 cones take the adder's low carries from ``_06002_``,
``_06049_``, ``_06073_`` and ``_06075_``, which lie on the adder's longest
path, and their drive-1 loads slowed it by about 70 ps. The layout now
times the paths into the registered sums 90 ps short of the clock, as it
times the quantizer's 250 ps short.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base: quantizer, sums (flow)
     - ECO (flow): held to word, sums, new registers
     - Sign-off of ``csir_part-eco``
   * - 04a
     - stage X3, quantizer reserve 250 ps, ten new registers
     - +335.6 ps, not bound
     - +4.4 ps, −60.0 ps, +58.3 ps
     - setup −49.6 ps (5 ends on the sums), electrical and clocks pass
   * - 04b
     - sums bound 90 ps short of the clock
     - +346.4 ps, +128.1 ps
     - +23.1 ps, +11.7 ps, +109.9 ps
     - setup +22.2 ps, hold +3.3 ps; electrical passes
   * - 04c
     - pool of 16 spare flops and 5 ``OAI22x1`` (b9c8935)
     - +352.6 ps, +120.6 ps
     - +34.7 ps, +20.5 ps, +106.7 ps
     - setup +26.6 ps, hold +9.1 ps; electrical and clocks pass

In every row the ECO stayed metal-only (``ECO COUNT PASS: 0 added, 0
removed, 0 moved``), and in 04c ``make spare-use-eco`` passed (679 of 679
spares keep their masters). The change took 318 ps of the quantizer's
slack, not 64 ps as in release 1.1: its increment maps to a ripple of ten
drive-1 spares between the held values and the word register, behind a
spare flop whose output drives three loads (153 ps from clock to output at
SS). The ECO's equivalence, its bench on the netlist and the top's ECO
revision were run by ``make signoff`` only (record of that run).
