# ============================================================================
# eco.tcl -- strip timing repair on the routed database, one mode a round
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ECO_MODE: func or shift for a repair round; port_setup writes the
# functional setup slack of each port buffer on the functional round's
# extraction for the shift round, and changes nothing; close is a last
# functional round on the shift round's extraction, without the column
# balance. The closing round is needed because the functional round's own
# routing moves the nets that it repairs, so a path that its estimate passes
# can miss setup on the extraction of its result. It repairs on that
# extraction and leaves buffers in place.
set mode   $::env(ECO_MODE)
if {$mode ni {func shift port_setup close}} {
  error "eco: ECO_MODE is $mode, not func, shift, port_setup or close"
}
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $build_dir/$input.odb
read_strip_corners {SS FF} [expr {$mode eq "shift"}]

# The kit has one set of extraction rules, so one extraction serves as the
# max RC at SS and the min RC at FF. It is made in a session of its own
# (extract.tcl), because extraction drops the router's patches from the
# database in memory. The parasitics are read ahead of the SDC, whose port
# budgets count from the mean register arrival.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$input.spef
}

# One mode a session: the port budgets of the two SDCs share ports with a
# reference pin, which OpenSTA can neither replace nor hold in two modes at
# once (a second mode crashed in the arrival search).
set ::clock_tree_built 1
read_strip_sdc $project_dir/sdc/$design.[expr {$mode eq "shift" ? "shift" : "func"}].sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The database keeps the dont_touch marks of the earlier stages (clock trunk,
# edge nets). The edge nets are marked again by their rule, which finds none
# once the strip pins are buffered.
hold_edge_nets
set held 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    incr held
  }
}
utl::info FLW 90 "$held nets held."

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Each net's pins, with the footprint, location and orientation of their
# instances, so that every net whose pins changed or moved is found after
# the repair. The footprint is the master without its threshold flavour:
# the kit's R, L and SL cells of one name differ in their LEF only by the
# threshold layers of their obstructions, so a swap of flavour leaves the
# pins where they were and this script keeps the net's wires. The repair's
# incremental router can still remove them, and the net is then routed
# again.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

report_timing_summary routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every change calls back into the global router, which must be in
# incremental mode. The port_setup session changes nothing.
if {$mode ne "port_setup"} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Column balance on the routed extraction
# ----------------------------------------------------------------------------
# The tree stage balances the four columns' taps on estimated wires, but the
# router can take a trunk through M2 and M3 jogs where the ref_clk chain
# uses the same M4 tracks. The partitions' clk pins can then differ by some
# 50 ps between columns at SS, which the skew across partitions and the port
# budgets would have to carry. The functional round delays each early column
# behind its tap, by delay buffers that drive the tap's former loads, until
# the column's clk pins are within half a buffer of the latest column at SS.
# The latest column, which holds nearly all of the top's registers, is not
# moved, so the insertion delay and the top's mean arrival stay.
proc column_arrival {column corner} {
  # The arrival search reads the graph as last updated: update it first.
  sta::worst_slack_cmd max
  set total 0.0
  foreach index [list $column [expr {$column + 4}]] {
    lassign [clock_edge_arrivals u_pg$index/clk clk_core $corner] early late
    set total [expr {$total + ($early + $late) / 4.0}]
  }
  return $total
}

