# Flow library common part

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir [file join $build_dir reports]
file mkdir $build_dir $report_dir

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $flow_dir $design setup.tcl]

# Options that the layout tool takes beyond OpenROAD's come from a hook file
array set tool_options {}
array set tool_settings {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc tool_options {step} {
  if {[info exists ::tool_options($step)]} {
    return $::tool_options($step)
  }
  return {}
}

# Run the layout tool's own settings for a step, from the same hook file
proc tool_settings {step} {
  if {[info exists ::tool_settings($step)]} {
    foreach command $::tool_settings($step) {
      {*}$command
    }
  }
}

# Announce a step
proc step {text} {
  puts "\n== $::design: $text"
}

# Read technology, cells and macros for the corners
proc read_libraries {{corners {slow fast}}} {
  set lef_dir [file join $::platform_dir lef]
  set lib_dir [file join $::platform_dir lib NLDM]

  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach tag $::vt_tags {
    read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach tag $::vt_tags {
      set vt [dict get {L LVT R RVT SL SLVT} $tag]
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                     SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        set name asap7sc7p5t_[string map [list % ${vt}_$process] $group]
        read_liberty -corner $corner [file join $lib_dir $name]
      }
    }
    # The kit's memories have one typical view, which serves any corner that the settings do not name
    set libs [dict get $::block_libs slow]
    if {[dict exists $::block_libs $corner]} {
      set libs [dict get $::block_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }

  set_dont_use $::dont_use_cells
}

# Wire estimates for placement and the tree
proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Read the constraints and fail on any that match nothing
#
# The object queries are wrapped while the file is read, because a
# pattern that finds nothing only warns and the constraint then silently
# does nothing.
proc read_checked_sdc {file} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query _plain_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [_plain_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename _plain_$query $query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
  foreach item $::unmatched {
    puts "ERROR: constraint matches nothing: $item"
  }
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] constraints in $file match nothing"
  }
}

# Open a saved stage
#
# Behind the clock tree the constraints are read with clock_tree_built set,
# so that port budgets count from the registers' mean clock arrival.
proc load_stage {name {tree_built 0} {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  read_libraries
  read_db [file join $::build_dir $name.odb]
  set ::clock_tree_built $tree_built
  set ::stage_sdc $sdc
  read_checked_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

# Read the stage's constraints again on the parasitics at hand
#
# The port budgets count from the register clock pin nearest the mean arrival, which the constraints find when
# they are read. Read before extraction, the final stage took a pin 16 ps later than the routed-database ECO had,
# so the partition's term inputs read +5.5 ps in the ECO and -10.6 ps in the final report; sign-off reads the
# constraints on its extracted parasitics.
proc reread_constraints {} {
  read_checked_sdc $::stage_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Save a stage and its timing summary
proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  report_stage $name
}

# Report slack, area and utilization of a stage
proc report_stage {name} {
  set file [file join $::report_dir $name.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} > $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
          $name [expr {$wns / 1e-12}] [expr {$tns / 1e-12}] [expr {$hold / 1e-12}]]
  report_design_area
}

# Micron helpers
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Snap a coordinate down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of a macro master, found by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
