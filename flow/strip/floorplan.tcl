# ============================================================================
# floorplan.tcl -- strip outline, blocks, PLL keep-out, pins and regions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_strip_lefs
read_strip_libs SS
read_verilog $::env(STRIP_NETLIST)
link_design -hier $design
source $strip_dir/scan_swap.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Rows are 0.27 um. Blocks are placed on 0.432 um in x, the common pitch of
# the placement sites and the M3 and M5 tracks, so that every block pin on M5
# lands on a top-level track. The column pitch is a multiple of the spine's
# M5 strap pitch, 2.16 um, so that every copy sees the straps at the same
# place along its spine edge and one pin plan fits all eight.
set row_height   0.27
set x_grid       0.432
set strap_pitch  2.16
set spine_rows   208
set edge_rows    3
set gap_rows     1
set channel      3.0
set end_margin   1.3

set partition_master [[ord::get_db] findMaster sdd_port_group]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# One empty row separates the rows of the spine from each block, because the
# placement checker flags a block whose edge touches a row (DPL-0011). Each
# outer edge band holds one row of port buffers between two empty rows: one
# toward the block for the same reason, and one at the die edge, since a
# cell's rail reaches 9 nm beyond its outline.
set block_gap    [expr {$gap_rows * $row_height}]
set spine_height [expr {$spine_rows * $row_height}]
set spine_bottom [snap_up [expr {$edge_rows * $row_height + $partition_height + $block_gap}] $row_height]
set spine_top    [expr {$spine_bottom + $spine_height}]
set die_height   [snap_up [expr {$spine_top + $block_gap + $partition_height + $edge_rows * $row_height}] \
  $row_height]

set column_pitch [snap_up [expr {$partition_width + $channel}] $strap_pitch]
set first_x [snap $end_margin $x_grid]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$first_x + $column * $column_pitch}]
}
set die_width [snap_up [expr {[lindex $column_x 3] + $partition_width + $end_margin}] $x_grid]

# The core spans the die while the blocks are placed, because the tools want
# every block inside it. Rows are kept only in the spine, and the core is
# then narrowed to the spine, where the placers and checkers expect it.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl
set site [[lindex [$block getRows] 0] getSite]

set band_rows [list $row_height [expr {$die_height - 2 * $row_height}]]
foreach row [$block getRows] {
  set row_y [um [[$row getBBox] yMin]]
  set in_band 0
  foreach band_y $band_rows {
    if {abs($row_y - $band_y) < 0.001} {
      set in_band 1
    }
  }
  if {!$in_band && ($row_y < $spine_bottom - 0.001 || $row_y > $spine_top - $row_height + 0.001)} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_pg0 to u_pg3 north, west to east. u_pg4 to u_pg7 south, mirrored about
# the x axis, so both rows keep their port order and face the spine.
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [inst_box $inst] placed_x placed_y
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005} {
    utl::error FLW 4 "[$inst getName] moved off its grid position to $placed_x $placed_y."
  }
}

dict for {index inst} [partitions_by_index] {
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_block $inst $x [expr {$spine_top + $block_gap}] R0
  } else {
    place_block $inst $x [expr {$spine_bottom - $block_gap - $partition_height}] MX
  }
}

set spine_rect [odb::Rect]
$spine_rect init 0 [dbu $spine_bottom] [dbu $die_width] [dbu $spine_top]
$block setCoreArea $spine_rect

# ----------------------------------------------------------------------------
# PLL and keep-out
# ----------------------------------------------------------------------------
# The PLL sits at the spine's centre with its pins facing north. Its row is
# chosen so that the channels above and below the keep-out share the spare
# height, the upper one taking the larger part, because the clock root and
# the PLL's own nets leave the corridor there.
set pll [the_pll]
set pll_master [$pll getMaster]
set pll_width  [um [$pll_master getWidth]]
set pll_height [um [$pll_master getHeight]]
set pll_x [snap [expr {($die_width - $pll_width) / 2.0}] $x_grid]
set pll_row [expr {int(floor(($spine_height - $pll_height) / 2.0 / $row_height))}]
set pll_y [expr {$spine_bottom + $pll_row * $row_height}]
place_block $pll $pll_x $pll_y R0

lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2
set channel_below [expr {$keep_y1 - $spine_bottom + $block_gap}]
set channel_above [expr {$spine_top + $block_gap - $keep_y2}]
utl::info FLW 10 [format "Keep-out channels: %.2f um below, %.2f um above." $channel_below $channel_above]
# The port buffer bands take four rows, which the spine gets back, because
# narrower channels let foreign nets jog on M5 into the corridor's mouth.
set channel_min 5.2
if {$channel_below < $channel_min || $channel_above < $channel_min} {
  utl::error FLW 11 "A channel beside the keep-out is narrower than $channel_min um."
}

# Hard placement blockage over the whole keep-out.
odb::dbBlockage_create $block [dbu $keep_x1] [dbu $keep_y1] [dbu $keep_x2] [dbu $keep_y2]

# Rows crossing the keep-out are cut back to the sites outside it, so that
# neither cells nor the followpin rails of the core grid enter it.
set site_width [um [$site getWidth]]
foreach row [$block getRows] {
  set row_box [list [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] \
                    [um [[$row getBBox] xMax]] [um [[$row getBBox] yMax]]]
  if {![box_overlaps $row_box [keepout_box]]} {
    continue
  }
  lassign $row_box row_x1 row_y1 row_x2 row_y2
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {int(floor(($keep_x1 - $row_x1) / $site_width + 1e-9))}]
  set east_x     [snap_up $keep_x2 $site_width]
  set east_sites [expr {int(floor(($row_x2 - $east_x) / $site_width + 1e-9))}]
  odb::dbRow_create $block ${name}_west $site [dbu $row_x1] [dbu $row_y1] $orient HORIZONTAL \
    $west_sites [$site getWidth]
  odb::dbRow_create $block ${name}_east $site [dbu $east_x] [dbu $row_y1] $orient HORIZONTAL \
    $east_sites [$site getWidth]
}

# Routing blockages on every signal layer over the keep-out. On M5 the band
# between the PLL's pin edge and the keep-out's north edge is left open over
# the pins' span and 0.6 um beyond the outer pins' centres: this is the
# corridor. The margin is more than one global routing cell (0.57 um), so
# that the outer pins' cells are open over their whole width. It is a dead
# end closed on every other layer and on the PLL's side, so only a net with
# a PLL pin has a reason to enter it.
#
# The pins get one open corridor rather than a lane each. Narrow lanes leave
# the router no access point on the pins (DRT-0073), because M5's spacing
# table asks 0.072 um from a shape wider than 0.025 um, which an obstruction
# is. Wider lanes leave the global router no vertical capacity where a lane
# straddles a routing cell's edge, and it then takes a PLL net across M4 and
# M6 in the keep-out.
#
# M4 is open over the corridor's lowest 1.2 um too. With M5 alone the
# detailed router can switch the lock net's track by an M4 jog just above its
# pin, inside the M4 blockage, although the global route gave the net M5 in
# that column. Above that band M4 stays closed: open up to the keep-out's
# edge, its last track inside the edge lets a foreign net run along the
# corridor's mouth. The corridor stays a dead end, closed on every side on
# both layers.
set corridor_margin 0.6
set corridor_m4_height 1.2
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
lassign [inst_box $pll] pll_x1 pll_y1 pll_x2 pll_y2
set pin_x {}
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  lappend pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set pin_x [lsort -real $pin_x]
set corridor [list [expr {[lindex $pin_x 0] - $corridor_margin}] $pll_y2 \
                   [expr {[lindex $pin_x end] + $corridor_margin}] $keep_y2]
