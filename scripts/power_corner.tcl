# ============================================================================
# power_corner.tcl -- workload power of one sign-off run at one corner
# ============================================================================

# Run in OpenROAD by power_breakdown.py. It reads what the sign-off power run
# of POWER_RUN read (final database, extraction, port loads and workload
# activity) with the kit's libraries of POWER_CORNER. Result lines start with
# POWER so that the wrapper can parse them.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN)    $::env(POWER_TOP)
set ::env(BUILD_DIR) $::env(POWER_OUT)
set ::env(THREADS)   1
source $project_dir/flow/settings.tcl

set run_dir $::env(POWER_RUN)
set corner  $::env(POWER_CORNER)
set lower   [string tolower $corner]
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

proc result {args} {
  puts "POWER [join $args { }]"
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# Macro and block views come from the wrapper: the SRAM views that sign-off
# read (the kit has them at one corner only) and the corner's block views.
suppress_message STA 1212
set libs [concat [cell_libs $corner] $::env(POWER_MACRO_LIBS)]
foreach path $libs {
  if {![file exists $path]} {
    result error "no library $path"
  }
  read_liberty $path
  result library $path
}
read_db $run_dir/layout/final.odb

set spef $run_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
result spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc
namespace eval ::so {}
source $run_dir/activity/activity.tcl
result activity $run_dir/activity/activity.tcl

# ----------------------------------------------------------------------------
# Instance power and pins without workload activity
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set table [open $out_dir/instances_$lower.tsv w]
set nets  [open $out_dir/pins.tsv w]
set left  [open $out_dir/unannotated_$lower.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $nets "instance\tpin\tdirection\tnet"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    puts $nets [join [list $name $port [get_property $pin direction] [plain [$pin net]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      puts $left [plain $pin]
      incr unannotated
    }
  }
}
close $table
close $nets
close $left
result pins $pins unannotated $unannotated

# ----------------------------------------------------------------------------
# Macro enables
# ----------------------------------------------------------------------------
foreach inst [sta::network_leaf_instances] {
  if {![string match fakeram_* [get_property $inst ref_name]]} {
    continue
  }
  foreach port {ce_in we_in} {
    set pin [get_pins -quiet [plain $inst]/$port]
    if {![llength $pin]} {
      result error "no pin [plain $inst]/$port"
      continue
    }
    lassign [get_property $pin activity] density duty origin
    result macro_pin [plain $inst] $port $density $duty $origin
  }
}

# ----------------------------------------------------------------------------
# Clock pins of registers and macros
# ----------------------------------------------------------------------------
# The power at a clock pin is what the instance loses when that pin stops.
# Activities are all read before the first is changed, because every read
# after a change propagates the activity through the whole design again.
set clocked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set clock_pins {}
  set output_density 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property [$pin liberty_port] is_clock]} {
      lappend clock_pins $pin
    } elseif {$direction eq "output"} {
      set output_density [expr {max($output_density, [lindex [get_property $pin activity] 0])}]
    }
  }
  foreach pin $clock_pins {
    lappend clocked [list $inst $pin [lindex [sta::instance_power $inst $scene] 0] \
      {*}[lrange [get_property $pin activity] 0 1] $output_density]
  }
}
foreach entry $clocked {
  lassign $entry inst pin before density duty
  set_power_activity -pins $pin -density 0 -duty $duty
}
set table [open $out_dir/clock_pins_$lower.tsv w]
puts $table "instance\tpin\tcell\tclock_pin_w\tclock_density\toutput_density"
foreach entry $clocked {
  lassign $entry inst pin before density duty output_density
  set after [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list [plain $inst] [get_property $pin lib_pin_name] [get_property $inst ref_name] \
    [expr {$before - $after}] $density $output_density] \t]
}
close $table
result clock_pins [llength $clocked]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# Each LVT and SLVT cell is swapped to its RVT twin in this session only, to
# read the leakage that the swap would save. The slack beside it is this
# session's, with the mode constraints that sign-off wrote, before any swap.
source $run_dir/power/mode.sdc
result setup_slack [sta::worst_slack -max]
set swaps {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base flavour] || [string match FILLER* $cell]
      || [string match TAPCELL* $cell] || [string match DECAP* $cell]} {
    continue
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {[llength $twin] != 1} {
    result no_twin [plain $inst] $cell
    continue
  }
  set slack ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    set slack none
  }
  lappend swaps [list $inst $cell $twin $slack [lindex [sta::instance_power $inst $scene] 2]]
}
# Held cells (the partition's clock trunk) are released for the estimate,
# since this session writes no database.
foreach entry $swaps {
  lassign $entry inst cell twin
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    $db_inst setDoNotTouch 0
  }
  replace_cell $inst $twin
}
set table [open $out_dir/flavours_$lower.tsv w]
puts $table "instance\tcell\ttwin\tslack_ns\tleakage_w\ttwin_leakage_w"
foreach entry $swaps {
  lassign $entry inst cell twin slack before
  puts $table [join [list [plain $inst] $cell [get_name $twin] $slack $before \
    [lindex [sta::instance_power $inst $scene] 2]] \t]
}
close $table
result swaps [llength $swaps]

result done
