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
# leaves the chains short of hold by tens of ps.
set ::clock_tree_built 1
read_strip_sdc $project_dir/sdc/$design.shift.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The functional session's routes are read from its database and kept. A
# fresh route in this mode would not see the functional critical nets, and
# the detailed router would follow routes that the functional repair never
# timed.
estimate_parasitics -global_routing
report_timing_summary shift_routed

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Each scan input needs buffers of its own, so the resizer's limit of a
# fifth of the instance count is lifted.
hold_edge_nets
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 6 -max_buffer_percent 100
utl::info FLW 96 "[expr {[llength [$block getInsts]] - $before}] hold buffers for shift."

# ----------------------------------------------------------------------------
# Held input paths
# ----------------------------------------------------------------------------
# The nets from an input port through its port buffer to the partition pin
# below are held, so the resizer adds no delay there. In shift mode the
# partitions' clock pins lead the top's mean arrival, and thousands of such
# paths miss hold at FF by up to about 20 ps. Their port buffers take a
# delay cell instead: HB2xp67 of the same width for small misses, HB4xp67
# (two sites wider) for the rest.
#
# A delay cell also slows the functional path, which this session does not
# time, and an HB4xp67 can cost a port more setup at SS than it has. The
# functional session writes each port buffer's setup slack, and a delay
# cell is taken only where that slack, less the cell's extra delay measured
# here at SS, keeps a margin that covers the gap between global routing and
# sign-off's extraction. Where neither delay cell fits,
# the buffer keeps the largest one that does, and the path is reported.
# Where the HB2xp67 does not fit either, the HB1xp67 is tried, because it
# costs about 44 ps of cell delay at SS against the HB2xp67's 68, and a
# plain buffer there can miss hold at FF by enough to stop the gate below.
set db [ord::get_db]
set block [ord::get_db_block]
set plain_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tiny_delay   [$db findMaster HB1xp67_ASAP7_75t_R]
set small_delay  [$db findMaster HB2xp67_ASAP7_75t_R]
set large_delay  [$db findMaster HB4xp67_ASAP7_75t_R]
set setup_margin 15.0

set port_setup [dict create]
set handle [open $build_dir/6_1_grt_port_setup.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] != 2 || ![string match port_buffer_* [lindex $line 0]] ||
      !([string is double -strict [lindex $line 1]] || [lindex $line 1] eq "none")} {
    error "global_route_shift: unparsed line in 6_1_grt_port_setup.txt: $line"
  }
  dict set port_setup {*}$line
}
close $handle

