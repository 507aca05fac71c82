# ============================================================================
# global_route.tcl -- strip global routing, repair and routing gate
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/5_cts.odb
read_strip_corners {SS FF}
set ::clock_tree_built 1
set ::flow_scan_timed 1
read_strip_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Each load gets a tie of its own, because a shared tie cell at the west end
# would drive the reset synchronizers' set pins 290 um away at the centre
# with a slew of several hundred ps.
set block [ord::get_db_block]
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    set port $master/[expr {$kind eq "HI" ? "H" : "L"}]
    if {$port ni $tie_ports} {
      lappend tie_ports $port
    }
  }
}
foreach port $tie_ports {
  repair_tie_fanout -separation 0.5 $port
}
detailed_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A quarter of each layer is held back for pin access and vias, as on the
# partition.
set_global_routing_layer_adjustment M2-M7 0.25

# The worst tenth of the nets by slack get their layers by resistance, in
# the first route and in every reroute. Otherwise a 100 um hop of a core
# scan chain can land on M2, at 2.3 times M4's resistance per um, which
# costs about 30 ps that no resize recovers.
proc route_overflow {report} {
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $report
  set text [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {![llength $totals]} {
    error "global_route: no congestion summary in the router's output"
  }
  return [lindex $totals end]
}

file delete $build_dir/6_1_grt_congestion.rpt $build_dir/6_1_grt_repair_congestion.rpt
set overflow [route_overflow $build_dir/6_1_grt_congestion.rpt]
puts "GRT overflow $overflow"
if {$overflow > 0} {
  error "global_route: $overflow overflow, see $build_dir/6_1_grt_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_timing_summary routed

hold_edge_nets

# The test-mode constant is lifted for the design repair, as at placement, and
# the repair runs again after the hold buffers. Setup keeps 5 ps in hand,
# because sign-off's extraction can read a few ps worse than global
# routing. As in the partition, the repair is repeated on the rerouted nets
# until both corners are close.
set_max_fanout 32 [current_design]
set case_ports [get_ports test_mode]
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis $case_ports
  repair_design -slew_margin 10
  set_case_analysis 0 $case_ports
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin 8
  unset_case_analysis $case_ports
  repair_design -slew_margin 10
  set_case_analysis 0 $case_ports

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/6_1_grt_repair_congestion.rpt

  estimate_parasitics -global_routing
  report_timing_summary round$round
  set close 1
  foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.0 ||
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 4.0} {
      set close 0
    }
  }
  if {$close} {
    break
  }
}

check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_timing_summary repaired

set report $build_dir/6_1_grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set handle [open $build_dir/6_1_grt_clock.rpt w]
foreach scene {ss ff} {
  report_core_clock $scene $handle
}
close $handle
puts [exec cat $build_dir/6_1_grt_clock.rpt]
report_design_area

# ----------------------------------------------------------------------------
# Functional setup slack at the port buffers
# ----------------------------------------------------------------------------
# The shift session may make a port buffer a delay cell for hold, which it
# cannot judge in this mode: an HB4xp67 is about 85 ps slower at SS than the
# BUFx2 it replaces. Each port buffer's worst setup slack in func is written
# for that session, "name slack_ps", with "none" for an untimed buffer.
set handle [open $build_dir/6_1_grt_port_setup.txt w]
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match port_buffer_* $name]} {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    set slack none
  }
  puts $handle "$name $slack"
  incr written
}
close $handle
if {$written == 0} {
  error "global_route: no port buffer found for the functional slack file"
}
utl::info FLW 72 "Functional setup slack of $written port buffers written."

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# Detailed routing starts only from a database that is close: setup within
# 20 ps and hold within 5 ps at both corners. The idle core scan outputs of
# the east partitions are judged apart. Their chains end 490 ps into the
# period inside the partition and cross the whole spine to the west end,
# where three rounds of repair do not reliably close them. The core scan
# inputs cross the spine the other way, from the west end to the east
# partitions, and can stay short in the same way. Both are reported here and
# left to the timing ECO and sign-off.
write_db $build_dir/6_1_grt_gate.odb
foreach scene [sta::scenes] {
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$hold < -5.0} {
    error [format "global_route: %s hold %.1f ps, too far for detailed routing" $scene $hold]
  }
}
set far 0
foreach path_end [find_timing_paths -path_delay max -slack_max -20 -group_path_count 1000 \
                    -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {[string match scan_out* $endpoint] || [string match scan_in* $start]} {
    utl::warn FLW 71 [format "Idle scan path %s to %s at %.1f ps." $start $endpoint $slack]
  } else {
    incr far
  }
}
if {$far > 0} {
  error "global_route: $far endpoints more than 20 ps short, too far for detailed routing"
}

file rename -force $build_dir/6_1_grt_gate.odb $build_dir/6_1_grt_func.odb
