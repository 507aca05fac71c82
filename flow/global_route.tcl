# ============================================================================
# global_route.tcl -- global routing, repair and the gate to detailed routing
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $build_dir/5_cts.odb
read_corner_libs {SS FF}
set ::flow_scan_timed 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A quarter of each layer is held back for the detailed router's pin access
# and vias, as in the platform's own setting. M5 and M6 carry no cell pins and
# take the scan hops and long nets over the SRAMs, so less of them is held
# back. With 0.25 there, the first route left 10 overflow at the top edge of
# an SRAM after 50 extra iterations; with 0.15 it had none.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

proc route_overflow {report} {
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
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

# test_mode's constant is lifted for the design repair, as at placement.
# The repair runs again after the timing repair, because threshold swaps
# and hold buffers can leave slew misses. The detailed routes of long nets
# can give up to 16% more slew than these estimates, hence the margin.
#
# The block needs 8 ps of hold because flat timing loses 4 to 6 ps inside
# it. Hold is repaired to 12 ps here, to cover the difference between these
# estimates and the extracted routes.
#
# Rerouting the repaired nets after legalization can cost tens of ps of
# setup and hold, so the repair is repeated on the new routes until both
# corners are within the gate below, for up to five rounds, because a full
# route after an overflow moves many nets at once.
set slew_margin 20
set hold_margin 12
for {set round 1} {$round <= 5} {incr round} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports test_mode]

  # The incremental route runs no extra iterations against overflow, so a
  # few crowded cells around the new buffers can stop it (GRT-0116). The
  # block is then routed again in full, with the first route's gate.
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $build_dir/6_1_grt_repair_congestion.rpt} message]} {
    puts "global_route: round $round, the incremental route left overflow ($message); full route"
    set overflow [route_overflow $build_dir/6_1_grt_repair_congestion.rpt]
    puts "GRT overflow $overflow after round $round"
    if {$overflow > 0} {
      error "global_route: $overflow overflow after round $round, see $build_dir/6_1_grt_repair_congestion.rpt"
    }
  }

  estimate_parasitics -global_routing
  report_timing_summary round$round
  set close 1
  foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.0 ||
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 8.0} {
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
report_design_area

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# Detailed routing takes most of the run and gains some setup (parasitics
# from real wires), so it starts only from a database that is close: setup
# within 15 ps and hold within 5 ps at both corners. The routed ECO stage
# takes the last few picoseconds.
foreach scene [sta::scenes] {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < -15.0 || $hold < -5.0} {
    error [format "global_route: %s setup %.1f ps, hold %.1f ps, too far for detailed routing" \
      $scene $setup $hold]
  }
}

write_db $build_dir/6_1_grt.odb
