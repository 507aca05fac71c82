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
# port's driver into every arc.
set handle [open $::env(HANDOFF_SDC)]
set source_lines [split [read $handle] "\n"]
close $handle

set model_lines {}
set skipping 0
set edits [dict create ref_clk 0 clk_core 0 sense 0 forwarded 0]
foreach line $source_lines {
  if {$skipping} {
    if {$line eq "\}"} {
      set skipping 0
    }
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
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name sdd_strip_$lower -cell_name sdd_strip \
  $::env(HANDOFF_OUT)/sdd_strip_$lower.lib