foreach layer_name $signal_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer_name eq "M5"} {
    set boxes [box_minus [keepout_box] [list [inst_box $pll] $corridor]]
  } elseif {$layer_name eq "M4"} {
    lassign $corridor corridor_x1 corridor_y1 corridor_x2
    set jog_band [list $corridor_x1 $corridor_y1 $corridor_x2 [expr {$corridor_y1 + $corridor_m4_height}]]
    set boxes [box_minus [keepout_box] [list $jog_band]]
  } else {
    set boxes [list [keepout_box]]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}
utl::info FLW 12 [format "Keep-out corridor on M5 above %d PLL pins: %.3f to %.3f um, on M4 up to %.3f um." \
  [llength $pin_x] [lindex $corridor 0] [lindex $corridor 2] [expr {$pll_y2 + $corridor_m4_height}]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 \
  -halo_width_y 0

# ----------------------------------------------------------------------------
# Strip pins
# ----------------------------------------------------------------------------
# Each port-controller pin of the strip lies on the die edge straight over the
# partition pin that it feeds, on the same layer, so its wire is a short drop
# through the edge margin. Ports are found through the nets, not by name.
proc place_port_over {bterm iterm edge_y} {
  set pin_box [$iterm getBBox]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer_name [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name [$bterm getName] -layer $layer_name -location [list $x $edge_y] \
    -pin_size {0.024 0.2}
  set placed_box [[lindex [$bterm getBPins] 0] getBBox]
  set placed_x [um [expr {([$placed_box xMin] + [$placed_box xMax]) / 2}]]
  if {abs($placed_x - $x) > 0.0005} {
    utl::error FLW 16 "Pin [$bterm getName] moved off its partition pin, $placed_x for $x."
  }
}

set placed_ports [dict create]
dict for {index inst} [partitions_by_index] {
  lassign [inst_box $inst] x1 y1 x2 y2
  if {$index < 4} {
    set outer_y $y2
    set edge_y  $die_height
  } else {
    set outer_y $y1
    set edge_y  0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {abs($pin_y - $outer_y) > 1.0} {
      continue
    }
    foreach bterm [$net getBTerms] {
      place_port_over $bterm $iterm $edge_y
      dict set placed_ports [$bterm getName] 1
    }
  }
}
utl::info FLW 13 "[dict size $placed_ports] port-controller pins placed over their partition pins."

# Clocks, resets, host, trace, test and scan ports enter at the west end,
# spread over the spine on M4 in groups from north to south.
set west_groups {
  list_upd_*
  ring_rsp_*
  ring_req_*
  ring_clk
  ref_clk
  rst_n
  ring_rst_n
  test_mode
  scan_en
  scan_in*
  scan_out*
}
set west_ports {}
foreach pattern $west_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed_ports $name] || $name in $west_ports} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend group $name
    }
  }
  foreach name [lsort -dictionary $group] {
    lappend west_ports $name
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $placed_ports $name] && $name ni $west_ports} {
    utl::error FLW 14 "Port $name has no place in the pin plan."
  }
}
set west_margin 1.0
set west_pitch [snap_down [expr {($spine_height - 2 * $west_margin) / [llength $west_ports]}] 0.048]
set y [expr {$spine_top - $west_margin}]
foreach name $west_ports {
  set track_y [expr {[snap [expr {$y - 0.012}] 0.048] + 0.012}]
  place_pin -pin_name $name -layer M4 -location [list 0.2 $track_y] -pin_size {0.4 0.024}
  set y [expr {$y - $west_pitch}]
}
utl::info FLW 15 [format "%d west-end pins at a %.3f um pitch." [llength $west_ports] $west_pitch]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. The port-controller pins'
# buffers sit in the edge band's row, each straight under its pin and held
# there, so that the net to the partition pin stays a short drop. The
# west-end ports' buffers are placed with the ring master. The clock ports
# feed the tree builder's buffers and get none.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_width [um [$port_buffer_master getWidth]]

