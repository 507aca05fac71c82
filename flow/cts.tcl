# ============================================================================
# cts.tcl -- clock trees, SRAM and pc_clk taps, timing repair
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $build_dir/4_place.odb
read_corner_libs {SS FF}
set ::flow_scan_timed 1
read_constraints $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M5's 19 ohm/um is the fair figure.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The wrappers instantiate ICGx1, which drives the root of its own subtree
# too slowly and sets the skew between gated and free branches. The gates
# take the SLVT x4 size before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree builder
# ----------------------------------------------------------------------------
# Each SRAM is clocked through a gate of its own. The tree builder would give
# the gates a subtree that clocks the macros well before the registers that
# they talk to, so their inputs join the register tree after it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[driver_of [$pin getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/clk is driven by [$gate getName], not by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates $gate $pin
  }
}

# pc_clk leaves the tree builder too. Its port buffer is later fed from a
# leaf near the port edge, and the buffers that fed it from the root go, so
# the builder adds no delay chain to balance them.
set pc_net    [[$block findBTerm pc_clk] getNet]
set pc_buffer [[driver_of $pc_net] getInst]
set pc_input  [$pc_buffer findITerm A]
set upstream  [$pc_input getNet]
$pc_input disconnect
while {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
  set feeder [[driver_of $upstream] getInst]
  set next [[$feeder findITerm A] getNet]
  puts "pc_clk: removed [$feeder getName] ([[$feeder getMaster] getName])"
  odb::dbInst_destroy $feeder
  odb::dbNet_destroy $upstream
  set upstream $next
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk_core and ring_clk each get their own tree. Without a non-default rule
# on the trunks, later repair does not stop on ODB-0445. The builder's dummy
# loads would be CKINVDCx8, which has no layout here (CTS-0118). SLVT
# buffers keep the insertion delay within the budget, which LVT buffers and
# the default clusters exceed.
# Leaves hold 16 flops within 20 um, because the default clusters break the
# 60 ps slew limit, gated leaves most of all.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Flops on branch nets
# ----------------------------------------------------------------------------
# The builder can leave a flop on a branch net among the leaf buffers'
# inputs. Its edge then comes at the end of the branch's longest wires, and
# the routed slew there can break the limit. Each such flop moves to the
# nearest leaf below its branch.
foreach net [$block getNets] {
  set leaves_below {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      foreach sink [$below getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          lappend leaves_below $inst
          break
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {![llength $leaves_below]} {
    continue
  }
  foreach iterm $flops {
    lassign [centre_of [[$iterm getInst] getBBox]] fx fy
    set best ""
    foreach leaf $leaves_below {
      lassign [centre_of [$leaf getBBox]] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "Flop %s moved from branch %s to the leaf of %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Flops far from their leaf
# ----------------------------------------------------------------------------
# The builder's clusters can exceed their diameter for a few sinks left over,
# which then hang on a leaf across the block, with a routed clock slew far
# over the limit. A flop more than leaf_reach um from its leaf buffer moves
# to the nearest leaf buffer of the same tree root.
set leaf_reach 15.0
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> root]} {
    dict lappend leaf_buffers $root $inst
  }
}
set far_moved 0
dict for {root buffers} $leaf_buffers {
  foreach buffer $buffers {
    lassign [centre_of [$buffer getBBox]] bx by
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [centre_of [$inst getBBox]] fx fy
      set distance [expr {double(abs($fx - $bx) + abs($fy - $by)) / $dbu}]
      if {$distance <= $leaf_reach} {
        continue
      }
      set best ""
      foreach other $buffers {
        lassign [centre_of [$other getBBox]] x y
        set candidate [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}]
        if {$best eq "" || $candidate < $best_distance} {
          set best $other
          set best_distance $candidate
        }
      }
      if {$best eq $buffer} {
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr far_moved
      puts [format "Flop %s moved from the leaf of %s (%.1f um) to that of %s (%.1f um)" \
        [$inst getName] [$buffer getName] $distance [$best getName] $best_distance]
    }
  }
}
puts "Flops far from their leaf: $far_moved moved"

# ----------------------------------------------------------------------------
# Flops across an SRAM from their leaf
# ----------------------------------------------------------------------------
# A leaf net whose flops stand across an SRAM from its buffer is routed round
# the SRAM. All of ring_clk's leaves stood west of way 1's SRAM while six of
# its flops stood east of it, and that net broke the slew limit (66 ps at TT
# in R44). Such flops get a new leaf buffer of the same size at their centre,
# fed from their leaf's input net, so that they stay at the same depth of the
# tree. Any tree buffer that clocks a flop counts as a leaf here, because
# ring_clk's third level clocks its flops directly.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc across_sram {x1 y1 x2 y2} {
  global sram_boxes
  set low_x  [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y  [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $sram_boxes {
    lassign $box left bottom right top
    if {$left > $low_x && $right < $high_x && $bottom < $high_y && $top > $low_y} {
      return 1
    }
  }
  return 0
}

# The tree's buffers are legalized first, because the builder can leave one
# over an SRAM's edge.
detailed_placement
set far_leaves 0
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_(?:leaf_)?[0-9_]+(?:f_)?(.*)$} [$buffer getName] -> root]
      || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [centre_of [$buffer getBBox]] bx by
  set net [[$buffer findITerm Y] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [centre_of [$inst getBBox]] fx fy
    if {double(abs($fx - $bx) + abs($fy - $by)) / $dbu > $leaf_reach && [across_sram $bx $by $fx $fy]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre_of [[$iterm getInst] getBBox]] fx fy
    incr sum_x $fx
    incr sum_y $fy
  }
  set name "clkbuf_far_${far_leaves}_$root"
  set leaf [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block "clknet_far_${far_leaves}_$root"]
  $output setSigType CLOCK
  [$leaf findITerm A] connect [[$buffer findITerm A] getNet]
  [$leaf findITerm Y] connect $output
  $leaf setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $leaf setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  incr far_leaves
  puts [format "Leaf %s added for %d flops across an SRAM from %s, more than %.0f um away" \
    $name [llength $far] [$buffer getName] $leaf_reach]
}
puts "Leaves added for far flops: $far_leaves"
detailed_placement

