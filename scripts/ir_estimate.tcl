# Static IR drop estimate of a level

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set out $::env(IR_OUT)

# Read the kit, the level's macros and its DEF
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's resistances per square and per cut, with M8 and M9 as thin as M7
#
# The platform gives M8 and M9 no resistance, which would make the mesh above M7 ideal.
foreach {layer ohms} {M1 1.2675 M2 0.8322 M3 0.6539 M4 0.4874 M5 0.4632 M6 0.3796 M7 0.4010 M8 0.4010 M9 0.4010
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Take each instance's power from a power report, a memory's extra power and a partition's own run's total
set extra [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}]
set total 0.0
set stream [open $::env(IR_POWER)]
gets $stream header
set column [lsearch -exact [split $header \t] total_w]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields $column]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || $watts == 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $extra $master]} {
    set watts [expr {$watts + [dict get $extra $master] / 1000.0}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
close $stream
if {[info exists ::env(IR_BLOCK_MW)]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(IR_BLOCK_MW) $master]} {
      set watts [expr {[dict get $::env(IR_BLOCK_MW) $master] / 1000.0}]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set total [expr {$total + $watts}]
    }
  }
}
puts [format "ir: %.2f mW over the instances" [expr {$total * 1e3}]]

# Read the feed points of a net from a sign-off power file
proc feed_points {file net} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> list]} {
    error "no feed points for $net in $file"
  }
  return [regexp -all -inline {[-0-9.]+, [-0-9.]+} $list]
}

# Solve each net, fed at its pins or at the feed points, which then become its only pins
#
# A feed point stands for a square as wide as the strap under it, 1.6 um on M9.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
  if {[info exists ::env(IR_SOURCES)]} {
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    set port ""
    foreach bterm [$supply getBTerms] {
      set port $bterm
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
      }
    }
    if {$port eq ""} {
      set port [odb::dbBTerm_create $supply ${net}_feed]
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {[ord::microns_to_dbu 1.6] / 2}]
    set points [feed_points $::env(IR_SOURCES) $net]
    foreach point $points {
      lassign [split [string map {" " ""} $point] ,] x y
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net fed at [llength $points] points"
  }
  analyze_power_grid -net $net -voltage_file $out.$net.voltage.csv
}
