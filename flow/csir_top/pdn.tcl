# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Derive the M7 straps from the partitions' row. Each partition draws about
# 60 mW through its M6 pins, and the sign-off drop check puts a partition's
# whole current onto each pin at the partition's middle, so a VDD and a VSS
# strap stand on either side of every partition's middle. M7 takes 32 pairs a
# partition pitch, so that the pattern repeats exactly from one partition to
# the next. M7 is the top's highest layer, and its straps are the supply pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [[block] getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set first_part [lindex [instances_of_master $partition] 0]
set part_box [$first_part getBBox]
set part_pitch [expr {$part_width + $channel}]
set part_middle [expr {([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu}]
set m7_pitch [expr {$part_pitch / 32}]
set m7_width 0.544
# Give the offset that puts a pair of straps on either side of a line; the
# offset places the first strap's centre
proc strap_offset {middle width spacing pitch origin} {
  set first [expr {$middle - $spacing / 2 - $width / 2}]
  return [expr {fmod($first - $origin + 100 * $pitch, $pitch)}]
}
set m7_offset [strap_offset $part_middle $m7_width $m7_width $m7_pitch $core_x]
flow_step [format "upper straps: M7 pitch %.4f offset %.4f" $m7_pitch $m7_offset]

# Lay rails and straps up to the M7 straps, which are the supply pins. The
# rails are doubled on M2, as in the partition, since a V1 cut straight from
# an M1 rail to the straps comes too near the cells' own V1 cuts (V1.S.3).
# The M6 to M7 cut pitch keeps the vias apart as the rule deck wants (V6
# spacing).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Drop the M7 straps onto the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