proc balance_columns {report_path} {
  global block
  set handle [open $report_path w]
  set arrivals {}
  for {set column 0} {$column < 4} {incr column} {
    lappend arrivals [column_arrival $column ss]
  }
  set target [tcl::mathfunc::max {*}$arrivals]
  set latest [lsearch -exact $arrivals $target]
  puts $handle [format "BALANCE target %.1f ps at SS, columns %s" $target \
    [join [lmap value $arrivals {format %.1f $value}] " "]]
  set added 0
  for {set column 0} {$column < 4} {incr column} {
    set step 14.5
    set tap [$block findInst clk_tap_$column]
    for {set count 0} {$count <= 8} {incr count} {
      set gap [expr {$target - [column_arrival $column ss]}]
      if {$gap < $step / 2.0} {
        break
      }
      if {$count == 8} {
        error "eco: column $column still $gap ps early after eight delay buffers"
      }
      # The loads of the tap's output net, and the net, are held from the
      # tree stage; the hold is lifted for the insertion and set again on
      # the new buffer and net.
      set net [[$tap findITerm Y] getNet]
      $net setDoNotTouch 0
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tap} {
          continue
        }
        $inst setDoNotTouch 0
        set first_load $iterm
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
      lassign [$tap getLocation] x y
      set name clk_balance_${column}_$count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [$net getName] -load_pins $loads \
        -location [list [expr {[um $x] + 1.0}] [um $y]] -buffer_name $name -net_name ${name}_out
      # The command may add a number to the names given, so the new buffer
      # is found as the driver of a former load's net.
      set out [$first_load getNet]
      set buffer ""
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [$buffer getName] eq [$tap getName]} {
        error "eco: no delay buffer found behind [$tap getName]"
      }
      set name [$buffer getName]
      # global_connect leaves held instances alone, so the new buffer's
      # supply pins are joined before it is held.
      global_connect
      foreach pin {VDD VSS} {
        if {[[$buffer findITerm $pin] getNet] eq "NULL"} {
          error "eco: $name has no net on $pin"
        }
      }
      $out setSigType CLOCK
      foreach item [list $net $out $buffer] {
        $item setDoNotTouch 1
      }
      foreach iterm [$out getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
      set tap $buffer
      incr added
      set after [expr {$target - [column_arrival $column ss]}]
      set step [expr {max(1.0, $gap - $after)}]
      utl::info FLW 121 [format "Column %d: %.1f ps early at SS, %s moves it %.1f ps." \
        $column $gap $name $step]
    }
    puts $handle [format "BALANCE column %d: %d buffers, %.1f ps early at SS, %.1f ps at FF" $column $count \
      [expr {$target - [column_arrival $column ss]}] \
      [expr {[column_arrival $latest ff] - [column_arrival $column ff]}]]
  }
  close $handle
  utl::info FLW 122 "$added delay buffers balance the columns; see $report_path."
}

if {$mode eq "func"} {
  balance_columns $build_dir/${output}_balance.txt
  report_timing_summary balanced
}

# ----------------------------------------------------------------------------
# Held port buffers as delay cells
# ----------------------------------------------------------------------------
# The nets from an input port through its port buffer to the partition pin
# are held, so the resizer cannot add hold delay there; the shift session
# after global routing makes such a buffer a delay cell where the functional
# setup allows it with 15 ps to spare. A buffer left plain there can still
# miss hold in shift at FF on the routed extraction, and the resizer leaves
# such a miss (RSZ-0064). This round reads the functional slack of each port
# buffer on the functional round's extraction, from a session of its own
# (ECO_MODE=port_setup), and takes the HB2xp67 where that slack, less the
# cell's cost measured here as in the shift session, keeps a margin of 5 ps,
# or else the HB1xp67 on the same terms. The HB1xp67 costs about half the
# delay of the HB2xp67 and still covers the few ps of hold that such a
# buffer misses. A buffer that an earlier stage made a delay cell moves on
# the same way (HB3xp67, HB4xp67). The slack is read after the functional
# round's legalization, routing and column balance, because read before them
# it can be more than 10 ps too high.
proc port_setup_file {path} {
  set slacks [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 2 || ![string match port_buffer_* [lindex $line 0]] ||
        !([string is double -strict [lindex $line 1]] || [lindex $line 1] eq "none")} {
      error "eco: unparsed line in $path: $line"
    }
    dict set slacks {*}$line
  }
  close $handle
  return $slacks
}

proc setup_through {name} {
  set slack [get_property [get_pins $name/Y] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc cell_delay {name} {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# The port_setup session writes each port buffer's functional setup slack
# for the shift round, "name slack_ps", with "none" for an untimed buffer,
# and ends.
if {$mode eq "port_setup"} {
  set handle [open $build_dir/${output}_port_setup.txt w]
  set written 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match port_buffer_* $name]} {
      continue
    }
    set slack [setup_through $name]
    puts $handle "$name [expr {$slack eq "" ? "none" : $slack}]"
    incr written
  }
  close $handle
  if {$written == 0} {
    error "eco: no port buffer found for the functional slack file"
  }
  utl::info FLW 120 "Functional setup slack of $written port buffers written."
  exit
}

