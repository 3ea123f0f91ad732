# bgu pins

# Slots on the south edge: every second M5 and M7 track, clear of the straps
set block [ord::get_db_block]
set blocked {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M5 M7} && [$box yMin] <= 0} {
        lappend blocked [list [$layer getName] [expr {[um [$box xMin]] - 0.1}] [expr {[um [$box xMax]] + 0.1}]]
      }
    }
  }
}
set die_width [um [[$block getDieArea] dx]]
set slots {}
foreach {layer offset pitch} {M5 0.012 0.096 M7 0.016 0.128} {
  for {set x $offset} {$x < $die_width - 0.1} {set x [expr {$x + $pitch}]} {
    set free 1
    foreach range $blocked {
      if {[lindex $range 0] eq $layer && $x > [lindex $range 1] && $x < [lindex $range 2]} {
        set free 0
        break
      }
    }
    if {$free && $x > 0.5} {
      lappend slots [list [format %.3f $x] $layer]
    }
  }
}
set slots [lsort -real -index 0 $slots]
puts "pins: [llength $slots] slots on the south edge"

proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place a list of pins on the slots from an x onward
proc place_run {names from} {
  set index 0
  while {[lindex $::slots $index 0] < $from} {
    incr index
  }
  foreach name $names {
    lassign [lindex $::slots $index] x layer
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.042] -pin_size [list $width 0.084]
    lappend ::placed [list $name $layer $x]
    incr index
  }
  return [lindex $::slots [expr {$index - 1}] 0]
}
set placed {}

# Clock, resets, test and register port at the southwest corner
set corner_pins [concat [bus clk] [bus rst_n] [bus test_mode] [bus scan_en] [bus scan_in*] [bus scan_out*] \
                        [bus cfg_clk] [bus cfg_rst_n] [bus cfg_req] [bus cfg_we] [bus cfg_addr*] \
                        [bus cfg_wdata*] [bus cfg_ack] [bus cfg_rdata*]]
set corner_end [place_run $corner_pins 1.0]
puts [format "pins: %d at the southwest corner, 1.0 to %.1f um" [llength $corner_pins] $corner_end]

# Stream ports below the spine: atoms, terms, forces from west to east
set stream_pins [concat [bus atom_*] [bus term_*] [bus force_*]]
set spine_west [um [[[$block findInst u_bank0] getBBox] xMax]]
set spine_east [um [[[$block findInst u_bank1] getBBox] xMin]]
set stream_width [expr {[llength $stream_pins] * 0.055}]
set stream_start [expr {($spine_west + $spine_east - $stream_width) / 2}]
set stream_end [place_run $stream_pins $stream_start]
puts [format "pins: %d stream ports from %.1f to %.1f um, below the spine (%.1f to %.1f um)" \
        [llength $stream_pins] $stream_start $stream_end $spine_west $spine_east]
if {$stream_start < $spine_west || $stream_end > $spine_east} {
  error "the stream ports do not fit below the spine"
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {[llength $placed] != $ports} {
  error "placed [llength $placed] pins, the design has $ports ports"
}
set order [open [file join $report_dir pins.csv] w]
puts $order "pin,layer,x_um"
foreach item [lsort -real -index 2 $placed] {
  puts $order [join $item ,]
}
close $order
