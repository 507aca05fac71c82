# ============================================================================
# cts.tcl -- core H-tree, ring and test clocks, timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/4_place.odb
read_strip_corners {SS FF}
set ::flow_scan_timed 1
read_strip_sdc $::env(STRIP_SDC)

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 to
# M7, and M5's 19 ohm/um is the fair figure.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The fences served placement. Buffers from the tree and from repair join no
# fence, and the legalizer would push them out of exclusive ones, so the
# regions are dropped from here on.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The list's entry gates are ICGx1, which drives its subtree slowly at SS and
# sets the skew between gated and free branches. They take the SLVT x4 size.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------
lassign [list [um [[$block getCoreArea] yMin]] [um [[$block getCoreArea] yMax]]] spine_bottom spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer placed at the given point, or the nearest point above or below it
# that is clear of the keep-out, and its output net.
proc place_buffer {name master_name x y} {
  global db block spine_bottom spine_top
  set master [$db findMaster $master_name]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [snap [expr {$x - $width / 2.0}] 0.054]
  set keepout [box_grow [keepout_box] 0.6]
  set candidates {}
  for {set step 0} {$step < 420} {incr step} {
    foreach sign {1 -1} {
      set candidate [snap [expr {$y + $sign * $step * 0.135}] 0.27]
      if {$candidate < $spine_bottom || $candidate + $height > $spine_top} {
        continue
      }
      if {![box_overlaps [list $x $candidate [expr {$x + $width}] [expr {$candidate + $height}]] $keepout]} {
        lappend candidates $candidate
      }
    }
    if {[llength $candidates]} {
      break
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 60 "No place for clock buffer $name near $x $y."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu [lindex $candidates 0]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Core clock H-tree
# ----------------------------------------------------------------------------
# The root sits just north of the keep-out above the PLL's clk_out pin. Two
# branches run to the quarters of the strip, each through a repeater half
# way, and each quarter drives the taps of its two partition columns. Every
# tap sits on the spine's middle under its column's clk pins and drives two
# buffers: one for the north and south partitions' clk pins, one for the
# top's registers nearest that column.
set pll      [the_pll]
set pll_out  [$pll findITerm clk_out]
set core_net [$pll_out getNet]
lassign [pin_centre $pll_out] root_x
lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2

set partitions [partitions_by_index]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [pin_centre [[dict get $partitions $column] findITerm clk]] x
  lappend column_x $x
}

set trunk_master  BUFx12_ASAP7_75t_SL
set branch_master BUFx8_ASAP7_75t_SL
set root [place_buffer clk_root BUFx16f_ASAP7_75t_SL $root_x [expr {$keep_y2 + 0.8}]]
set trunk_nets [list [[$root findITerm Y] getNet]]
set sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {$iterm ne $pll_out} {
    dict set sinks $iterm 1
  }
}
foreach iterm [dict keys $sinks] {
  $iterm disconnect
}
feed $root $core_net

set register_nets {}
foreach {side columns} {west {0 1} east {2 3}} {
  set quarter_x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2.0}]
  set repeater [place_buffer clk_repeat_$side $trunk_master [expr {($root_x + $quarter_x) / 2.0}] \
    $spine_middle]
  feed $repeater [[$root findITerm Y] getNet]
  set quarter [place_buffer clk_quarter_$side $trunk_master $quarter_x $spine_middle]
  feed $quarter [[$repeater findITerm Y] getNet]
  lappend trunk_nets [[$repeater findITerm Y] getNet] [[$quarter findITerm Y] getNet]
  foreach column $columns {
    set x [lindex $column_x $column]
    set tap [place_buffer clk_tap_$column $trunk_master $x $spine_middle]
    feed $tap [[$quarter findITerm Y] getNet]
    set tap_net [[$tap findITerm Y] getNet]
    set pins [place_buffer clk_pins_$column $branch_master [expr {$x - 2.0}] $spine_middle]
    set registers [place_buffer clk_registers_$column $branch_master [expr {$x + 2.0}] $spine_middle]
    feed $pins $tap_net
    feed $registers $tap_net
    lappend trunk_nets $tap_net [[$pins findITerm Y] getNet]
    lappend register_nets [[$registers findITerm Y] getNet]
    foreach index [list $column [expr {$column + 4}]] {
      set pin [[dict get $partitions $index] findITerm clk]
      dict unset sinks $pin
      $pin connect [[$pins findITerm Y] getNet]
    }
  }
}