# ----------------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------------
# A leaf is a net from a tree buffer that clocks scan flops of clk_core with
# no clock gate above it, so that an SRAM or pc_clk on it never stops.
proc core_leaves {} {
  set leaves [dict create]
  set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [$net getName] [$inst findITerm CLK]
  }

  # Only leaves that trace back to the clk port through buffers alone
  set core {}
  dict for {name sinks} $leaves {
    set net [[ord::get_db_block] findNet $name]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$net eq $clock_port_net} {
      dict set core $name $sinks
    }
  }
  return $core
}

# Mean nominal arrival (midway between early and late) of a leaf's sinks at
# the slow corner, in ps
proc leaf_arrival {sinks} {
  report_worst_slack -max -digits 1
  set total 0.0
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    set total [expr {$total + [dict get $times clk_core ss]}]
  }
  return [expr {[sta::time_sta_ui [expr {$total / [llength $sinks]}]]}]
}

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# Each gate is placed beside its SRAM's clock pin and fed from the net that
# feeds the nearest leaf buffer, so the macro is clocked at the depth of that
# leaf's flops. Hung on the leaf itself, the 25 fF clock pins of two SRAMs
# slow the leaf's edges beyond the slew limit.
set leaves [core_leaves]
puts "Register tree: [dict size $leaves] leaves of clk_core"
foreach {gate iterm} $sram_gates {
  lassign [centre_of [$iterm getBBox]] px py
  set best ""
  set best_distance 0
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    lassign [centre_of [[[driver_of $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[[driver_of $best] getInst] findITerm A] getNet]
  [$gate findITerm CLK] connect $feed

  # Outside the macro edge that holds the pin, where legalization finds a site
  set macro_box [[$iterm getInst] getBBox]
  set gate_master [$gate getMaster]
  set width [$gate_master getWidth]
  if {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 2 * $width}]
  } else {
    set x [expr {[$macro_box xMax] + $width}]
  }
  $gate setLocation $x [expr {$py - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock %s/clk through %s from %s, beside leaf %s %.1f um away" \
    [[$iterm getInst] getName] [$gate getName] [$feed getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# pc_clk tap
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pc_clk is fed from a net of the ungated register tree near the port edge,
# chosen so that its arrival at the pin is near the mean register arrival.
proc tree_nets {} {
  set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set upstream $net
    while {1} {
      set source [driver_of $upstream]
      if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set upstream [[[$source getInst] findITerm A] getNet]
      if {$upstream eq "NULL"} {
        break
      }
    }
    if {$upstream eq $clock_port_net && $net ne $clock_port_net} {
      lappend found $net
    }
  }
  return $found
}

proc output_arrival {inst pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core ss]]
}

# pc_clk's own latency mixes the corners in a session with both, so the
# arrival of clk_core at the port buffer's output stands for it here. The
# views report it one corner at a time.
proc pc_clk_latency {} {
  global pc_buffer
  report_worst_slack -max -digits 1
  return [output_arrival $pc_buffer Y]
}

