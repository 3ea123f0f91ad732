# bgu_bank pins

# Slots on the west edge: every second M4 and M6 track, clear of the M6 straps
set block [ord::get_db_block]
set blocked {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box xMin] <= 0} {
        lappend blocked [list [expr {[um [$box yMin]] - 0.1}] [expr {[um [$box yMax]] + 0.1}]]
      }
    }
  }
}
set slots {}
foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
  for {set y $offset} {$y < $core_height - 0.1} {set y [expr {$y + $pitch}]} {
    set free 1
    foreach range $blocked {
      if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free && $y > 0.1} {
      lappend slots [list [format %.3f $y] $layer]
    }
  }
}
set slots [lsort -real -index 0 $slots]
puts "pins: [llength $slots] slots on the west edge, [llength $blocked] strap crossings kept clear"

# Groups from the middle outward
#
# The crossbar buses sit at the middle of the edge, the term, load and drain
# buses beside them, and the static and test pins outermost. The clock pin
# is at the middle, where the top's tree reaches every partition.
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set south_groups [list \
  [concat [bus bank_req_*] [bus bank_rsp_*]] \
  [bus bank_sct_*] \
  [bus lane_term_*] \
  [bus bank_load_*] \
  [concat [bus ctl_lane_id*] [bus ctl_atom_count*] [bus ctl_drain_start] [bus ctl_mon_clear]]]
set north_groups [list \
  [concat [bus rst_n] [bus lane_req_*] [bus lane_rsp_*]] \
  [bus lane_sct_*] \
  [bus bank_drain_*] \
  [concat [bus ctl_box_*]] \
  [concat [bus mon_*] [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]]]
set group_gap 4

set middle [expr {$core_height / 2}]
set centre 0
while {[lindex $slots $centre 0] < $middle || [lindex $slots $centre 1] ne "M4"} {
  incr centre
}
set placed [list [list clk {*}[lindex $slots $centre]]]

set index [expr {$centre - $group_gap}]
foreach group $south_groups {
  foreach name $group {
    if {$index < 0} {
      error "the pins do not fit on the west edge"
    }
    lappend placed [list $name {*}[lindex $slots $index]]
    incr index -1
  }
  incr index -$group_gap
}
set lowest [lindex $slots [expr {$index + $group_gap + 1}] 0]

set index [expr {$centre + $group_gap}]
foreach group $north_groups {
  foreach name $group {
    if {$index >= [llength $slots]} {
      error "the pins do not fit on the west edge"
    }
    lappend placed [list $name {*}[lindex $slots $index]]
    incr index
  }
  incr index $group_gap
}
set highest [lindex $slots [expr {$index - $group_gap - 1}] 0]

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {[llength $placed] != $ports} {
  error "placed [llength $placed] pins, the design has $ports ports"
}

# Place the pins and write their order for the spine
set order [open [file join $report_dir pins.csv] w]
puts $order "pin,layer,y_um"
foreach item [lsort -real -index 1 $placed] {
  lassign $item name y layer
  set height [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list 0.042 $y] -pin_size [list 0.084 $height]
  puts $order "$name,$layer,$y"
}
close $order
puts [format "pins: %d pins from %.1f um to %.1f um of the west edge, clock at %.3f um" \
        [llength $placed] $lowest $highest [lindex $slots $centre 0]]
