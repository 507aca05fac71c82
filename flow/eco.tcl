# ============================================================================
# eco.tcl -- threshold swaps on the routed partition
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# Setup is judged in a session with the slow corner alone, hold in one with
# the fast corner alone, as sign-off times them, because with both loaded
# the fast corner's hold reads a few ps better than alone.
set corner $::env(CORNER)
read_db $build_dir/6_2_route.odb
read_timing_libs $corner

# The parasitics are extracted in a session of their own, because extraction
# drops the router's patches from the database in memory. The threshold
# flavours share their footprints and pins, so a swap leaves every wire in
# place and the one extraction serves both sessions. They are read ahead of
# the SDC, whose port budgets count from the mean register arrival. Read
# after it, that mean would come from unloaded clock nets and sit early.
read_spef $build_dir/6_2_route.spef
set ::flow_scan_timed 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
report_timing_summary [string tolower $corner]

# Every swap calls back into the global router, which crashes unless it is
# in incremental mode.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The resizer picks the swaps at the slow corner, but its parasitic update
# strips the detailed wires from every net that it touches, which leaves
# them open. This session therefore writes only the list of swaps, and the
# fast corner's session applies them to the routed database by swapMaster,
# which keeps the wires.
set swap_list $build_dir/6_3_eco_setup_swaps.txt
set critical_list $build_dir/6_3_eco_setup_critical.txt
set report    $build_dir/6_3_eco_timing_[string tolower $corner].rpt

if {$corner eq "SS"} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The swaps aim 5 ps above zero, for the difference between this session
  # and the sign-off extraction. The threshold sequence also changes drive
  # strengths (SDFHx1 to SDFHx2), whose pins differ and would leave nets
  # open, so such a resize is undone, its cell is held, and the repair runs
  # again.
  for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -sequence "vt_swap"
    set reverted 0
    foreach inst [$block getInsts] {
      set master   [[$inst getMaster] getName]
      set original [dict get $masters [$inst getName]]
      if {[regsub {_ASAP7_75t_[A-Z]+$} $master ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $original ""]} {
        $inst swapMaster [$db findMaster $original]
        set_dont_touch [get_cells [$inst getName]]
        incr reverted
      }
    }
    puts "ECO: setup round $round, $reverted resizes undone"
    if {!$reverted} {
      break
    }
  }

  # Detailed routes can be longer than the global routes that the slew
  # repair saw. The driver of a net within 5% of the kit's 320 ps slew limit
  # takes the SLVT flavour of its cell, which keeps its footprint and the
  # wires. The margin covers the difference from the sign-off extraction.
  set_max_transition 304 [current_design]
  set slew_report $build_dir/6_3_eco_slew.rpt
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -violators > $slew_report
    set handle [open $slew_report]
    set lines [split [read $handle] "\n"]
    close $handle
    set drivers [dict create]
    foreach line $lines {
      if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
        set net [get_nets -of_objects [get_pins $pin_name]]
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
          dict set drivers [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]
          || [$db findMaster $faster] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $faster]
      incr swapped
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers of nets over the limit, $swapped made SLVT"
    if {!$swapped} {
      break
    }
  }

  set handle [open $swap_list w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
      puts $handle "[$inst getName] $master"
      incr count
    }
  }
  close $handle
  report_timing_summary eco
  puts "ECO: $count setup swaps written to $swap_list"

  # Cells on paths within 15 ps of a setup miss, which the hold swaps at the
  # fast corner must leave alone, because that session cannot see setup at
  # the slow corner.
  set critical [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 15 \
                      -group_path_count 2000 -endpoint_path_count 4] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set critical [$inst getName] 1
      }
    }
  }
  set handle [open $critical_list w]
  puts $handle [join [dict keys $critical] "\n"]
  close $handle
  puts "ECO: [dict size $critical] setup-critical cells written to $critical_list"

  report_checks -path_delay max -group_path_count 5 -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  exit
}

set setup_swapped [dict create]
set handle [open $swap_list]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name for its setup swap"
  }
  $inst swapMaster [$db findMaster $master]
  dict set setup_swapped $name 1
}
close $handle
puts "ECO: [dict size $setup_swapped] setup swaps applied"
set handle [open $critical_list]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set setup_swapped $name 1
  }
}
close $handle
report_timing_summary setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Hold misses are slowed at a driver that moves to the RVT flavour, for the
# same reason. The target is 8 ps, because flat timing loses 4 to 6 ps of
# hold inside the block. Cells swapped for setup or close to a setup miss
# are left alone.
proc slower_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem vt]} {
    return ${stem}R
  }
  return ""
}

set hold_target 8
foreach round {1 2 3 4} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                      -group_path_count 200 -endpoint_path_count 1] {
    # Walk back from the endpoint to the first driver that has a slower twin
    set pin [$path_end pin]
    for {set stage 0} {$stage < 4} {incr stage} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $drivers]} {
        break
      }
      set sta_inst [[lindex $drivers 0] instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      set twin [slower_twin [[$inst getMaster] getName]]
      if {$twin ne "" && ![dict exists $setup_swapped [$inst getName]]} {
        $inst swapMaster [$db findMaster $twin]
        incr swapped
        break
      }
      set inputs [get_pins -quiet -of_objects $sta_inst -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set pin [lindex $inputs 0]
    }
  }
  puts "ECO: round $round, $swapped drivers of hold misses moved to RVT"
  if {!$swapped} {
    break
  }
}

report_timing_summary eco
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

write_db $build_dir/6_3_eco.odb
