# The ECO revision's partition: the rounding quantizer taken into the
# routed base partition

[files]
synth = "build/eco/csir_part/1_synth.v"
def = "build/eco/csir_part/6_final.def"
gds = "build/eco/csir_part/6_final.gds"

[frozen]
start = "build/csir_part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_builder.u_quantizer._0753_",
  "u_builder.u_quantizer._0755_",
  "u_builder.u_quantizer._0756_",
  "u_builder.u_quantizer._0757_",
  "u_builder.u_quantizer._0758_",
  "u_builder.u_quantizer._0761_",
  "u_builder.u_quantizer._0763_",
  "u_builder.u_quantizer._0764_",
  "u_builder.u_quantizer._0765_",
  "u_builder.u_quantizer._0766_",
  "u_builder.u_quantizer.held_i[0][2]$_DFF_P_",
  "u_builder.u_quantizer.held_i[1][2]$_DFF_P_",
  "u_builder.u_quantizer.held_i[2][2]$_DFF_P_",
  "u_builder.u_quantizer.held_i[3][2]$_DFF_P_",
  "u_builder.u_quantizer.held_q[0][2]$_DFF_P_",
  "u_builder.u_quantizer.held_q[1][2]$_DFF_P_",
  "u_builder.u_quantizer.held_q[2][2]$_DFF_P_",
  "u_builder.u_quantizer.held_q[3][2]$_DFF_P_",
]
reason = "the ECO removes the base cells of the word register's old D cones (10 inverters in front of the word flops) and adds eight scan flops for bit 2 of the held values, clocked from the held values' own clock-gate leaves; nothing else may change"

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 1200