# The port's net keeps the port and the buffer, and a new net takes the
# buffer's other side with the rest of the pins.
proc insert_port_buffer {bterm master name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  return $inst
}

# Free sites of a band row, as a sorted list of taken site intervals
proc taken_sites {row_y} {
  global site_width
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [inst_box $inst] x1 y1 x2 y2
    if {abs($y1 - $row_y) < 0.001 && ![$inst isBlock]} {
      lappend taken [list [expr {round($x1 / $site_width)}] [expr {round($x2 / $site_width)}]]
    }
  }
  return $taken
}

proc site_free {taken first width} {
  foreach interval $taken {
    lassign $interval start end
    if {$first < $end && $start < $first + $width} {
      return 0
    }
  }
  return 1
}

set buffer_sites [expr {round($buffer_width / $site_width)}]
set row_sites [expr {int(floor($die_width / $site_width + 1e-9))}]
set band_taken [dict create]
set band_orient [dict create]
foreach band_y $band_rows {
  dict set band_taken $band_y [taken_sites $band_y]
}
foreach row [$block getRows] {
  foreach band_y $band_rows {
    if {abs([um [[$row getBBox] yMin]] - $band_y) < 0.001} {
      dict set band_orient $band_y [$row getOrient]
    }
  }
}
set edge_buffers 0
set farthest 0.0
foreach name [lsort -dictionary [dict keys $placed_ports]] {
  set bterm [$block findBTerm $name]
  lassign [inst_box $bterm] pin_x1 pin_y1 pin_x2 pin_y2
  set band_y [expr {$pin_y1 < $die_height / 2.0 ? [lindex $band_rows 0] : [lindex $band_rows 1]}]
  set wanted [expr {round((($pin_x1 + $pin_x2) / 2.0 - $buffer_width / 2.0) / $site_width)}]
  set taken [dict get $band_taken $band_y]
  set found -1
  for {set step 0} {$step < 200 && $found < 0} {incr step} {
    foreach candidate [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$candidate >= 0 && $candidate + $buffer_sites <= $row_sites
          && [site_free $taken $candidate $buffer_sites]} {
        set found $candidate
        break
      }
    }
  }
  if {$found < 0} {
    utl::error FLW 17 "No site in the edge band for the buffer of $name."
  }
  dict lappend band_taken $band_y [list $found [expr {$found + $buffer_sites}]]
  set inst [insert_port_buffer $bterm $port_buffer_master port_buffer_[string map {[ _ ] ""} $name]]
  $inst setOrient [dict get $band_orient $band_y]
  $inst setLocation [dbu [expr {$found * $site_width}]] [dbu $band_y]
  $inst setPlacementStatus FIRM
  set farthest [expr {max($farthest, abs($found - $wanted) * $site_width)}]
  incr edge_buffers
}
utl::info FLW 18 [format "%d port buffers in the edge bands, at most %.3f um off their pins." \
  $edge_buffers $farthest]

# A west-end port is left alone when its only cell on the net is a buffer.
# The top's own chains start at scan_in[8] and scan_in[9], whose buffers the
# scan stitch places.
set west_buffers {}
foreach name $west_ports {
  if {$name in {ref_clk ring_clk scan_in[8] scan_in[9]}} {
    continue
  }
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  lappend west_buffers [insert_port_buffer $bterm $port_buffer_master \
    port_buffer_[string map {[ _ ] ""} $name]]
}
utl::info FLW 19 "[llength $west_buffers] port buffers at the west end."

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each group is fenced in its part of the spine. The fences leave room
# between them for the clock tree, repair buffers and the logic that belongs
# to no unit.
proc make_fence {name boxes insts} {
  set block [ord::get_db_block]
  if {[llength $insts] == 0} {
    utl::warn FLW 20 "Region $name has no cells."
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [cell_area $insts]
  set box_area [boxes_area $boxes]
  utl::info FLW 21 [format "Region %-12s %6d cells %9.1f um2 in %9.1f um2 (%4.1f%%)" \
    $name [llength $insts] $area $box_area [expr {100.0 * $area / $box_area}]]
}

# Merge input registers of each partition: the registers that its candidate
# pins reach through at most two gates, with those gates.
proc register_names {} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $registers
}