# A delay cell ahead of the port buffer. A port buffer's own delay cell
# drives the partition pin with its slow edge, which raises the pin's setup
# check in the partition's view as well, so that an HB1xp67 in place of the
# buffer costs about three times as much setup at SS as it gains hold at FF.
# Ahead of the buffer, the cell drives only the buffer's input, and the
# buffer keeps the pin's edge. The cell is placed in the buffer's band row
# on the nearest free sites and fixed there like the buffer, since the
# legalizer would take it into the spine. The slowest of HB2xp67, HB1xp67
# and BUFx2 whose cost, measured as on the ladder, leaves 5 ps of functional
# setup is kept; otherwise the cell is taken out again and the buffer's nets
# are as before.
proc band_slot {buffer width} {
  global block
  set box [$buffer getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other yMax] > $y1 && [$other yMin] < $y2} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set die [$block getDieArea]
  # East and west of the buffer in turn, one site further each time
  for {set step 0} {$step <= 200} {incr step} {
    set gap [expr {$step * $site_width}]
    foreach x1 [list [expr {[$box xMax] + $gap}] [expr {[$box xMin] - $width - $gap}]] {
      set x2 [expr {$x1 + $width}]
      if {$x1 < [$die xMin] || $x2 > [$die xMax]} {
        continue
      }
      set free 1
      foreach interval $taken {
        lassign $interval a b
        if {$a < $x2 && $b > $x1} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x1 $y1]
      }
    }
  }
  return ""
}

proc delay_ahead {buffer slack hold} {
  global block db
  set name [$buffer getName]
  set input [$buffer findITerm A]
  set port_net [$input getNet]
  set base_setup [setup_through $name]
  set costs {}
  foreach cell {HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
      error "eco: no master $cell"
    }
    set slot [band_slot $buffer [$master getWidth]]
    if {$slot eq ""} {
      utl::warn FLW 125 "No free sites in the band row of $name for an $cell."
      continue
    }
    lassign $slot x y
    set held_net [$port_net isDoNotTouch]
    set held_buffer [$buffer isDoNotTouch]
    $port_net setDoNotTouch 0
    $buffer setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net [$port_net getName] -load_pins [get_pins $name/A] \
      -location [list [um $x] [um $y]] -buffer_name ${name}_ahead -net_name ${name}_ahead_net
    # The command may add a number to the names given: the new cell is the
    # driver of the buffer's input net.
    set inner [$input getNet]
    set cell_inst ""
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell_inst [$iterm getInst]
      }
    }
    if {$inner eq $port_net || $cell_inst eq "" || [[$cell_inst findITerm A] getNet] ne $port_net} {
      error "eco: no delay cell found ahead of $name"
    }
    $cell_inst setOrient [$buffer getOrient]
    $cell_inst setLocation $x $y
    $cell_inst setPlacementStatus FIRM
    set cost [expr {[cell_delay [$cell_inst getName]] + 0.0}]
    set setup [setup_through $name]
    if {$base_setup ne "" && $setup ne ""} {
      set cost [expr {max($cost, $base_setup - $setup)}]
    }
    lappend costs [format "%s %.1f ps" $cell $cost]
    if {$slack eq "none" || $slack - $cost >= 5.0} {
      # global_connect leaves held instances alone: join the supplies first.
      global_connect
      foreach pin {VDD VSS} {
        if {[[$cell_inst findITerm $pin] getNet] eq "NULL"} {
          error "eco: [$cell_inst getName] has no net on $pin"
        }
      }
      foreach item [list $port_net $inner $cell_inst] {
        $item setDoNotTouch 1
      }
      $buffer setDoNotTouch $held_buffer
      utl::info FLW 126 [format "Port buffer %s: %s %s ahead of it, functional setup %s ps, cost %.1f ps, shift hold was %.1f ps." \
        $name $cell [$cell_inst getName] [expr {$slack eq "none" ? "none" : [format %.1f $slack]}] $cost $hold]
      return [$cell_inst getName]
    }
    # Taken out again: the buffer's input goes back on the port's net.
    [$cell_inst findITerm A] disconnect
    [$cell_inst findITerm Y] disconnect
    $input disconnect
    $input connect $port_net
    odb::dbInst_destroy $cell_inst
    odb::dbNet_destroy $inner
    $port_net setDoNotTouch $held_net
    $buffer setDoNotTouch $held_buffer
  }
  utl::warn FLW 127 [format "No delay cell ahead of %s fits: functional setup %.1f ps, costs %s." \
    $name $slack [join $costs ", "]]
  return ""
}

