# ============================================================================
# model.tcl -- strip timing model at one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

suppress_message STA 1212
read_strip

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A Liberty arc needs a clock pin, and clk_core starts inside the strip at
# the PLL's output. For the model, clk_core is created on ref_clk instead,
# the path from ref_clk to clk_out is given zero delay below, and ref_clk's
# own clock and the forwarded pc_clk copies are left out, so that every
# core-domain arc counts from the PLL output as it does in sign-off. The
# drivers are left out too, because write_timing_model would count the clock
# port's driver into every arc. The port delays are left out as well,
# because the characterization below sets its own.
set handle [open $::env(HANDOFF_SDC)]
set source_lines [split [read $handle] "\n"]
close $handle

set model_lines {}
set skipping 0
set edits [dict create ref_clk 0 clk_core 0 sense 0 forwarded 0]
set port_delays 0
foreach line $source_lines {
  if {$skipping} {
    if {$line eq "\}"} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr port_delays
    continue
  }
  if {[regexp {^create_clock -name ref_clk } $line]} {
    dict incr edits ref_clk
    continue
  }
  if {[regsub {^(create_clock -name clk_core .*)\[get_pins \$pll/clk_out\]$} $line {\1[get_ports ref_clk]} line]} {
    dict incr edits clk_core
  }
  if {[regexp {^set_clock_sense .*ref_clk} $line]} {
    dict incr edits sense
    continue
  }
  if {[regexp {^for \{set index 0\}} $line]} {
    dict incr edits forwarded
    set skipping 1
    continue
  }
  lappend model_lines $line
}
dict for {edit count} $edits {
  if {$count != 1} {
    error "model: edit $edit applied $count times to $::env(HANDOFF_SDC)"
  }
}
if {$port_delays == 0} {
  error "model: no port delays found in $::env(HANDOFF_SDC)"
}
set model_sdc $::env(HANDOFF_OUT)/sdd_strip.model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $model_lines "\n"]
close $handle

set ::model_without_drivers 1
read_handoff_sdc $model_sdc
if {[llength [get_clocks -quiet pc_clk*]] || [llength [get_clocks -quiet ref_clk]]} {
  error "model: forwarded or reference clocks remain in $model_sdc"
}

set pll [get_cells -hierarchical -filter "ref_name == core_pll"]
if {[llength $pll] != 1} {
  error "model: expected one core_pll, found [llength $pll]"
}
set pll_name [get_full_name $pll]

# The reference reaches the PLL through repeaters from the west end. Their
# cells and wires, and the bypass arc, are given zero delay, so that the
# clock leaves clk_out at time 0 with the PLL's own output transition, as it
# does where the committed SDC creates clk_core on that pin.
set driver [sta::get_port_pin [get_ports ref_clk]]
set net    [get_nets ref_clk]
set steps  0
while {1} {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [incr steps] > 16} {
    error "model: the reference net [get_full_name $net] is not one chain to the PLL"
  }
  set_assigned_delay -net -from $driver -to $loads 0
  if {[get_full_name $loads] eq "$pll_name/ref_clk"} {
    break
  }
  set driver [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "model: [get_full_name $loads] on the reference chain is not a buffer"
  }
  set_assigned_delay -cell -from $loads -to $driver 0
  set net [get_nets -of_objects $driver]
}
set_assigned_delay -cell -from [get_pins $pll_name/ref_clk] -to [get_pins $pll_name/clk_out] 0
puts "Reference chain of $steps wires to the PLL given zero delay."

# The model carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Skeleton
# ----------------------------------------------------------------------------
# write_timing_model gives the ports, their capacitance, the bus types and
# the arcs that exist. Its values are replaced below, because it times
# without the derates, writes only the late arrival at an output, and builds
# an output's table from the driver cell alone, which misses the resistance
# of a long port net.
set skeleton $::env(HANDOFF_OUT)/sdd_strip_$lower.skeleton.lib
write_timing_model -library_name sdd_strip_$lower -cell_name sdd_strip $skeleton