lassign [centre_of [[lindex [[$block findBTerm pc_clk] getBPins] 0] getBBox]] pin_x pin_y
set reach [expr {round(40.0 * $dbu)}]
report_worst_slack -max -digits 1
set nearby {}
foreach net [tree_nets] {
  set tap [[driver_of $net] getInst]
  lassign [centre_of [$tap getBBox]] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
    lappend nearby [$net getName] [output_arrival $tap Y]
  }
}
if {![llength $nearby]} {
  error "cts: no net of the register tree within 40 um of pc_clk"
}

# The taps are tried in the order of their expected error, with 30 ps for
# the port buffer and its wires, and the best measured one is kept.
set mean [mean_clock_arrival clk_core ss]
set ranked {}
foreach {name arrival} $nearby {
  lappend ranked [list [expr {abs($arrival + 30.0 - $mean)}] $name $arrival]
}
set best ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
  lassign $entry expected name arrival
  if {[$pc_input getNet] ne "NULL"} {
    $pc_input disconnect
  }
  $pc_input connect [$block findNet $name]
  estimate_parasitics -placement
  set latency [pc_clk_latency]
  puts [format "pc_clk tap %s at %.1f ps: pc_clk %.1f ps, register mean %.1f ps" $name $arrival $latency $mean]
  if {$best eq "" || abs($latency - $mean) < abs($best_latency - $mean)} {
    set best $name
    set best_latency $latency
  }
}
$pc_input disconnect
$pc_input connect [$block findNet $best]
puts [format "pc_clk on %s, %.1f ps against the register mean %.1f ps" $best $best_latency $mean]

# ----------------------------------------------------------------------------
# Trunk spacing
# ----------------------------------------------------------------------------
# Over half of a routed trunk net's capacitance is coupling to its
# neighbours, which the tree builder's estimates do not see, so the routed
# branches drift apart and the port registers at the far edges fall out of
# the port-skew window. The nets between tree buffers keep the next track
# free on each side. Leaf nets, which reach flops among the logic, keep the
# default rule. The nets and their drivers are held, so that no repair
# changes a net that carries the rule.
# global_connect leaves held instances alone, so the supplies are joined
# first.
global_connect
create_ndr -name trunk_spacing -spacing {M1 *1 M2 *1 M3 *1 M4 *2 M5 *2 M6 *2}
set spaced 0
foreach net [tree_nets] {
  set driver [driver_of $net]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      set trunk 0
      break
    }
  }
  if {$trunk && [llength [$net getBTerms]] == 0} {
    assign_ndr -ndr trunk_spacing -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [[$driver getInst] getName]]
    incr spaced
  }
}
puts "Trunk nets with double spacing on M4 to M6: $spaced"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which the SDC finds
# once the tree exists.
read_constraints $::env(SDC_FILE)
check_constraints {rst_n ring_rst_n}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
report_timing_summary tree

repair_timing -setup -setup_margin 0 -skip_pin_swap

# The top sees 4 to 6 ps less hold in flat timing than the block does alone.
repair_timing -hold -hold_margin 8
detailed_placement

# Legalizing a thousand or more hold buffers moves cells far enough to cost
# setup and hold, so a second round starts from legal places.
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
foreach scene {ss ff} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $scene]} {
        lappend values [sta::time_sta_ui [dict get $corners $scene]]
      }
    }
    if {![llength $values]} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "CLOCK %-3s %-9s registers %5d  latency min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
      $scene $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
foreach {gate iterm} $sram_gates {
  set pin [get_pins "[[$iterm getInst] getName]/clk"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  puts $handle [format "SRAM  ss  %-50s clock arrival %6.1f ps" [[$iterm getInst] getName] \
    [sta::time_sta_ui [dict get $times clk_core ss]]]
}
puts $handle [format "PCCLK ss  latency %6.1f ps against register mean %6.1f ps" [pc_clk_latency] \
  [mean_clock_arrival clk_core ss]]

# The latencies above count from the clock's source, through the port's
# modelled driver and the wire to the root buffer, which the top replaces by
# its own tree. This is their share.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach scene {ss ff} {
    puts $handle [format "ROOT  %-3s clock arrival at %s %6.1f ps" $scene [get_full_name $pin] \
      [sta::time_sta_ui [dict get $times clk_core $scene]]]
  }
}
close $handle
puts [read [open $report]]

report_clock_skew -setup -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_design_area

write_db $build_dir/5_cts.odb
