# The ECO revision's partition: the rounding quantizer wired into the base
# partition's spare cells, a metal-only change

[files]
synth = "build/eco/csir_part/1_synth.v"
def = "build/eco/csir_part/6_final.def"
gds = "build/eco/csir_part/6_final.gds"

# Every cell of the base stays, fill and taps too, in its place and with its
# master: only wires and vias change. The clock tree keeps its cells, and its
# sinks but the eight spare flops that become bit 2 of the held values: they
# move from a free-running leaf to their neighbours' leaves behind the held
# values' clock gate.
[frozen]
start = "build/csir_part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_pool*_sdfhx1_*"]
reason = "the rounding change rewires spare cells of the base, and moves the clock pins of the pool's spare flops that it takes onto the held values' gated clock; nothing but metal may differ"

# The requirement allows 250 cells added and 1,200 moved; a metal-only change
# adds and moves none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
