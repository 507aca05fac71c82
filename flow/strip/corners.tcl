# ============================================================================
# corners.tcl -- corner libraries and clock figures of the strip
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_strip_corners {corners {open_gates 0}} {
  global project_dir
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [cell_libs $corner] {
      if {$open_gates && [string match *_SEQ_* $lib]} {
        set lib [open_gate_lib $lib]
      }
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name $project_dir/views/core_pll_$name.lib
    read_liberty -corner $name [string map [list CORNER $name] $::env(PARTITION_LIB)]
  }
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# The kit's clock gates enable their clock arc only "(ENA) + (!ENA * SE)",
# and OpenSTA passes no edge through a gate whose SE is held at 1. In shift
# mode that would leave every gated register untimed, where sign-off times
# them through the arc. A run-time copy of each sequential library without
# the condition serves the shift sessions.
proc open_gate_lib {path} {
  global build_dir
  set copy $build_dir/liberty/[file tail $path]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      error "corners: no clock gate condition in $path"
    }
    set handle [open $copy.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# ----------------------------------------------------------------------------
# Partition clock latency
# ----------------------------------------------------------------------------
# The partition's timing model gives the spread of its own tree as the
# clock pin's min and max clock tree path, rising edge, in ps.
proc partition_tree_latency {corner pin} {
  set path [string map [list CORNER [string tolower $corner]] $::env(PARTITION_LIB)]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "corners: no pin $pin in $path"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set section [string range $text $start $end]
  set latency {}
  foreach side {min max} {
    set pattern "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\""
    if {![regexp $pattern $section -> value]} {
      error "corners: no ${side}_clock_tree_path on $pin in $path"
    }
    lappend latency $value
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late arrival of the rising clock edge at a pin, in ps, at one
# corner.
proc clock_edge_arrivals {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set times [::clock_arrival::edges $vertex rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} {
      error "corners: no $side arrival of $clock at $pin_name, $corner"
    }
    lappend arrivals [sta::time_sta_ui [dict get $times $key]]
  }
  return $arrivals
}

# Clock pins of the top's registers on one clock, clock gates left out.
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Insertion and skew of clk_core at one corner, written to a channel. The
# partitions' flops are reached through their clock pins and the tree
# latency of their model, so the figures across partitions are estimates
# until flat timing reads the partition's own netlist and parasitics.
proc report_core_clock {corner handle} {
  set block [ord::get_db_block]
  lassign [partition_tree_latency $corner clk] inside_min inside_max
  set pin_late {}
  set flop_late {}
  set flop_early {}
  set flop_mean {}
  foreach index [lsort -integer [dict keys [partitions_by_index]]] {
    lassign [clock_edge_arrivals u_pg$index/clk clk_core $corner] early late
    lappend pin_late $late
    lappend flop_late [expr {$late + $inside_max}]
    lappend flop_early [expr {$late + $inside_min}]
    lappend flop_mean [expr {($early + $late + $inside_min + $inside_max) / 2.0}]
    puts $handle [format "CLOCK %-3s u_pg%d clk pin early %6.1f late %6.1f  flops late %6.1f to %6.1f ps" \
      $corner $index $early $late [expr {$late + $inside_min}] [expr {$late + $inside_max}]]
  }

  set top_late {}
  set top_mean {}
  foreach pin [top_register_pins clk_core] {
    lassign [clock_edge_arrivals [get_full_name $pin] clk_core $corner] early late
    lappend top_late $late
    lappend top_mean [expr {($early + $late) / 2.0}]
  }
  set top_average [expr {[tcl::mathop::+ {*}$top_mean] / [llength $top_mean]}]
  set partition_average [expr {[tcl::mathop::+ {*}$flop_mean] / [llength $flop_mean]}]
  set insertion [tcl::mathfunc::max {*}$flop_late {*}$top_late]
  set tap_spread [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]
  set skew [expr {[tcl::mathfunc::max {*}$flop_late] - [tcl::mathfunc::min {*}$flop_early]}]

  puts $handle [format "CLOCK %-3s partition tree latency from the model %6.1f to %6.1f ps" \
    $corner $inside_min $inside_max]
  puts $handle [format "CLOCK %-3s top registers %5d late %6.1f to %6.1f ps, mean %6.1f ps" $corner \
    [llength $top_late] [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late] $top_average]
  puts $handle [format "CLOCK %-3s partition flops mean %6.1f ps, top minus partitions %6.1f ps" \
    $corner $partition_average [expr {$top_average - $partition_average}]]
  puts $handle [format "CLOCK %-3s PLL to partition clk pin, latest %6.1f ps" $corner \
    [tcl::mathfunc::max {*}$pin_late]]
  puts $handle [format "CLOCK %-3s tap mismatch at the partition clk pins %6.1f ps" $corner $tap_spread]
  puts $handle [format "CLOCK %-3s insertion, PLL output to any flop %6.1f ps" $corner $insertion]
  puts $handle [format "CLOCK %-3s skew across partitions %6.1f ps" $corner $skew]
}