proc input_stage_of {partition registers} {
  set found [dict create]
  set frontier {}
  foreach iterm [$partition getITerms] {
    if {[string match cand_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal]} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [$inst isBlock] || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        if {[dict exists $registers [$inst getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# The fences are filled to 0.45 against the placer's density of 0.55. A
# fuller fence leaves the list too little free area for the taps and the
# buffers of timing-driven repair, and global placement then diverges with
# the list unspread.
set band_height [expr {20 * $row_height}]
set band_min    24.0
set fence_gap   1.08
set fence_fill  0.45
set registers  [register_names]
set bands      {}
set band_cells [dict create]
set band_of    [dict create]
dict for {index inst} [partitions_by_index] {
  set cand_x {}
  foreach iterm [$inst getITerms] {
    if {[string match cand_* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      lappend cand_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  set x1 [tcl::mathfunc::min {*}$cand_x]
  set x2 [tcl::mathfunc::max {*}$cand_x]
  set middle [expr {($x1 + $x2) / 2.0}]
  set half [expr {max(($x2 - $x1) / 2.0 + 2.0, $band_min / 2.0)}]
  set x1 [snap_down [expr {$middle - $half}] $site_width]
  set x2 [snap_up [expr {$middle + $half}] $site_width]
  if {$index < 4} {
    set box [list $x1 [expr {$spine_top - $band_height}] $x2 $spine_top]
  } else {
    set box [list $x1 $spine_bottom $x2 [expr {$spine_bottom + $band_height}]]
  }
  set cells {}
  foreach cell [input_stage_of $inst $registers] {
    if {![dict exists $band_cells [$cell getName]]} {
      dict set band_cells [$cell getName] 1
      dict set band_of [$cell getName] $index
      lappend cells $cell
    }
  }

  # The column's input buffer goes to its band by name. The netlist escapes
  # the brackets of the generate index, so they are compared without escapes.
  set buffer_prefix "u_merge.g_stream\[$index\]."
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[string first $buffer_prefix [string map {\\ ""} $name]] != 0 || [dict exists $band_cells $name]} {
      continue
    }
    dict set band_cells $name 1
    dict set band_of $name $index
    lappend cells $cell
  }

  # Synthesis drops the names of the buffer's gates. A gate whose loads all
  # lie in the band joins it, found backwards from the band's cells, so that
  # no next-state gate follows the core reset to the centre.
  set frontier $cells
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set gate [$driver getInst]
          set name [$gate getName]
          if {![$driver isOutputSignal] || [$gate isBlock] || [dict exists $band_cells $name]
              || [dict exists $registers $name]} {
            continue
          }
          set inside 1
          foreach out [$gate getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
              continue
            }
            foreach load [[$out getNet] getITerms] {
              set load_name [[$load getInst] getName]
              if {[$load isInputSignal] && (![dict exists $band_of $load_name]
                  || [dict get $band_of $load_name] != $index)} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set band_cells $name 1
            dict set band_of $name $index
            lappend cells $gate
            lappend next $gate
          }
        }
      }
    }
    set frontier $next
  }
  lappend bands [list input_pg$index [box_minus $box [list [keepout_box]]] $cells]
}


# Cells reached from the given registers through logic alone, within a set.
proc logic_cone {starts within registers} {
  set reached [dict create]
  set frontier $starts
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$out getNet] getITerms] {
          set target [$sink getInst]
          set name [$target getName]
          if {![$sink isInputSignal] || ![dict exists $within $name] || [dict exists $reached $name]} {
            continue
          }
          dict set reached $name $target
          if {![dict exists $registers $name]} {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  return $area
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

# A fence grows from its anchor edge, west or east, in whole sites until it
# holds its cells at the fence fill, and never narrower than the minimum. It
# takes the spine's middle, between the rows of the input bands, so that
# every fence stays one rectangle.
proc grown_fence {anchor_x direction cells minimum} {
  global spine_bottom spine_top band_height fence_gap fence_fill site_width row_height
  set bottom [snap_up [expr {$spine_bottom + $band_height + $fence_gap}] $row_height]
  set top    [snap_down [expr {$spine_top - $band_height - $fence_gap}] $row_height]
  set width [snap_up [expr {max($minimum, [cell_area $cells] / $fence_fill / ($top - $bottom))}] \
    $site_width]
  if {$direction eq "west"} {
    return [list [list [expr {$anchor_x - $width}] $bottom $anchor_x $top]]
  }
  return [list [list $anchor_x $bottom [expr {$anchor_x + $width}] $top]]
}

foreach band $bands {
  lassign $band name boxes cells
  make_fence $name $boxes $cells
}

# Synthesis keeps a unit's instance name on its registers and named cells
# only, so the rest of its gates are claimed through the netlist. Each
# unnamed gate joins the unit of the registers that it feeds, found
# backwards from them, and a gate that feeds no register joins the unit that
# drives it. The input bands keep exactly the cells found above.
proc claim_logic {labels fixed registers} {
  set block [ord::get_db_block]
  foreach direction {backward forward} {
    set queue [dict keys $labels]
    set head 0
    while {$head < [llength $queue]} {
      set name [lindex $queue $head]
      incr head
      set unit [dict get $labels $name]
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {$direction eq "backward" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "forward" && ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "backward" && ![$other isOutputSignal]} {
            continue
          }
          if {$direction eq "forward" && ![$other isInputSignal]} {
            continue
          }
          set inst [$other getInst]
          set other_name [$inst getName]
          if {[dict exists $labels $other_name] || [dict exists $fixed $other_name]
              || [dict exists $registers $other_name] || [$inst isBlock]} {
            continue
          }
          dict set labels $other_name $unit
          lappend queue $other_name
        }
      }
    }
  }
  return $labels
}

# The units as named in the top RTL, by module and by instance.
set labels [dict create]
foreach {module instance} {
  ring_master     u_ring_master
  ranked_list     u_list
  candidate_merge u_merge
  clock_reset     u_clock_reset
} {
  foreach inst [unit_insts $module $instance] {
    if {![dict exists $band_cells [$inst getName]] && ![$inst isBlock]} {
      dict set labels [$inst getName] $module
    }
  }
}
set labels [claim_logic $labels $band_cells $registers]
set unit_members [dict create]
dict for {name module} $labels {
  dict lappend unit_members $module [$block findInst $name]
}
foreach module {ring_master ranked_list candidate_merge clock_reset} {
  if {![dict exists $unit_members $module]} {
    dict set unit_members $module {}
  }
}

# The core reset fans out to the whole spine, so its synchronizer and the
# gates of its test-mode bypass are fenced with the list beside the PLL, and
# the repair buffers of the reset net start from the centre. The bypass gates
# would otherwise join the ring master at the west end.
set reset_cells [dict create]
set reset_front {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset.u_core_reset.*" [$inst getName]]} {
    dict set reset_cells [$inst getName] $inst
    lappend reset_front $inst
  }
}
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach inst $reset_front {
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set sinks [[$out getNet] getITerms]
      if {[llength $sinks] > 4} {
        continue
      }
      foreach sink $sinks {
        set target [$sink getInst]
        set name [$target getName]
        if {![$sink isInputSignal] || [$target isBlock] || [dict exists $registers $name]
            || [dict exists $band_cells $name] || [dict exists $reset_cells $name]} {
          continue
        }
        dict set reset_cells $name $target
        lappend next $target
      }
    }
  }
  set reset_front $next
}
utl::info FLW 22 "Core reset synchronizer and bypass: [dict size $reset_cells] cells."