if {$mode eq "shift"} {
  set port_setup [port_setup_file $build_dir/${input}_port_setup.txt]
  # A port buffer moves up this ladder by one or two steps, to the slowest
  # cell whose cost the functional setup allows.
  set ladder {}
  foreach name {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                HB4xp67_ASAP7_75t_R} {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
      error "eco: no master $name"
    }
    lappend ladder $master
  }
  set rungs [lmap master $ladder {$master getName}]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max 5.0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set path [$path_end path]
    if {![[[$path start_path] pin] is_top_level_port]} {
      continue
    }
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [string match port_buffer_* [get_full_name $inst]]} {
        dict set found [get_full_name $inst] [sta::time_sta_ui [$path_end slack]]
      }
    }
  }
  set taken 0
  dict for {name hold} $found {
    set buffer [$block findInst $name]
    set original [$buffer getMaster]
    set rung [lsearch -exact $rungs [$original getName]]
    if {$rung < 0 || $rung == [llength $ladder] - 1 || ![dict exists $port_setup $name]} {
      continue
    }
    set delays [lreverse [lrange $ladder [expr {$rung + 1}] [expr {min($rung + 2, [llength $ladder] - 1)}]]]
    set slack [dict get $port_setup $name]
    set base_delay [cell_delay $name]
    set base_setup [setup_through $name]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set costs {}
    set chosen ""
    foreach delay $delays {
      $buffer swapMaster $delay
      set cost [expr {[cell_delay $name] - $base_delay}]
      set setup [setup_through $name]
      if {$base_setup ne "" && $setup ne ""} {
        set cost [expr {max($cost, $base_setup - $setup)}]
      }
      lappend costs [format "%s %.1f ps" [$delay getName] $cost]
      if {$slack eq "none" || $slack - $cost >= 5.0} {
        set chosen [$delay getName]
        break
      }
    }
    if {$chosen eq ""} {
      $buffer swapMaster $original
      $buffer setDoNotTouch $held
      set ahead [delay_ahead $buffer $slack $hold]
      if {$ahead ne ""} {
        incr taken
        continue
      }
      utl::warn FLW 118 [format "Port buffer %s kept as %s: functional setup %.1f ps, costs %s, shift hold %.1f ps." \
        $name [$original getName] $slack [join $costs ", "] $hold]
    } else {
      incr taken
      utl::info FLW 117 [format "Port buffer %s made an %s: functional setup %s ps, cost %.1f ps, shift hold was %.1f ps." \
        $name $chosen [expr {$slack eq "none" ? "none" : [format %.1f $slack]}] $cost $hold]
    }
    $buffer setDoNotTouch $held
  }
  utl::info FLW 119 "$taken held port buffers made delay cells of [dict size $found] on paths within 5 ps of hold."
  report_timing_summary delay_cells
}

