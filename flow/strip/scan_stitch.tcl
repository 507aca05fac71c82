# ============================================================================
# scan_stitch.tcl -- top-level scan chains stitched by location
# ============================================================================

# Sourced by the placement stage right after global placement, with the core
# back on the spine. Writes its own checkpoint and the chain description.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Names are compared without the escapes that odb keeps before brackets.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# a port or to the PLL's output. The nearest clock gate names the flop's
# branch of the tree.
proc clock_source {iterm} {
  set inverted 0
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gate]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted $gate]
    } elseif {[string match ICG* $master_name]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      if {[string match *INV* $master_name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted $gate]
}

set pll_clock "[[the_pll] getName]/clk_out"
set domains [dict create $pll_clock {} ring_clk {}]
set branch  [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted gate
  if {![dict exists $domains $source] || $inverted} {
    utl::error FLW 70 "Scan flop [$inst getName] is clocked from '$source' (inverted $inverted)."
  }
  dict lappend domains $source $inst
  dict set branch $inst $gate
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's first stage may feed nothing but its second stage, so no
# chain may leave from it. The pair is chained as one: the second stage
# takes its scan input from its own D net and so loads the first stage's
# value in shift as in function.
set first_stages  [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {[regexp {^(.*)\.stages\[0\]\$} [plain_name $inst] -> prefix]} {
    dict set first_stages $prefix $inst
  } elseif {[regexp {^(.*)\.stages\[1\]\$} [plain_name $inst] -> prefix]} {
    dict set second_stages $prefix $inst
  }
}
set second_stage [dict create]
dict for {prefix inst} $first_stages {
  if {![dict exists $second_stages $prefix]} {
    utl::error FLW 71 "Synchronizer $prefix has no second scan flop."
  }
  dict set second_stage [$inst getName] [dict get $second_stages $prefix]
}
utl::info FLW 72 "Scan stitch: [dict size $second_stage] synchronizer pairs kept together."

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The spine is long and low, so the flops are visited on a loop of narrow
# columns, eastwards through its north half and back westwards through its
# south half, each column walked up or down from the end nearer the last
# flop. A loop cut near a pin has both ends there.
set column_width 3.0
set core_box [$block getCoreArea]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loop_order {insts} {
  global column_width dbu core_box middle_y
  set width [expr {round($column_width * $dbu)}]
  set columns [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    set half [expr {$y >= $middle_y ? "north" : "south"}]
    dict lappend columns [list $half [expr {($x - [$core_box xMin]) / $width}]] [list $x $y $inst]
  }
  set last_column [expr {([$core_box xMax] - [$core_box xMin]) / $width}]
  set keys {}
  for {set column 0} {$column <= $last_column} {incr column} {
    lappend keys [list north $column]
  }
  for {set column $last_column} {$column >= 0} {incr column -1} {
    lappend keys [list south $column]
  }

  set order {}
  set here $middle_y
  foreach key $keys {
    if {![dict exists $columns $key]} {
      continue
    }
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 [dict get $columns $key]]]
    if {abs([lindex $sorted end 1] - $here) < abs([lindex $sorted 0 1] - $here)} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 2}]
    set here [lindex $sorted end 1]
  }
  return $order
}

