# Scan flop swap and chain stitching

# Tell whether a name matches any of a list of glob patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Replace every plain flop by its scan twin
#
# The kit has no scan variant of DFFHQN that keeps the master's pins, so each
# flop is rebuilt under its own name with D, CLK and QN moved across and SE on
# scan_en. SI stays open until the chains are stitched.
proc scan_swap {exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude_patterns]} {
      incr kept
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops, $kept kept off the chains"
}

# Scan flops in snake order over horizontal bands
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Signal pins of an instance
proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Drive a scan-out port from a net through a new buffer
#
# The port was tied low in the RTL, so its old drivers are cut loose and
# removed once they drive nothing.
proc drive_scan_out {port net buffer_master} {
  set block [ord::get_db_block]
  set out_net [port_net $port]
  set dropped {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      lappend dropped $driver
    }
  }
  while {[llength $dropped] > 0} {
    set inst [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    set used 0
    set inputs {}
    foreach iterm [signal_iterms $inst] {
      set inet [$iterm getNet]
      if {$inet eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$inet getITerms]] > 1 || [llength [$inet getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs $inet
      }
    }
    if {$used} {
      continue
    }
    foreach inet $inputs {
      foreach iterm [$inet getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend dropped [$iterm getInst]
        }
      }
    }
    foreach iterm [signal_iterms $inst] {
      set inet [$iterm getNet]
      $iterm disconnect
      if {$inet ne "NULL" && [llength [$inet getITerms]] == 0 && [llength [$inet getBTerms]] == 0} {
        odb::dbNet_destroy $inet
      }
    }
    odb::dbInst_destroy $inst
  }
  set name [string map {[ _ ] {}} $port]_driver
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  # Start it beside its pin, for the legalizer to settle
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch the scan flops into chains by location
#
# A chain must not end on the first stage of a synchronizer, because the
# crossing check reads the scan-out port as a second stage, so such a flop
# is moved off the end.
proc scan_stitch {chain_count band buffer_master sync_patterns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set ordered [scan_order $flops $band]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($total - $start) / ($chain_count - $chain)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    set last [lindex $members end]
    set index [expr {[llength $members] - 1}]
    while {$index > 0 && [matches_any [[lindex $members $index] getName] $sync_patterns]} {
      incr index -1
    }
    if {$index != [llength $members] - 1} {
      set moved [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $moved]]
    }

    set previous [port_net scan_in\[$chain\]]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]__scan_out]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_out scan_out\[$chain\] $previous $buffer_master
    puts "scan: chain $chain holds [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
  global_connect
}

# Clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates
proc clock_root_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUFx* $master] || [string match INVx* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain a list of scan flops behind a net and return the net of the last
# flop's output
proc stitch_segment {head flops} {
  set block [ord::get_db_block]
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]__scan_out]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# Put a lockup latch behind the last flop of one clock domain
#
# The latch is open while the launching clock is low, so a chain that
# passes to a register on a later tree still shifts one bit per cycle.
proc lockup_latch {net launch_flop master_name name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch_flop findITerm CLK] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  set box [$launch_flop getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $out
}