set start [clock seconds]
if {$mode eq "shift"} {
  # The shift round only adds hold delay. Nearly every miss is on a scan
  # input, each needing its own buffers, so the resizer's limit of a fifth
  # of the instance count is lifted.
  repair_timing -hold -hold_margin 5 -max_buffer_percent 100
} else {
  # Slew first, with the test-mode constant lifted as at global routing, so
  # that scan-only nets are repaired too. The routed extraction can put pins
  # just over the limit where the estimates passed.
  set case_ports [get_ports test_mode]
  unset_case_analysis $case_ports
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 $case_ports
  # Buffers are not removed for setup, because the shift round's hold
  # buffers sit on scan paths that this mode does not time.
  # In the closing round the drivers of nets with more than 16 loads keep
  # their cells. A wider driver can be legalized a row away, and its large
  # net is then routed again from scratch, which can cost a load more than
  # 20 ps that the round never timed.
  set kept_drivers {}
  if {$mode eq "close"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 17} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![$inst isBlock]} {
          $inst setDoNotTouch 1
          lappend kept_drivers $inst
        }
      }
    }
    utl::info FLW 128 "[llength $kept_drivers] drivers of nets with more than 16 loads keep their cells."
  }
  # Buffering is skipped. The resizer builds a routed net's buffer tree from
  # the global router's route map, which holds nothing for a net with
  # detailed wires, so the move is dropped (RSZ-0075) or stops the repair
  # (RSZ-0074) when a load shares the driver's routing cell. Should a repair
  # still stop on RSZ-0074, the net is written to a file and the session
  # stops. make runs the round again, and each net in the file is held from
  # the start, with its cells. A net held so is listed by FLW-0130.
  set held_nets {}
  set stopped_file $build_dir/${output}_stopped_nets.txt
  if {[file exists $stopped_file]} {
    set handle [open $stopped_file]
    set stopped_nets [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $stopped_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name, named in $stopped_file"
      }
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch] && ![$inst isBlock]} {
          $inst setDoNotTouch 1
          lappend kept_drivers $inst
        }
      }
      utl::warn FLW 130 "Net $name, on which an earlier attempt of this round stopped, is held with its cells."
    }
  }
  utl::teeStringBegin
  set failed [catch {repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal \
    -skip_buffering} message]
  set repair_output [utl::teeStringEnd]
  if {$failed} {
    if {$mode eq "close" && [regexp {RSZ-0074\] [^\n]* net '([^']+)'} $repair_output -> stopped_net]} {
      set handle [open $stopped_file a]
      puts $handle $stopped_net
      close $handle
      utl::warn FLW 129 "Setup repair stopped on net $stopped_net (RSZ-0074); it is written to $stopped_file for the next attempt."
    }
    error "eco: setup repair stopped: $message"
  }
  repair_timing -hold -hold_margin 5
  foreach inst $kept_drivers {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
utl::info FLW 91 "Repair took [expr {[clock seconds] - $start}] s."
report_timing_summary repaired


# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move, and
# take back their own status afterwards (clock trunk FIRM, taps LOCKED).
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    continue
  }
  lassign [dict get $placed $name] status master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 0]
  }
}
check_placement -verbose

set removed 0
dict for {name record} $placed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 92 "$added cells added, $resized resized, $removed removed."

set handle [open $build_dir/${output}_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The old wires of every net whose pins changed or moved are destroyed, so
# that the router routes it afresh from the new guides.
set pins_after [net_pins]

# Pins that an earlier attempt's router found without an access point, on
# nets that the round left alone (DRT-1231): their nets are routed again too.
set access_nets [dict create]
set access_file $build_dir/${output}_access_pins.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $line"
    }
    set net [[$inst findITerm [string range $line [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set access_nets [$net getName] 1
    }
  }
  close $handle
  utl::info FLW 95 "[dict size $access_nets] nets routed again for pins without an access point."
}

# After a stop, the signal nets on every cell within 5 um of a pin of the
# changed nets are routed again as well, because the router rips up such
# neighbours and then finds no access point on their pins, one new pin an
# attempt (R41: u_list's scan inputs and enables).
if {[dict size $access_nets]} {
  set windows {}
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend windows [list [expr {[$box xMin] - [dbu 5.0]}] [expr {[$box yMin] - [dbu 5.0]}] \
                            [expr {[$box xMax] + [dbu 5.0]}] [expr {[$box yMax] + [dbu 5.0]}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
          && ![string match spare_* [$net getName]]} {
        dict set access_nets [$net getName] 1
      }
    }
  }
  utl::info FLW 96 "[dict size $access_nets] nets routed again around the changed nets and the stopped pins."
}

set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins
      && ![dict exists $access_nets $name]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 93 "$rerouted nets to route again."

global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion.rpt

set start [clock seconds]
set violations $build_dir/${output}_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 30 -verbose 1
utl::info FLW 94 "Detailed routing took [expr {[clock seconds] - $start}] s."

set handle [open $violations]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "DRT violations $markers"
if {$markers > 0} {
  utl::warn FLW 95 "$markers violations left by the router, see $violations; sign-off judges them."
}

# The kit has no antenna rules or diode, as in route.tcl; the check still
# runs, so that a kit with rules would stop here.
set antenna_report $build_dir/${output}_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "Antenna violations $antenna_nets"
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules, see $antenna_report"
}

write_db $build_dir/$output.odb
