# ============================================================================
# pdn.tcl -- spine rails and straps, M7 to M9 mesh, PLL supply
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_strip_lefs
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set pll   [the_pll]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD    -inst_pattern {.*} -pin_pattern {^VDD$}    -power
add_global_connection -net VSS    -inst_pattern {.*} -pin_pattern {^VSS$}    -ground
add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {.*} -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDPLL VSSPLL}

# ----------------------------------------------------------------------------
# Port buffer bands
# ----------------------------------------------------------------------------
# The port buffer rows lie outside the core, which is the spine, so each edge
# band is a voltage domain of its own on the same nets. Its rails reach the
# M7 straps through via stacks under each strap. A floorplan without band
# rows gets no band grid.
set die [$block getDieArea]
set band_height [expr {3 * 270}]
set bands {}
foreach {name y1 y2} [list band_north [expr {[$die yMax] - $band_height}] [$die yMax] \
                           band_south 0 $band_height] {
  set band_rows 0
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= $y1 && $row_y < $y2} {
      incr band_rows
    }
  }
  if {$band_rows == 0} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region 0 $y1 [$die xMax] $y2
  set_voltage_domain -name $name -region $name -power VDD -ground VSS
  lappend bands $name
}

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------
# M7 takes only the widths of its width table, 0.544 um at most, and over
# the blocks its pairs repeat five times as often as in the spine. M8 and M9
# straps are 1.6 um wide, so each pair packs at the wide-metal spacing of
# 1.0 um. M6 to M7 vias take the 0.078 um cut pitch, which keeps the kit's
# 45 nm cut spacing and gives 28 cuts on a block's 0.288 um pin.
set m7_width       0.544
set m7_spacing     0.072
set m7_pitch       2.16
set m8_width       1.6
set m9_width       1.6
set wide_spacing   1.0
set v6_cut_pitch   0.078

# ----------------------------------------------------------------------------
# Partition supply pins
# ----------------------------------------------------------------------------
# The IR solver feeds a block through the middle of each of its M6 supply
# pins. A VDD strap is centred on that line and a VSS strap stands beside it
# at the minimum M7 spacing, so that every pin has its via at or next to the
# feed point.
proc pin_boxes {inst net_name} {
  set boxes {}
  foreach geometry [[$inst findITerm $net_name] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M6"} {
      lappend boxes [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
  }
  if {[llength $boxes] < 2} {
    utl::error FLW 43 "[$inst getName] has fewer than two M6 pins on $net_name."
  }
  return [lsort -real -index 1 $boxes]
}

proc box_centre_x {box} {
  lassign $box x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2.0}]
}

proc box_centre_y {box} {
  lassign $box x1 y1 x2 y2
  return [expr {($y1 + $y2) / 2.0}]
}