# The ring master's core side (its clk_core registers and the logic that
# feeds them) sits with the ranked list, which it reads and commands every
# access. From the west end its decoded request would cross 400 um of spine
# to the list's request register and miss setup. The long wires are then
# the handshake's crossings, which are bounded by the ring period.
set ring_clock_net [[$block findBTerm ring_clk] getNet]
proc clocked_by {inst clock_net} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return 0
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return 0
}

set master_cells [dict create]
foreach inst [dict get $unit_members ring_master] {
  if {![dict exists $reset_cells [$inst getName]]} {
    dict set master_cells [$inst getName] $inst
  }
}
set core_side [dict create]
set frontier {}
dict for {name inst} $master_cells {
  if {[dict exists $registers $name] && [$inst findITerm CLK] ne "NULL"
      && ![clocked_by $inst $ring_clock_net]} {
    dict set core_side $name $inst
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set name [[$driver getInst] getName]
        if {[$driver isOutputSignal] && [dict exists $master_cells $name]
            && ![dict exists $registers $name] && ![dict exists $core_side $name]} {
          dict set core_side $name [$driver getInst]
          lappend next [$driver getInst]
        }
      }
    }
  }
  set frontier $next
}
utl::info FLW 23 "Ring master core side: [dict size $core_side] cells, with the ranked list."