proc cut_near {order point} {
  lassign $point px py
  set best 0
  set best_distance ""
  set count [llength $order]
  for {set i 0} {$i < $count} {incr i} {
    lassign [centre [lindex $order $i]] x1 y1
    lassign [centre [lindex $order [expr {($i - 1 + $count) % $count}]]] x0 y0
    set distance [expr {abs($x1 - $px) + abs($y1 - $py) + abs($x0 - $px) + abs($y0 - $py)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return [concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]]
}

proc term_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {name} {
  return [term_point [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]]
}

# Each branch of the tree is chained on its own, so that few links cross
# between branches, whose skew would need hold buffers on the scan inputs.
# The gated branches follow each other nearest first from the chain's
# start. The free branch comes last, cut where its loop passes the chain's
# end, because it reaches both ends of the strip.
proc chain_order {flops start_point end_point} {
  global branch second_stage
  set seconds [dict values $second_stage]
  set groups [dict create]
  foreach inst $flops {
    if {$inst ni $seconds} {
      dict lappend groups [dict get $branch $inst] $inst
    }
  }
  set free {}
  if {[dict exists $groups ""]} {
    set free [dict get $groups ""]
    dict unset groups ""
  }

  set order {}
  set point $start_point
  while {[dict size $groups]} {
    set best ""
    set best_distance ""
    dict for {gate insts} $groups {
      set candidate [cut_near [loop_order $insts] $point]
      lassign [centre [lindex $candidate 0]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
        set best_order $candidate
      }
    }
    lappend order {*}$best_order
    set point [centre [lindex $best_order end]]
    dict unset groups $best
  }
  if {[llength $free]} {
    lappend order {*}[cut_near [loop_order $free] $end_point]
  }

  set chain {}
  foreach inst $order {
    lappend chain $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend chain [dict get $second_stage [$inst getName]]
    }
  }
  if {[llength $chain] != [llength $flops]} {
    utl::error FLW 73 "A chain holds [llength $chain] of [llength $flops] flops."
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 74 "[$inst getName]/$pin is not connected."
  }
  return $net
}

# The RTL ties scan_out low through a buffer. Walk back from the port through
# buffers to the tie and hand the first buffer's input to the chain's end.
proc tied_buffer_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 75 "$port has no driver."
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 76 "$port is driven by [$inst getName], not a tied buffer."
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return $input
      }
    }
    set net $upstream
  }
}

# Port buffer at scan_in, placed at the pin
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc input_buffer {index} {
  global block port_buffer core_box
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  set input_net [$bterm getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $port]
    $bterm connect $input_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in${index}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in${index}_buffered"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  lassign [pin_point $port] px py
  $buffer setLocation [expr {max($px, [$core_box xMin])}] $py
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Each flop's SI takes the previous link, or a second stage its own D. The
# rows are written as the chain description lists them.
proc link_chain {chain first_net rows_name} {
  global second_stage
  upvar $rows_name rows
  set seconds [dict values $second_stage]
  set previous $first_net
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    if {$inst in $seconds} {
      $scan_in connect [net_of $inst D]
      lappend rows [list [plain_name $inst] D direct]
    } else {
      $scan_in connect $previous
      lappend rows [list [plain_name $inst] SI [expr {[llength $rows] == 0 ? "direct" : "inverted"}]]
    }
    set previous [net_of $inst QN]
  }
  return $previous
}

# ----------------------------------------------------------------------------
# Core chain
# ----------------------------------------------------------------------------
set core_rows {}
set core_chain [chain_order [dict get $domains $pll_clock] [pin_point "scan_in\[8\]"] \
  [pin_point "scan_out\[8\]"]]
set core_end [link_chain $core_chain [input_buffer 8] core_rows]
set tied [tied_buffer_input "scan_out\[8\]"]
$tied disconnect
$tied connect $core_end
utl::info FLW 77 "Scan stitch: chain 8 on clk_core, [llength $core_chain] flops."

# ----------------------------------------------------------------------------
# Ring chain
# ----------------------------------------------------------------------------
# The top's ring flops lead the ring chain, ahead of the partitions' ring
# chains in ring order. The link into u_pg0 leaves the top's ring_clk tree
# for the partition's own, whose insertion delay is the larger, so it passes
# a lockup latch on the top's ring_clk that holds the data until the clock
# falls.
set partitions [partitions_by_index]
set first_partition [dict get $partitions 0]
set partition_scan_in [$first_partition findITerm "scan_in\[1\]"]
if {[$partition_scan_in getNet] ne [[$block findBTerm "scan_in\[9\]"] getNet]} {
  utl::error FLW 78 "scan_in\[9\] does not feed [$first_partition getName]/scan_in\[1\]."
}
$partition_scan_in disconnect

set ring_rows {}
set ring_chain [chain_order [dict get $domains ring_clk] [pin_point "scan_in\[9\]"] \
  [term_point [$partition_scan_in getBBox]]]
