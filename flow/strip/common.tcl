# ============================================================================
# common.tcl -- views and helpers shared by the strip stages
# ============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

set_thread_count $threads

set strip_dir     [file dirname [file normalize [info script]]]
set project_dir   [file dirname [file dirname $strip_dir]]
set pll_lef       $project_dir/views/core_pll.lef
set partition_lef $::env(PARTITION_LEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_strip_lefs {} {
  global tech_lef cell_lefs pll_lef partition_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $pll_lef
  read_lef $partition_lef
}

# One corner a session: the partition's views are written one corner each.
proc read_strip_libs {corner} {
  global project_dir
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_liberty $project_dir/views/core_pll_[string tolower $corner].lib
  read_liberty [string map [list CORNER [string tolower $corner]] $::env(PARTITION_LIB)]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Boxes are {x1 y1 x2 y2} in microns.
proc box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
               [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Pieces of a box left after cutting others out of it.
proc box_minus {box cuts} {
  set pieces [list $box]
  foreach cut $cuts {
    set next {}
    foreach piece $pieces {
      if {![box_overlaps $piece $cut]} {
        lappend next $piece
        continue
      }
      lassign $piece x1 y1 x2 y2
      lassign $cut cx1 cy1 cx2 cy2
      set mid_x1 [expr {max($x1, $cx1)}]
      set mid_x2 [expr {min($x2, $cx2)}]
      if {$cx1 > $x1} { lappend next [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
      if {$cy1 > $y1} { lappend next [list $mid_x1 $y1 $mid_x2 $cy1] }
      if {$cy2 < $y2} { lappend next [list $mid_x1 $cy2 $mid_x2 $y2] }
    }
    set pieces $next
  }
  return $pieces
}

proc inst_box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Partition instances by index, from names ending in u_pgN.
proc partitions_by_index {} {
  set found [dict create]
  foreach inst [insts_of_master sdd_port_group] {
    if {![regexp {u_pg(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 1 "Partition [$inst getName] has no index in its name."
    }
    dict set found $index $inst
  }
  if {[dict size $found] != 8} {
    utl::error FLW 2 "Expected 8 partitions, found [dict size $found]."
  }
  return $found
}

proc the_pll {} {
  set plls [insts_of_master core_pll]
  if {[llength $plls] != 1} {
    utl::error FLW 3 "Expected one core_pll, found [llength $plls]."
  }
  return [lindex $plls 0]
}

# Leaf instances of a unit: those under every instance of its module, whose
# name starts with the unit's module name (Yosys appends the parameters). A
# flat netlist keeps only the instance path, so there the cells are those
# whose names start with the unit's instance name.
proc unit_insts {module instance} {
  set block [ord::get_db_block]
  set found {}
  if {[llength [$block getModInsts]] == 0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match "${instance}.*" $name] || [string match "${instance}/*" $name]} {
        lappend found $inst
      }
    }
    return $found
  }
  set stack [[$block getTopModule] getChildren]
  set matched {}
  while {[llength $stack] > 0} {
    set mod_inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [[$mod_inst getMaster] getName]
    if {$name eq $module || [string match "${module}\$*" $name]} {
      lappend matched $mod_inst
      continue
    }
    foreach child [[$mod_inst getMaster] getChildren] {
      lappend stack $child
    }
  }
  foreach mod_inst $matched {
    set queue [list [$mod_inst getMaster]]
    while {[llength $queue] > 0} {
      set module_object [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach inst [$module_object getInsts] {
        lappend found $inst
      }
      foreach child [$module_object getChildren] {
        lappend queue [$child getMaster]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out is the PLL's outline grown by the keep-out width. Every stage
# and the check script take it from the placed PLL.
set keepout_width 8.0

proc keepout_box {} {
  global keepout_width
  return [box_grow [inst_box [the_pll]] $keepout_width]
}

# ----------------------------------------------------------------------------
# Edge nets
# ----------------------------------------------------------------------------
# A port-controller pin of the strip lies straight over the partition pin
# that it serves, with its port buffer in the edge band between them. A
# repair buffer on either net would land in the spine and take the net across
# the partition twice, where no layer below M7 is free and global routing
# overflows. The buffers and both their nets are held, and the hold of
# these paths is closed by the port buffer and inside the partition.
proc hold_edge_nets {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    foreach pin {A Y} {
      set_dont_touch [get_nets [[[$inst findITerm $pin] getNet] getName]]
      incr held
    }
  }
  utl::info FLW 70 "$held nets between strip pins, edge port buffers and partition pins held."
}