set ring_cells {}
dict for {name inst} $master_cells {
  if {![dict exists $core_side $name]} {
    lappend ring_cells $inst
  }
}
set ring_cells [concat $ring_cells $west_buffers]
make_fence ring_master [grown_fence 0 east $ring_cells 30.0] $ring_cells

# The east pre-merge (u_merge.u_premerge) is the merge logic that only the
# head and load registers of the two east columns feed, because the
# pre-merge reads only those of its buffers. The rest of the merge is the
# final merge, which sits with the ranked list.
set merge_cells {}
foreach inst [dict get $unit_members candidate_merge] {
  if {![dict exists $reset_cells [$inst getName]]} {
    lappend merge_cells $inst
  }
}
set merge_set [dict create]
foreach inst $merge_cells {
  dict set merge_set [$inst getName] 1
}
set east_starts {}
set west_starts {}
dict for {name index} $band_of {
  if {![dict exists $registers $name]} {
    continue
  }
  if {[string match "u_merge.g_stream*" $name] && ![string match "*u_input.head_*" $name]
      && ![string match "*u_input.loaded*" $name]} {
    continue
  }
  if {$index % 4 >= 2} {
    lappend east_starts [$block findInst $name]
  } else {
    lappend west_starts [$block findInst $name]
  }
}
set east_cone [logic_cone $east_starts $merge_set $registers]
set west_cone [logic_cone $west_starts $merge_set $registers]
set premerge_cells {}
set premerge_set [dict create]
dict for {name inst} $east_cone {
  if {![dict exists $west_cone $name] && ![dict exists $registers $name]} {
    lappend premerge_cells $inst
    dict set premerge_set $name 1
  }
}
make_fence pre_merge \
  [grown_fence [snap_up [expr {$keep_x2 + $fence_gap}] $site_width] east $premerge_cells 20.0] \
  $premerge_cells

set list_cells [concat [dict values $reset_cells] [dict values $core_side]]
foreach inst [concat [dict get $unit_members ranked_list] $merge_cells] {
  set name [$inst getName]
  if {![dict exists $premerge_set $name] && ![dict exists $reset_cells $name]} {
    lappend list_cells $inst
  }
}

make_fence ranked_list \
  [grown_fence [snap_down [expr {$keep_x1 - $fence_gap}] $site_width] west $list_cells 40.0] $list_cells

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
utl::info FLW 30 [format "Die %.3f x %.3f um, spine %.3f to %.3f um, channels %.3f um." \
  $die_width $die_height $spine_bottom $spine_top \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $partition_width}]]
write_db $build_dir/2_floorplan.odb
