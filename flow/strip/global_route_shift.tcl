# ============================================================================
# global_route_shift.tcl -- scan shift hold repair after global routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/6_1_grt_func.odb
read_strip_corners {SS FF} 1

# One mode a session: the port budgets of the two SDCs share ports with a
# reference pin, which OpenSTA can neither replace nor hold in two modes at
# once. In shift mode scan_clk reaches the tree through the PLL's bypass,
# past which the timer credits no common path, so the functional repair
# leaves the chains short of hold (-28.7 ps in R16).
set ::clock_tree_built 1
read_sdc $project_dir/sdc/$design.shift.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary shift_routed

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Nearly every miss is on a scan input and needs buffers of its own, so the
# resizer's limit of a fifth of the instance count is lifted.
hold_edge_nets
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 6 -max_buffer_percent 100
utl::info FLW 96 "[expr {[llength [$block getInsts]] - $before}] hold buffers for shift."

# ----------------------------------------------------------------------------
# Held input paths
# ----------------------------------------------------------------------------
# The nets from an input port through its port buffer to the partition pin
# below are held, so the resizer adds no delay there, and 55 such paths
# missed hold at FF by up to 2.1 ps (R16 with the PLL view of R17). Their
# port buffers take the kit's delay cell of the same width, 5 ps slower,
# which the inputs' functional setup slack of 260 ps or more absorbs.
set delay_cell [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set swapped 0
foreach path_end [find_timing_paths -path_delay min -slack_max 4.0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  if {![$start is_top_level_port]} {
    continue
  }
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || ![string match port_buffer_* [get_full_name $inst]]} {
      continue
    }
    set buffer [sta::sta_to_db_inst $inst]
    if {[[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      set held [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $buffer swapMaster $delay_cell
      $buffer setDoNotTouch $held
      incr swapped
    }
  }
}
utl::info FLW 97 "$swapped port buffers became delay cells."

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_1_grt_shift_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary shift_repaired
set report $build_dir/6_1_grt_shift_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report
report_design_area

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
write_db $build_dir/6_1_grt_gate.odb
foreach scene [sta::scenes] {
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$hold < -5.0} {
    error [format "global_route_shift: %s hold %.1f ps in shift, too far for detailed routing" $scene $hold]
  }
}
file rename -force $build_dir/6_1_grt_gate.odb $build_dir/6_1_grt.odb