proc held_port_buffers {} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max 4.0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set path [$path_end path]
    if {![[[$path start_path] pin] is_top_level_port]} {
      continue
    }
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [string match port_buffer_* [get_full_name $inst]]} {
        dict set found [get_full_name $inst] [list [sta::sta_to_db_inst $inst] \
          [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  return [dict values $found]
}

# The buffer's own delay, the worse edge, at the slowest corner loaded
proc buffer_delay {name} {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

proc swap_port_buffer {buffer master} {
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster $master
  $buffer setDoNotTouch $held
}

# A delay cell's slow edge also raises the setup check at the partition pin
# that it drives, since the partition's view gives each check as a table
# over the pin's transition, and an HB2xp67 gives the pin a slew of some
# 160 ps. The setup slack through the buffer in this session shows both, on
# the same path and check at SS, so the cell's cost is the larger of its
# extra delay and the fall of that slack. Where this session leaves the
# path unconstrained, the delay alone counts.
set extra_source [dict create slack 0 delay 0]
proc setup_through {name} {
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Swaps the buffer to the master if the functional setup allows it, and
# returns whether it did.
proc try_delay_cell {buffer master} {
  global port_setup plain_buffer setup_margin
  set name [$buffer getName]
  if {![dict exists $port_setup $name]} {
    error "global_route_shift: no functional setup slack for $name"
  }
  set slack [dict get $port_setup $name]
  set previous [$buffer getMaster]
  swap_port_buffer $buffer $plain_buffer
  set base [buffer_delay $name]
  set base_setup [setup_through $name]
  swap_port_buffer $buffer $master
  set extra [expr {[buffer_delay $name] - $base}]
  set setup [setup_through $name]
  if {$base_setup ne "" && $setup ne ""} {
    set extra [expr {max($extra, $base_setup - $setup)}]
    dict incr ::extra_source slack
  } else {
    dict incr ::extra_source delay
  }
  if {$slack ne "none" && $slack - $extra < $setup_margin} {
    swap_port_buffer $buffer $previous
    return 0
  }
  return 1
}

set swapped [dict create tiny 0 small 0 large 0 kept 0]
set kept {}
foreach entry [held_port_buffers] {
  lassign $entry buffer slack
  if {[[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  if {$slack < -4.0 && [try_delay_cell $buffer $large_delay]} {
    dict incr swapped large
  } elseif {[try_delay_cell $buffer $small_delay]} {
    dict incr swapped small
  } elseif {[try_delay_cell $buffer $tiny_delay]} {
    dict incr swapped tiny
  } else {
    dict incr swapped kept
    lappend kept [list [$buffer getName] $slack]
  }
}
foreach entry [held_port_buffers] {
  lassign $entry buffer slack
  if {[[$buffer getMaster] getName] eq "HB2xp67_ASAP7_75t_R" && [try_delay_cell $buffer $large_delay]} {
    dict incr swapped large
    dict incr swapped small -1
  } elseif {[[$buffer getMaster] getName] eq "HB2xp67_ASAP7_75t_R"} {
    lappend kept [list [$buffer getName] $slack]
  }
}
utl::info FLW 115 [format "Delay cells costed by setup slack through the buffer: %d, by delay alone: %d." \
  [dict get $extra_source slack] [dict get $extra_source delay]]
utl::info FLW 97 [format "Port buffers as delay cells: %d HB1xp67, %d HB2xp67, %d HB4xp67; %d left plain by functional setup." \
  [dict get $swapped tiny] [dict get $swapped small] [dict get $swapped large] [dict get $swapped kept]]
foreach entry $kept {
  utl::warn FLW 99 [format "Port buffer %s short of a larger delay cell by functional setup, shift hold %.1f ps." \
    {*}$entry]
}

# The band rows were removed after the grid, so the legalizer would take the
# wider cells into the spine. Each band row is fitted here instead: a cell
# that overlaps its western neighbour moves east just clear of it.
set bands [dict create]
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    dict lappend bands [[$inst getBBox] yMin] $inst
  }
}
set moved 0
set die_east [[$block getDieArea] xMax]
dict for {row_y cells} $bands {
  set ordered [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $cells]
  set last_east -1
  foreach inst $ordered {
    set box [$inst getBBox]
    if {[$box xMin] < $last_east} {
      $inst setPlacementStatus PLACED
      $inst setLocation $last_east [lindex [$inst getLocation] 1]
      $inst setPlacementStatus FIRM
      incr moved
    }
    set last_east [[$inst getBBox] xMax]
    if {$last_east > $die_east} {
      error "global_route_shift: [$inst getName] pushed past the die's east edge"
    }
  }
}
utl::info FLW 98 "$moved port buffers moved east within their band row."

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
# A path through a port buffer that functional setup kept from every delay
# cell here (FLW-0099) is left to the timing ECO down to -20 ps, whose shift
# round puts a delay cell ahead of the buffer, where the cell's slow output
# edge does not reach the partition pin's setup check, and costs it on the
# routed extraction with a margin of 5 ps.
write_db $build_dir/6_1_grt_gate.odb
set deferred_buffers [lmap entry $kept {lindex $entry 0}]
set deferred 0
foreach path_end [find_timing_paths -path_delay min -slack_max -5.0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set through ""
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne "" && [lsearch -exact $deferred_buffers [get_full_name $inst]] >= 0} {
      set through [get_full_name $inst]
    }
  }
  if {$through eq "" || $slack < -20.0} {
    error [format "global_route_shift: hold %.1f ps in shift at %s, too far for detailed routing" \
      $slack [get_full_name [$path_end pin]]]
  }
  utl::warn FLW 123 [format "Shift hold %.1f ps through %s left to the timing ECO." $slack $through]
  incr deferred
}
utl::info FLW 124 "$deferred shift hold paths beyond 5 ps left to the timing ECO."
file rename -force $build_dir/6_1_grt_gate.odb $build_dir/6_1_grt.odb