# Distance from value to the nearest point of offset + k * pitch
proc grid_distance {value offset pitch} {
  set phase [expr {fmod($value - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {min($phase, $pitch - $phase)}]
}

# Lowest positive offset of a strap centre from the start of its area
proc strap_offset {centre start pitch width} {
  set offset [expr {fmod($centre - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  if {$offset < $width / 2.0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

set partitions [partitions_by_index]
dict for {index inst} $partitions {
  dict set feed_line $index [box_centre_x [lindex [pin_boxes $inst VDD] 0]]
}

set first_pins [lmap box [pin_boxes [dict get $partitions 0] VDD] {box_centre_y $box}]
set m8_pitch [expr {[lindex $first_pins 1] - [lindex $first_pins 0]}]
if {$m8_pitch < 2 * ($m8_width + $wide_spacing) - 1e-6} {
  utl::error FLW 44 "Partition supply pin pitch $m8_pitch um is below one M8 pair."
}

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# Each rail has a bump on a 50 um grid, and VDD and VSS share the columns,
# alternating every 25 um down each one. The column phase keeps the
# farthest partition feed line closest to a column. VDD rows run through the
# middle of the partitions' pin spans, which lie three grid rows apart, and
# the VSS rows halfway between. A site whose pad would come nearer to the
# PLL's own pads than the pads of one column come to each other is left out.
set bump_pitch 50.0
set pad_size   16.0
set pad_gap    [expr {$bump_pitch / 2.0 - $pad_size}]

set feed_lines [lsort -unique -real [dict values $feed_line]]
set pin_rows {}
dict for {index inst} $partitions {
  set rows [lmap box [pin_boxes $inst VDD] {box_centre_y $box}]
  lappend pin_rows [expr {([lindex $rows 0] + [lindex $rows end]) / 2.0}]
}
foreach {name targets} [list bump_column_phase $feed_lines bump_row_phase $pin_rows] {
  set best_distance 1e9
  set best_total 1e9
  for {set step 0} {$step * 0.004 < $bump_pitch} {incr step} {
    set phase [expr {$step * 0.004}]
    set distance 0.0
    set total 0.0
    foreach target $targets {
      set one [grid_distance $target $phase $bump_pitch]
      set distance [expr {max($distance, $one)}]
      set total [expr {$total + $one}]
    }
    if {$distance < $best_distance - 1e-6 ||
        ($distance < $best_distance + 1e-6 && $total < $best_total - 1e-6)} {
      set best_distance $distance
      set best_total $total
      set $name $phase
    }
  }
  utl::info FLW 47 [format "%-17s %6.3f um, farthest target %6.3f um away" $name [set $name] $best_distance]
}

set half_pad [expr {$pad_size / 2.0}]
set pll_pads {}
foreach net_name {VDDPLL VSSPLL} {
  set pin_box [[$pll findITerm $net_name] getBBox]
  lappend pll_pads [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                         [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
}
set die_width  [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set bump_sites {}
foreach {net_name row_shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2.0}]] {
  for {set x $bump_column_phase} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {fmod($bump_row_phase + $row_shift, $bump_pitch)}]} {$y < $die_height} \
        {set y [expr {$y + $bump_pitch}]} {
      if {$x < $half_pad || $x > $die_width - $half_pad || $y < $half_pad || $y > $die_height - $half_pad} {
        continue
      }
      set clear 1
      foreach pad $pll_pads {
        lassign $pad pad_x pad_y
        if {abs($x - $pad_x) < $pad_size + $pad_gap && abs($y - $pad_y) < $pad_size + $pad_gap} {
          set clear 0
        }
      }
      if {$clear} {
        lappend bump_sites [list $net_name $x $y]
      }
    }
  }
}
foreach net_name {VDDPLL VSSPLL} pad $pll_pads {
  lappend bump_sites [list $net_name {*}$pad]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The PLL's nets are kept off the core straps. Rails and the M5 and M6
# straps exist only in the spine, because the blocks occupy M1 to M6
# elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# The M5 pitch is also the column pitch unit in floorplan.tcl.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 0.54 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.8 -nets {VDD VSS}

set core_box [$block getCoreArea]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# The spine keeps its M8 pairs 10 um apart. With any pitch short enough to
# put a whole strap into the channels beside the keep-out, where M7 is cut,
# pdngen fails to repair those channels (PDN-0179).
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {5.0 - $m8_width}] \
  -pitch 10.0 -offset 1.2 -nets {VDD VSS}

# The M9 pair pitch divides the bump pitch, so that every bump column lies
# midway between a VDD and a VSS strap and each pad covers three whole
# straps of its net.
set m9_pitch [expr {$bump_pitch / floor($bump_pitch / (2 * ($m9_width + $wide_spacing)))}]
set m9_offset [strap_offset [expr {$bump_column_phase - $m9_pitch / 4.0}] [um [$core_box xMin]] \
  $m9_pitch $m9_width]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -allow_out_of_core -extend_to_boundary -nets {VDD VSS}

# Vias between M6 and M7 and between M8 and M9 are spread out, because the
# default cut arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Band straps stand in line with every fifth M7 pair of the blocks.
set band_m7_pitch [expr {5 * $m7_pitch}]
set band_m7_offset [strap_offset [lindex $feed_lines 0] [um [$die xMin]] $band_m7_pitch $m7_width]
foreach name $bands {
  define_pdn_grid -name $name -voltage_domains $name
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_m7_pitch \
    -offset $band_m7_offset -nets {VDD VSS}
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M7} -cut_pitch $v6_cut_pitch
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# One grid for each block, placed from its own pins, so that mirrored and
# moved copies need no numbers of their own. The M8 pitch is the pins'
# pitch, and its phase keeps the farthest VDD or VSS pin nearest to a strap
# of its net, which shortens the M7 run from a pin up to M8.
dict for {index inst} $partitions {
  lassign [inst_box $inst] inst_x1 inst_y1 inst_x2 inst_y2
  set vdd_pins [lmap box [pin_boxes $inst VDD] {box_centre_y $box}]
  set vss_pins [lmap box [pin_boxes $inst VSS] {box_centre_y $box}]

  set best_phase 0.0
  set best_distance 1e9
  for {set step 0} {$step * 0.004 < $m8_pitch} {incr step} {
    set phase [expr {$step * 0.004}]
    set distance 0.0
    foreach y $vdd_pins {
      set distance [expr {max($distance, [grid_distance $y $phase $m8_pitch])}]
    }
    set vss_phase [expr {$phase + $m8_pitch / 2.0}]
    foreach y $vss_pins {
      set distance [expr {max($distance, [grid_distance $y $vss_phase $m8_pitch])}]
    }
    if {$distance < $best_distance - 1e-9} {
      set best_distance $distance
      set best_phase $phase
    }
  }
  set m7_offset [strap_offset [dict get $feed_line $index] $inst_x1 $m7_pitch $m7_width]
  set m8_offset [strap_offset $best_phase $inst_y1 $m8_pitch $m8_width]
  set line [dict get $feed_line $index]
  set vdd_side [grid_distance $line [expr {$inst_x1 + $m7_offset}] $m7_pitch]
  set vss_side [grid_distance $line [expr {$inst_x1 + $m7_offset + $m7_width + $m7_spacing}] $m7_pitch]
  utl::info FLW 46 [format "%s feed line %.3f, M7 at %.3f (VDD) and %.3f (VSS) from it, pin to M8 at most %.3f" \
    [$inst getName] $line $vdd_side $vss_side $best_distance]

  set grid_name partition_$index
  define_pdn_grid -macro -name $grid_name -instances [$inst getName] -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $grid_name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -nets {VDD VSS}
  add_pdn_stripe -grid $grid_name -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -nets {VDD VSS}
  add_pdn_connect -grid $grid_name -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid $grid_name -layers {M7 M8}
  add_pdn_connect -grid $grid_name -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------
# The PLL's M9 supply pins lie under its own bump pair and need no straps.
# Temporary obstructions on every metal keep the grid out of the keep-out.
# The routing blockages would do below M8, but the M5 corridor is open, and
# untrimmed M5 straps run into it.
set mesh_blockages {}
lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend mesh_blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $keep_x1] [dbu $keep_y1] [dbu $keep_x2] [dbu $keep_y2]]
}

# Untrimmed, the blocks' M7 straps run to the block's edge, next to the band
# straps in line with them.
pdngen -skip_trim

foreach obstruction $mesh_blockages {
  odb::dbObstruction_destroy $obstruction
}

# pdngen keeps 72 nm between the bands' M7 straps and the blocks'. Each band
# strap is joined to the strap above or below it by a short M7 piece.
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
  if {[llength $bands] == 0} {
    break
  }
  set band_straps {}
  set long_straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      if {[$box yMax] - [$box yMin] <= $band_height} {
        lappend band_straps $box
      } else {
        lappend long_straps $box
      }
    }
  }
  set joined 0
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach band $band_straps {
    foreach long $long_straps {
      if {[$long xMin] != [$band xMin] || [$long xMax] != [$band xMax]} {
        continue
      }
      set gap_low  [expr {min([$band yMax], [$long yMax])}]
      set gap_high [expr {max([$band yMin], [$long yMin])}]
      if {$gap_high > $gap_low && $gap_high - $gap_low < 500} {
        odb::dbSBox_create $swire $m7 [$band xMin] $gap_low [$band xMax] $gap_high STRIPE
        incr joined
      }
    }
  }
  utl::info FLW 48 "$joined band straps of $net_name joined to the blocks' on M7."
}

# The band rows served the rails alone. The legalizer and the placement
# checker count rows from the core's lower edge, and a row below the spine
# made them misplace the input bands' cells (DPL-0008, 195 cells), so the
# band rows go. The port buffers stay where the floorplan fixed them.
set removed_rows 0
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y < [[$block getCoreArea] yMin] || $row_y >= [[$block getCoreArea] yMax]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
utl::info FLW 49 "$removed_rows edge band rows removed after the grid."

# A strap and a strip pin on each PLL supply pin, so that the bump has a
# terminal and the net a grid of its own.
set m9 [$tech findLayer M9]
foreach net_name {VDDPLL VSSPLL} {
  set net [$block findNet $net_name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set rect [[$pll findITerm $net_name] getBBox]
  odb::dbSBox_create $swire $m9 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------
source [file join $strip_dir bump_sources.tcl]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $build_dir/3_pdn.odb
