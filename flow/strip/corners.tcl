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

# ----------------------------------------------------------------------------
# Port budgets against the flat mean arrival
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival (at_mean_arrival).
# Flat timing counts the partitions' registers into that mean, while a
# session of the top sees the partitions as models and counts the spine's
# registers alone, so a hold repair against the top's own reference left
# inputs short in flat timing. The stages therefore time the ports from the
# spine register nearest the earlier of the two means at every corner, and
# move each budget so that it holds against the later one too. The guard
# covers the error of the flat mean estimated here, 3.2 ps at SS on R44.
set flat_reference_guard 4.0

proc partition_arrivals {corner} {
  set path [string map [list CORNER [string tolower $corner]] $::env(PARTITION_ARRIVALS)]
  set handle [open $path]
  set found [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "common: '$line' in $path is not PORT REGISTERS MEAN"
    }
    dict set found [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  if {![dict size $found]} {
    error "common: no register arrivals in $path"
  }
  return $found
}

# Flat mean arrival of a clock at each corner, in ps: the spine's registers
# as timed here, and each partition's registers at its clock pin's arrival
# plus their mean inside the partition
proc flat_mean {name pins means} {
  set found [dict create]
  dict for {corner mean} $means {
    set count [dict size $pins]
    set total [expr {[sta::time_sta_ui $mean] * $count}]
    set stats [partition_arrivals $corner]
    dict for {index inst} [partitions_by_index] {
      set reached 0
      dict for {port figures} $stats {
        set pin [sta::find_pin [$inst getName]/$port]
        if {$pin eq "NULL"} {
          error "common: no pin [$inst getName]/$port"
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $name $corner]} {
          continue
        }
        lassign $figures registers partition_mean
        set total [expr {$total + $registers * ([sta::time_sta_ui [dict get $times $name $corner]] + $partition_mean)}]
        incr count $registers
        incr reached
      }
      if {!$reached} {
        error "common: $name reaches no clock pin of [$inst getName] at $corner"
      }
    }
    dict set found $corner [expr {$total / $count}]
  }
  return $found
}

# at_mean_arrival's words with the flow's reference register. The earlier
# and later references at each corner are kept for flat_budget.
proc flat_reference {clock} {
  global flat_reference_data
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    return $words
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set own [::clock_arrival::at_vertex [lindex [[lindex $words [expr {$index + 1}]] vertices] 0] rise 1]
  set flat [flat_mean $name $pins $means]
  set early [dict create]
  set late [dict create]
  dict for {corner time} $flat {
    if {![dict exists $own $name $corner]} {
      error "common: $name does not reach its reference register at $corner"
    }
    set spine [sta::time_sta_ui [dict get $own $name $corner]]
    dict set early $corner [expr {min($time, $spine)}]
    dict set late $corner [expr {max($time, $spine)}]
    utl::info FLW 130 [format "%s at %s: flat mean %.1f ps, sign-off reference %.1f ps." $name $corner $time $spine]
  }

  # Spine register nearest the earlier reference at every corner
  set best ""
  set best_error 1e9
  dict for {pin corners} $pins {
    set miss 0.0
    dict for {corner target} $early {
      if {![dict exists $corners $corner]} {
        set miss 1e9
        break
      }
      set miss [expr {max($miss, abs([sta::time_sta_ui [dict get $corners $corner]] - $target))}]
    }
    if {$miss < $best_error} {
      set best $pin
      set best_error $miss
    }
  }
  if {$best eq ""} {
    error "common: no register of $name for the flat reference"
  }
  set arrival [dict create]
  dict for {corner time} [dict get $pins $best] {
    dict set arrival $corner [sta::time_sta_ui $time]
  }
  set below {}
  set above {}
  dict for {corner target} $early {
    lappend below [expr {$target - [dict get $arrival $corner]}]
    lappend above [expr {[dict get $late $corner] - [dict get $arrival $corner]}]
  }
  set flat_reference_data($name) [list [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$above]]
  utl::info FLW 131 [format "%s timed from %s, %.1f ps off the earlier reference, later one up to %.1f ps after it." \
    $name [sta::get_full_name $best] $best_error [lindex $flat_reference_data($name) 1]]
  return [list -clock $name -reference_pin $best]
}

# A budget value of the SDC, moved so that it holds against both references
proc flat_budget {words direction side value} {
  global flat_reference_data flat_reference_guard
  if {[lsearch -exact $words -reference_pin] < 0} {
    return $value
  }
  lassign $flat_reference_data([lindex $words [expr {[lsearch -exact $words -clock] + 1}]]) below above
  switch -- $direction,$side {
    input,min  { return [expr {$value + min(0.0, $below) - $flat_reference_guard}] }
    input,max  { return [expr {$value + max(0.0, $above)}] }
    output,max { return [expr {$value - min(0.0, $below) + $flat_reference_guard}] }
    output,min { return [expr {$value - max(0.0, $above)}] }
  }
  error "common: no budget rule for $direction $side"
}

# The SDC with every port budget that counts from at_mean_arrival moved
proc read_strip_sdc {path} {
  global build_dir flat_reference_data
  array unset flat_reference_data
  set handle [open $path]
  set text [read $handle]
  close $handle
  set budgets [regexp -all -line {^\s*set_(input|output)_delay\s} $text]
  set moved [regsub -all -line {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(min|max)\s+)(-?[0-9.]+)(\s)} \
               $text {\1[flat_budget $\3 \2 \4 \5]\6} text]
  if {$moved != $budgets} {
    error "common: [expr {$budgets - $moved}] port budgets in $path not in the form 'set_*_delay {*}\$words -min|-max VALUE'"
  }
  regsub -all {\[at_mean_arrival (\w+)\]} $text {[flat_reference \1]} text
  if {[regexp {at_mean_arrival} $text]} {
    error "common: at_mean_arrival in $path outside '\[at_mean_arrival CLOCK\]'"
  }
  set copy $build_dir/[file rootname [file tail $path]]_flat_reference.sdc
  set handle [open $copy w]
  puts $handle "# Generated by flow/strip/common.tcl from $path, ports timed for the flat reference"
  puts -nonewline $handle $text
  close $handle
  read_sdc $copy
}