# The top's registers and clock gates join the register buffer of the
# nearest column.
set column_counts {0 0 0 0}
foreach iterm [dict keys $sinks] {
  lassign [pin_centre $iterm] x
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  $iterm connect [lindex $register_nets $best]
  lset column_counts $best [expr {[lindex $column_counts $best] + 1}]
}
utl::info FLW 61 "Core clock sinks of the top by column: $column_counts."

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
# In shift mode the core clock is ref_clk through the PLL's bypass, so the
# reference runs from the west-end pin to the PLL as a clock. It is
# repeated about every 110 um, 10 um north of the spine's middle, and enters
# the corridor from just north of the keep-out. Kept off the middle, it
# leaves the M4 tracks beside the west trunk free, so the router does not
# send the trunk through M2 and M3 jogs that delay the west columns.
set reference_net [[$block findBTerm ref_clk] getNet]
set reference_pin [$pll findITerm ref_clk]
lassign [pin_centre $reference_pin] reference_x
$reference_pin disconnect
set stops [expr {int(ceil($reference_x / 110.0))}]
set upstream $reference_net
for {set stop 1} {$stop <= $stops} {incr stop} {
  if {$stop == $stops} {
    set repeater [place_buffer ref_clk_repeat_$stop $branch_master $reference_x [expr {$keep_y2 + 0.8}]]
  } else {
    set repeater [place_buffer ref_clk_repeat_$stop $branch_master \
      [expr {$reference_x * $stop / double($stops)}] [expr {$spine_middle + 10.0}]]
  }
  feed $repeater $upstream
  set upstream [[$repeater findITerm Y] getNet]
  lappend trunk_nets $upstream
}
$reference_pin connect $upstream

global_connect
detailed_placement
foreach net $trunk_nets {
  set inst [[driver_of $net] getInst]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The builder grows a tree below each register buffer, below each clock
# gate's output and from the ring_clk pin. It leaves the H-tree alone, since
# its nets are not listed. The ring tree also reaches the partitions'
# ring_clk pins. Dummy loads would be CKINVDCx8, which has no layout here
# (CTS-0118). The names go in as one plain string, because a list would
# escape the brackets of the gates' net names again (CTS-0056). Leaves are
# kept as small as the partition's, to stay within the 60 ps clock slew
# limit.
set tree_nets {}
foreach net $register_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partitions against the top's registers
# ----------------------------------------------------------------------------
# Each column's partition flops are clocked at the clk pin's arrival plus
# the tree latency of the partition's model, and the top's registers at the
# end of the register branch. The earlier of the two branches is delayed by
# buffers in front of its branch buffer until the means agree at SS within
# half a buffer.
lassign [partition_tree_latency SS clk] inside_min inside_max
set inside_mean [expr {($inside_min + $inside_max) / 2.0}]
set delay_master BUFx2_ASAP7_75t_SL

proc column_means {column} {
  global inside_mean block
  sta::worst_slack_cmd max
  lassign [clock_edge_arrivals u_pg$column/clk clk_core ss] early late
  set partition_mean [expr {($early + $late) / 2.0 + $inside_mean}]
  set net [[[$block findInst clk_registers_$column] findITerm Y] getNet]
  set total 0.0
  set count 0
  foreach pin [top_register_pins clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![register_on_branch $inst $net]} {
      continue
    }
    lassign [clock_edge_arrivals [get_full_name $pin] clk_core ss] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [list $partition_mean [expr {$total / $count}]]
}

# A register is on a branch when its clock traces back to the branch's net
# through buffers and gates.
set branch_cache [dict create]
proc register_on_branch {inst net} {
  global branch_cache
  set key [$inst getName]
  if {![dict exists $branch_cache $key]} {
    set upstream [[$inst findITerm CLK] getNet]
    set found ""
    while {$upstream ne "NULL"} {
      if {[string match clk_registers_*_out [$upstream getName]]} {
        set found [$upstream getName]
        break
      }
      set driver [driver_of $upstream]
      if {$driver eq ""} {
        break
      }
      set source [[$driver getInst] findITerm A]
      if {$source eq "NULL"} {
        set source [[$driver getInst] findITerm CLK]
      }
      if {$source eq "NULL"} {
        break
      }
      set upstream [$source getNet]
    }
    dict set branch_cache $key $found
  }
  return [expr {[dict get $branch_cache $key] eq [$net getName]}]
}

proc delay_branch {column branch step} {
  global block db delay_master
  set buffer [$block findInst clk_${branch}_$column]
  set input [$buffer findITerm A]
  set upstream [$input getNet]
  lassign [inst_box $buffer] x y
  set inst [odb::dbInst_create $block [$db findMaster $delay_master] clk_delay_${branch}_${column}_$step]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_delay_${branch}_${column}_${step}_out]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  $input connect $net
  return $net
}