set ring_end [link_chain $ring_chain [input_buffer 9] ring_rows]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockup [odb::dbInst_create $block $lockup_master ring_scan_lockup]
set lockup_out [odb::dbNet_create $block ring_scan_lockup_q]
[$lockup findITerm D] connect $ring_end
[$lockup findITerm CLK] connect [net_of [lindex $ring_chain end] CLK]
[$lockup findITerm Q] connect $lockup_out
$partition_scan_in connect $lockup_out
lassign [centre [lindex $ring_chain end]] lockup_x lockup_y
$lockup setLocation $lockup_x $lockup_y
$lockup setPlacementStatus PLACED
utl::info FLW 79 "Scan stitch: chain 9 on ring_clk, [llength $ring_chain] top flops ahead of the partitions."

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------
# The partitions' chains are listed from their own description, under the
# instance's name, so that every chain of the strip is given flop by flop.
proc partition_chains {path} {
  if {![file readable $path]} {
    utl::error FLW 80 "No partition chain description $path."
  }
  set chains [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      set index [lindex $words 1]
      dict set chains $index [list]
    } elseif {[lindex $words 0] eq "out"} {
      continue
    } elseif {[llength $words] == 5} {
      dict lappend chains $index [lrange $words 1 3]
    } else {
      utl::error FLW 81 "Unparsed line in $path: $line"
    }
  }
  close $handle
  return $chains
}
set partition_rows [partition_chains $::env(PARTITION_CHAINS)]

proc write_chain {handle index clock rows} {
  puts $handle "chain $index clock $clock length [llength $rows] scan_in\[$index\] scan_out\[$index\]"
  set parity 0
  set position 0
  foreach row $rows {
    lassign $row name used polarity
    incr position
    if {$polarity eq "inverted"} {
      set parity [expr {!$parity}]
    }
    puts $handle [format "%5d %-60s %-2s %-8s %d" $position $name $used $polarity $parity]
  }
  puts $handle [format "%5s %-60s %-2s %-8s %d" out "scan_out\[$index\]" QN inverted [expr {!$parity}]]
}

# A partition's first flop loads its scan_in pin directly. Inside the ring
# chain that pin carries the previous flop's QN, so the link inverts.
proc partition_segment {index chain_index} {
  global partition_rows
  set rows {}
  foreach row [dict get $partition_rows $chain_index] {
    lassign $row name used polarity
    lappend rows [list "u_pg$index/$name" $used $polarity]
  }
  return $rows
}

set chain_file [open $build_dir/chains.txt w]
puts $chain_file "# Scan chains of $design, from scan_in to scan_out, written by flow/strip/scan_stitch.tcl"
puts $chain_file "# Each row: position, flop (netlist name), scan input used, link polarity, parity from scan_in."
puts $chain_file "# inverted: the flop loads the complement of the previous flop's state (QN to SI)."
puts $chain_file "# direct: it loads the same value (scan_in, or a synchronizer's stage 0 through D)."
puts $chain_file "# Chains 0 to 7 and the tail of chain 9 run through the partitions, named u_pgN/flop."
puts $chain_file "# Chain 9 passes the lockup latch ring_scan_lockup between the top's flops and u_pg0."
puts $chain_file "# Flushing needs scan_en = 1, test_mode = 1, rst_n = 1 and ring_rst_n = 1."
for {set index 0} {$index < 8} {incr index} {
  write_chain $chain_file $index clk_core [partition_segment $index 0]
}
write_chain $chain_file 8 clk_core $core_rows
foreach index {0 1 2 3 7 6 5 4} {
  set segment [partition_segment $index 1]
  lset segment 0 2 inverted
  lappend ring_rows {*}$segment
}
write_chain $chain_file 9 ring_clk $ring_rows
close $chain_file

# ----------------------------------------------------------------------------
# Clock gates and loose ends
# ----------------------------------------------------------------------------
# Gates that synthesis inserted have SE tied low. On scan_en their registers
# shift. The wrapped gates take test_mode from the RTL.
set scan_enable [$block findNet scan_en]
set enable_buffer [$block findInst port_buffer_scan_en]
if {$enable_buffer ne "NULL"} {
  set scan_enable [[$enable_buffer findITerm Y] getNet]
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
utl::info FLW 82 "Scan stitch: $gates clock gates moved from a tied SE to scan_en."

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    utl::info FLW 83 "Scan stitch: removed unloaded [$inst getName]."
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set open {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open "[$inst getName]/$pin"
      }
    }
  }
}
if {[llength $open]} {
  utl::error FLW 84 "[llength $open] scan pins open, first [lindex $open 0]."
}

write_db $build_dir/4_2_stitch.odb
