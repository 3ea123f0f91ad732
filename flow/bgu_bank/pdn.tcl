# bgu_bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lane logic's east edge, where the position cache's pin halo begins
set block [ord::get_db_block]
set core_east [um [[$block getCoreArea] xMax]]
set caches [macros_of fakeram_256x128]
if {[llength $caches] != 1} {
  error "expected 1 fakeram_256x128, found [llength $caches]"
}
set lane_east [expr {[um [[[lindex $caches 0] getBBox] xMin]] - $halo_pin_side}]

# Space the M5 pairs for the lane logic and pack them over the memory column
#
# West of the position cache the pairs repeat every 10.8 um, because each pair's M2 to M5 via stacks take M2 to
# M4 tracks that the lane logic needs. Their straps are 0.12 um wide, since the drop of a large clock buffer
# halfway between two pairs is bounded by the rails and the stacks rather than by the strap pitch or width: at
# 46% utilization the partition dropped 0.81% with them, as with 0.216 um straps at 42%, and the narrower straps
# leave M5 tracks to the lane logic. From the cache
# east, where the memories and the accumulator logic draw most of the power, the pairs repeat every 2.7 um on
# the same phase.
#
# Start the dense pairs with the last one that lies wholly over the lane's rows, because a pair across the
# rows' ends gets no via stacks, and at 42% utilization the row ends beside the cache were then fed from 10 um
# away and dropped 1.42% at the cache's clock buffer.
set strap_offset 0.3
set lane_pitch 10.8
set dense_pitch 2.7
set pair_width [expr {2 * 0.12 + 0.072}]
set dense_offset [expr {$strap_offset + floor(($lane_east - $strap_offset - $pair_width) / $dense_pitch) * $dense_pitch}]
set lane_pairs [expr {int(ceil(($dense_offset - $strap_offset) / $lane_pitch - 1e-6))}]
set dense_pairs [expr {int(ceil(($core_east - $dense_offset) / $dense_pitch))}]
puts [format "grid: %d M5 pairs every %.1f um west of %.3f um, %d pairs every %.1f um from %.3f um" \
        $lane_pairs $lane_pitch $lane_east $dense_pairs $dense_pitch $dense_offset]

# Draw the rails, the M5 straps and the M6 straps that are the partition's supply pins
#
# The M6 pairs stay every 10.8 um at a fixed offset, because they are the pins that the top's M7 straps join in
# both orientations, and the signal pins of the west edge are placed clear of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $lane_pitch -offset $strap_offset \
  -number_of_straps $lane_pairs
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $dense_pitch -offset $dense_offset \
  -number_of_straps $dense_pairs
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the memories' M4 supply bars with denser M5
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
