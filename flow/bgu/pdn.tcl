# bgu power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the rails and straps of the spine and strip, and the M7, M8 and M9 mesh
#
# M8 and M9 carry only supplies. Each rail has an M8 strap every 10 um and an M9 strap every 20 um, 1.6 um wide,
# so that the bumps of a rail, 40 um apart, stand on crossings of its own M8 and M9 straps
# (flow/scripts/power_sources.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Start the spine's M5 straps half a pitch east of the west partitions' pin edge
#
# With the straps counted from the die's edge, one ran 0.2 um beside that pin edge, and the wires that leave
# the partition pins there broke end-of-line rules that the router could not clear.
set strap_pitch 5.4
set spine_west 0.0
foreach inst [macros_of bgu_bank] {
  set east [um [[$inst getBBox] xMax]]
  if {$east < [um [[[ord::get_db_block] getDieArea] xMax]] / 2 && $east > $spine_west} {
    set spine_west $east
  }
}
set strap_offset [expr {fmod($spine_west + $strap_pitch / 2, $strap_pitch)}]
puts [format "grid: spine M5 straps from %.3f um, every %.1f um" [expr {$spine_west + $strap_pitch / 2}] $strap_pitch]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the partitions' M6 strap pins from M7 pairs counted from each partition's outline
#
# The pairs stand at both ends and across the middle of every pin strap in either orientation, with the
# others evenly between, because the drop at a partition's pins is read where the pin straps end and at their
# middle. The core grid's M7 straps stop at the partitions.
set bank_width [um [[[ord::get_db] findMaster bgu_bank] getWidth]]
set bank_strap_edge 0.4
set bank_strap_pitch [expr {($bank_width - 2 * $bank_strap_edge - 1.632) / 12}]
puts [format "grid: partition M7 pairs every %.3f um from %.1f um inside each outline" $bank_strap_pitch $bank_strap_edge]
define_pdn_grid -name partitions -macro -cells {bgu_bank} -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch $bank_strap_pitch -offset $bank_strap_edge
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Memories: denser M5 down to their M4 supply bars
define_pdn_grid -name memories -macro -cells {fakeram_256x64} -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
