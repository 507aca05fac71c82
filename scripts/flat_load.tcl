# ============================================================================
# flat_load.tcl -- strip and partition netlists, parasitics, constraints
# ============================================================================

# Sourced in OpenSTA by flat_timing.tcl and clock_insertion.tcl, one corner a
# session. Every result line starts with FLAT so that the wrappers can parse
# it.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN)    $::env(FLAT_TOP)
set ::env(BUILD_DIR) $::env(FLAT_OUT)
set ::env(THREADS)   2
source $project_dir/flow/settings.tcl

set corner    $::env(FLAT_CORNER)
set lower     [string tolower $corner]
set out_dir   $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
file mkdir $out_dir

proc result {args} {
  puts "FLAT [join $args { }]"
}

# Text that a command printed, with its warnings counted
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The kit's clock gates pass the clock only "(ENA) + (!ENA * SE)", and the
# timer passes no edge through a gate whose SE is held at 1, which would leave
# every gated register untimed in shift mode. The sequential libraries are
# read from copies without the condition, as sign-off reads them.
foreach path [concat [cell_libs $corner] $sram_libs $project_dir/views/core_pll_$lower.lib] {
  if {[string match *_SEQ_* $path]} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
      result error "no clock gate condition in $path"
    }
    file mkdir $out_dir/liberty
    set path $out_dir/liberty/[file tail $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $path
}

foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
set text [captured {link_design -no_black_boxes $::env(FLAT_TOP)}]
foreach line [warnings_in $text] {
  result error "link: $line"
}

# Each partition copy must be its netlist, not a box
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    result error "instance $instance not found"
    continue
  }
  set leaves [llength [get_cells -quiet $instance/*]]
  result instance $instance [get_property $cell ref_name] $leaves
  if {$leaves == 0} {
    result error "instance $instance has no cells"
  }
}
result cells [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A warning while a SPEF is read means nets or pins that it names are not
# in the netlist, so the file belongs to another layout.
proc read_parasitics {path args} {
  if {![file readable $path]} {
    result error "SPEF $path not readable"
    return
  }
  set text [captured {read_spef {*}$args $path}]
  set warnings [warnings_in $text]
  foreach line [lrange $warnings 0 2] {
    result error "spef: $line"
  }
  if {[llength $warnings] > 3} {
    result error "spef: [llength $warnings] warnings in all while reading $path $args"
  }
  result spef [file normalize $path] {*}$args
}

read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_parasitics $::env(FLAT_BLOCK_SPEF) -path $instance
}

# A driver without parasitics counts only when its net has a load. Unused
# port bits and SRAM outputs have none, and the extractor writes no net.
proc has_load {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# The report lists drivers one space in, and under a partially annotated
# driver its unreached loads two spaces in. Every partially annotated driver
# counts.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  result error "parasitic annotation report not understood"
  set listed 0
  set partial 0
}
set loaded 0
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {[string trim $line] eq "" || [string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] $name]
    set pin [expr {$port eq "NULL" ? "NULL" : [sta::get_port_pin $port]}]
  }
  if {$pin eq "NULL"} {
    result error "unannotated driver $name not found"
    continue
  }
  if {$section eq "partially unannotated" || [has_load $pin]} {
    incr loaded
    if {$loaded <= 10} {
      result unannotated_driver $name
    }
  }
}
result unannotated $loaded [expr {$listed + $partial}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC's mean clock arrival leaves macros' clock pins out only where it
# finds OpenROAD's database, which OpenSTA lacks. This stand-in lists the
# macro masters to it, so the mean and the port budgets are the flow's own.
namespace eval ::ord {
  proc get_db {} {
    return ::flat_macros::db
  }
}
namespace eval ::flat_macros {
  proc db {method} {
    return ::flat_macros::library
  }
  proc library {method} {
    set masters {}
    foreach name [concat $::sram_masters core_pll] {
      proc ::flat_macros::master_$name {method} "
        return \[expr {\$method eq {getName} ? {$name} : 1}\]
      "
      lappend masters ::flat_macros::master_$name
    }
    return $masters
  }
}

# Any warning while the SDC is read fails the run, because OpenSTA only
# warns about a name that matches nothing. Two are expected: the notice that
# set_clock_sense is deprecated (415), and 1554 on the PLL's lock pin, which
# has no arc. OpenSTA still starts the lock path's bound there, and the lock
# synchronizer is reported against it.
set ::clock_tree_built 1
set text [captured {read_sdc $::env(FLAT_SDC)}]
foreach line [warnings_in $text] {
  if {![string match "Warning 415:*" $line]
      && ![string match "Warning 1554:*'u_clock_reset.u_pll/lock' is not a valid start point." $line]} {
    result error "sdc: $line"
  }
}

foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  if {![get_property $clock is_propagated]} {
    result error "clock $name is not propagated"
  }
}

# The constraints as read, for the wrapper to find the uncertainties and
# derates in
write_sdc -no_timestamp $out_dir/constraints_$lower.sdc
result constraints $out_dir/constraints_$lower.sdc