set balance_report {}
for {set column 0} {$column < 4} {incr column} {
  for {set step 0} {$step < 16} {incr step} {
    lassign [column_means $column] partition_mean top_mean
    set difference [expr {$top_mean - $partition_mean}]
    if {$step > 0 && abs($difference) < $step_size / 2.0} {
      break
    }
    set branch [expr {$difference < 0 ? "registers" : "pins"}]
    lappend trunk_nets [delay_branch $column $branch $step]
    estimate_parasitics -placement
    lassign [column_means $column] partition_after top_after
    set step_size [expr {abs(($top_after - $partition_after) - $difference)}]
    utl::info FLW 62 [format "Column %d: top %.1f ps against partitions %.1f ps, one buffer on the %s branch moves %.1f ps." \
      $column $top_mean $partition_mean $branch $step_size]
    if {abs($top_after - $partition_after) > abs($difference)} {
      utl::info FLW 63 "Column $column: the last buffer overshot, kept within one step."
      break
    }
  }
  lassign [column_means $column] partition_mean top_mean
  lappend balance_report [format "BALANCE column %d partitions %6.1f ps top %6.1f ps" $column $partition_mean $top_mean]
}
global_connect
detailed_placement

# The trunk keeps its buffers. It is balanced and routed at default width,
# because a double-width rule gives Rect Only violations at its pins and vias.
foreach net $trunk_nets {
  set inst [[driver_of $net] getInst]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$net getName]]
}

# The trunk's long nets keep the next track free on each side, because at
# default spacing their delay follows their neighbours' coupling and the
# west and east columns drift apart. Only the spacing doubles, and the nets
# to the partitions' clk pins keep default rules, since those pins sit
# between other pins.
create_ndr -name trunk_spacing -spacing {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2 M7 *2}
set spaced 0
foreach net $trunk_nets {
  set name [[[driver_of $net] getInst] getName]
  if {[regexp {^clk_(root|repeat_|quarter_|tap_)} $name]} {
    assign_ndr -ndr trunk_spacing -net [$net getName]
    incr spaced
  }
}
utl::info FLW 114 "Trunk nets with double spacing on M4 to M7: $spaced."

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which the SDC finds
# once the tree exists.
# The forwarded pc_clk clocks find no path through the partition's model,
# and its ring_rst_n pins have no check, so check_setup is written to a
# report for the constraint owners rather than stopping the tree.
read_strip_sdc $::env(STRIP_SDC)
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks > $build_dir/5_cts_check_setup.rpt
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers on port paths must be clocked within 5% of the period of the
# mean arrival. A chain's last flop drives its scan output and lies wherever
# the stitch ends the chain, so its leaf can be far from the mean. An early
# one gets delay buffers at its clock pin
# until it is within a quarter of the limit.
set port_window [expr {0.25 * 0.05 * [get_property [get_clocks clk_core] period]}]

proc port_registers {} {
  set found [dict create]
  set outputs {}
  foreach port [all_outputs] {
    if {![string match pc_clk* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend pins [[[$path_end path] start_path] pin]
  }
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set found [get_full_name $inst] $inst
    }
  }
  return [dict values $found]
}

proc delay_clock_pin {inst step} {
  global block db delay_master
  set pin [$inst findITerm CLK]
  set upstream [$pin getNet]
  set name clk_port_delay_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$step
  set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $pin connect $net
}

set port_report {}
set core_mean [mean_clock_arrival clk_core ss]
foreach cell [port_registers] {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  set master [$inst getMaster]
  if {[llength $clock_pin] != 1 || [$inst findITerm CLK] eq "NULL" || [$master isBlock]
      || [string match ICG* [$master getName]]} {
    continue
  }
  set pin_name [get_full_name $clock_pin]
  if {[catch {clock_edge_arrivals $pin_name clk_core ss}]} {
    continue
  }
  for {set step 0} {1} {incr step} {
    sta::worst_slack_cmd max
    lassign [clock_edge_arrivals $pin_name clk_core ss] early late
    set offset [expr {($early + $late) / 2.0 - $core_mean}]
    if {$offset > -$port_window || $step == 8} {
      break
    }
    delay_clock_pin $inst $step
    estimate_parasitics -placement
  }
  if {$step > 0} {
    lappend port_report [format "PORT %s %d buffers, %.1f ps from the mean" [get_full_name $cell] $step $offset]
  }
}
foreach line $port_report {
  utl::info FLW 64 $line
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
report_timing_summary tree

hold_edge_nets
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 8
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary cts

set report $build_dir/5_cts_clock.rpt
set handle [open $report w]
foreach line [concat $balance_report $port_report] {
  puts $handle $line
}
foreach scene {ss ff} {
  report_core_clock $scene $handle
}
close $handle
puts [exec cat $report]
report_clock_latency -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/5_cts_paths.rpt
report_design_area

write_db $build_dir/5_cts.odb
