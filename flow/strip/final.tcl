# ============================================================================
# final.tcl -- strip fill, supplies, database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The timing ECO's database (6_3_eco), or the router's (6_2_route)
read_db $build_dir/$::env(FINAL_INPUT).odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Grid vias beyond their straps
# ----------------------------------------------------------------------------
# Where pdngen trims an M9 strap at the keep-out, the strap can end inside
# an M8 strap, and the via it leaves there reaches 23 nm beyond the M8 strap
# (V8.AUX.1). A V7 or V8 via of the mesh that does not lie inside a strap on
# each of its metal layers is removed; the straps stay joined through their
# other vias.
proc strap_vias_outside {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net_name {VDD VSS} {
    set straps [dict create]
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } else {
          dict lappend straps [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $vias {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers {}
      foreach via_box [$via getBoxes] {
        lappend layers [[$via_box getTechLayer] getName]
      }
      set layers [lsort -unique $layers]
      if {"V7" ni $layers && "V8" ni $layers} {
        continue
      }
      set inside 1
      foreach layer $layers {
        if {![string match M* $layer]} {
          continue
        }
        set covered 0
        if {[dict exists $straps $layer]} {
          foreach strap [dict get $straps $layer] {
            lassign $strap x1 y1 x2 y2
            if {$x1 <= [$box xMin] && $y1 <= [$box yMin] && $x2 >= [$box xMax] && $y2 >= [$box yMax]} {
              set covered 1
              break
            }
          }
        }
        if {!$covered} {
          set inside 0
        }
      }
      if {!$inside} {
        utl::info FLW 112 [format "Grid via %s of %s at (%.3f %.3f) lies beyond its straps, removed." \
          [$via getName] $net_name [um [$box xMin]] [um [$box yMin]]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}
utl::info FLW 113 "[strap_vias_outside] grid vias beyond their straps removed."

# ----------------------------------------------------------------------------
# Port buffer bands
# ----------------------------------------------------------------------------
# The band rows were removed after the grid, so their buffers stand alone
# and their n-wells reach no tap. The floorplan's taps, 50 um apart in a row
# with no neighbour, leave buffers more than 30 um from one. Each band row
# is laid again for taps every 25 um and fill, and removed once more before
# the placement check.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set die [$block getDieArea]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_sites [expr {[$tap_master getWidth] / $site_width}]
set band_rows {}
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set row_y [[$inst getBBox] yMin]
  if {![dict exists $band_rows $row_y]} {
    dict set band_rows $row_y [$inst getOrient]
  }
}

# The shift session widens port buffers into delay cells and fits them to
# each other, but not to the floorplan's taps in the band rows. A wide
# HB4xp67 can overlap a tap by one site, which puts n-select on p-select
# (NSELECT.PSELECT.AUX.1). A band tap that overlaps another cell is removed
# here; the taps laid below take its place.
set overlapping_taps 0
dict for {row_y orient} $band_rows {
  set in_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMin] == $row_y && ![[$inst getMaster] isBlock]} {
      lappend in_row $inst
    }
  }
  foreach tap $in_row {
    if {![string match TAPCELL* [[$tap getMaster] getName]]} {
      continue
    }
    set tap_box [$tap getBBox]
    foreach other $in_row {
      set box [$other getBBox]
      if {$other ne $tap && [$box xMin] < [$tap_box xMax] && [$tap_box xMin] < [$box xMax]} {
        utl::info FLW 110 [format "Band tap %s overlaps %s at %.3f um, removed." \
          [$tap getName] [$other getName] [um [$tap_box xMin]]]
        odb::dbInst_destroy $tap
        incr overlapping_taps
        break
      }
    }
  }
}
utl::info FLW 111 "$overlapping_taps band taps overlapping other cells removed."

set sites_per_row [expr {[$die xMax] / $site_width}]
set created {}
dict for {row_y orient} $band_rows {
  lappend created [odb::dbRow_create $block band_row_$row_y $site 0 $row_y $orient HORIZONTAL \
    $sites_per_row $site_width]
  set taken {}
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $row_y && ![[$inst getMaster] isBlock]} {
      lappend taken [list [expr {[$box xMin] / $site_width}] [expr {[$box xMax] / $site_width}]]
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps [$box xMin]
      }
    }
  }
  set added 0
  set pitch [dbu 25.0]
  for {set target [expr {$pitch / 2}]} {$target < [$die xMax]} {incr target $pitch} {
    set near 0
    foreach tap $taps {
      if {abs($tap - $target) <= $pitch / 2} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    set wanted [expr {$target / $site_width}]
    set found -1
    for {set step 0} {$step < 400 && $found < 0} {incr step} {
      foreach first [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
        if {$first < 0 || $first + $tap_sites > $sites_per_row} {
          continue
        }
        set free 1
        foreach interval $taken {
          lassign $interval start end
          if {$first < $end && $start < $first + $tap_sites} {
            set free 0
          }
        }
        if {$free} {
          set found $first
          break
        }
      }
    }
    if {$found < 0} {
      utl::error FLW 95 "No site for a band tap near [um $target] um."
    }
    set tap [odb::dbInst_create $block $tap_master band_tap_${row_y}_$added]
    $tap setOrient $orient
    $tap setLocation [expr {$found * $site_width}] $row_y
    $tap setPlacementStatus FIRM
    lappend taken [list $found [expr {$found + $tap_sites}]]
    lappend taps [expr {$found * $site_width}]
    incr added
  }
  utl::info FLW 96 [format "Band row at %.3f um: %d taps added." [um $row_y] $added]
}
global_connect

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of each threshold flavour, as in the partition.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
foreach inst [$block getInsts] {
  if {[dict exists $band_rows [[$inst getBBox] yMin]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach row $created {
  odb::dbRow_destroy $row
}
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