set handle [open $skeleton]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Arcs to characterize
# ----------------------------------------------------------------------------
# Inputs with setup and hold arcs to one clock, and outputs with rising-edge
# arcs from one clock. The other pins (forwarded clocks, clock pins) keep
# the skeleton's arcs, and so do the resets, whose set_max_delay ignores the
# clock latency and has no form as a check arc.
set asynchronous {rst_n ring_rst_n}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

set starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\) \{} $text]
lappend starts [list [string length $text] [string length $text]]
set inputs  [dict create]
set outputs [dict create]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block [string range $text [lindex $starts $index 0] [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]]
  regexp {pin\("([^"]+)"\)} $block -> name
  regexp {direction : (\w+);} $block -> direction
  set related {}
  foreach {match pin} [regexp -all -inline {related_pin : "([^"]+)"} $block] {
    lappend related $pin
  }
  set types {}
  foreach {match type} [regexp -all -inline {timing_type : (\w+)} $block] {
    lappend types $type
  }
  set related [lsort -unique $related]
  set types   [lsort -unique $types]
  if {[llength $related] != 1 || ![dict exists $clock_of $related] || $name in $asynchronous} {
    continue
  }
  if {$direction eq "input" && [llength [lsearch -all -inline -not -regexp $types {^(setup|hold)_rising$}]] == 0} {
    dict set inputs $name $related
  } elseif {$direction eq "output" && $types eq "rising_edge"} {
    dict set outputs $name $related
  }
}
puts "Characterizing [dict size $inputs] inputs and [dict size $outputs] outputs."

# ----------------------------------------------------------------------------
# Characterization constraints
# ----------------------------------------------------------------------------
# The derates of the committed constraints stay in force, so every arc
# carries them. The chip must not derate the model again.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

proc model_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_full_name $port] ne $name} {
    error "model: port $name not found"
  }
  return $port
}

dict for {name related} $inputs {
  set_input_delay 0 -clock [dict get $clock_of $related] [model_port $name]
}
dict for {name related} $outputs {
  set_output_delay 0 -clock [dict get $clock_of $related] [model_port $name]
}

# A slack reads INF where no path ends or starts.
proc slack_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

# ----------------------------------------------------------------------------
# Sweep of the output loads
# ----------------------------------------------------------------------------
# With zero port delays and no uncertainty, the setup slack at an input is
# the period less the setup arc, the hold slack the hold arc negated, and
# an output's slacks give its late and early arrival from the clock pin.
# Every output gets the same load axis from 1.44 fF, so that the few fF of
# a port controller's pin lie inside the table, where the larger drivers'
# own tables start at 5.76 or 11.52 fF.
set load_axis {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set table [open $::env(HANDOFF_OUT)/sdd_strip_$lower.arcs.tsv w]
foreach load $load_axis {
  dict for {name related} $outputs {
    set_load $load [model_port $name]
  }

  # OpenSTA keeps a port net's parasitics as reduced with the load that it
  # first saw, so a new set_load changes nothing on a long net until the
  # SPEF is read again.
  read_spef $::env(HANDOFF_SPEF)

  if {$load == [lindex $load_axis 0]} {
    dict for {name related} $inputs {
      set port   [model_port $name]
      set period [get_property [dict get $clock_of $related] period]
      foreach rf {rise fall} {
        set setup [slack_value $port slack_max_$rf]
        set hold  [slack_value $port slack_min_$rf]
        if {$setup ne "none"} {
          set setup [format %.5f [expr {$period - $setup}]]
        }
        if {$hold ne "none"} {
          set hold [format %.5f [expr {-$hold}]]
        }
        puts $table [join [list input $name $related $rf $setup $hold] \t]
      }
    }
  }

  dict for {name related} $outputs {
    set port   [model_port $name]
    set period [get_property [dict get $clock_of $related] period]
    foreach rf {rise fall} {
      set late  [slack_value $port slack_max_$rf]
      set early [slack_value $port slack_min_$rf]
      if {$late ne "none"} {
        set late [format %.5f [expr {$period - $late}]]
      }
      if {$early ne "none"} {
        set early [format %.5f $early]
      }
      puts $table [join [list output $name $related $rf $load $late $early \
        [format %.5f [get_property $port slew_max_$rf]] [format %.5f [get_property $port slew_min_$rf]]] \t]
    }
  }
  puts "Load $load fF done."
}
close $table
