# ============================================================================
# common.tcl -- strip database and views for the hand-off sessions
# ============================================================================

set handoff_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $handoff_dir]]
set ::env(DESIGN)    sdd_strip
set ::env(BUILD_DIR) $::env(HANDOFF_OUT)
set ::env(THREADS)   $::env(HANDOFF_THREADS)
source $project_dir/flow/settings.tcl
set_thread_count $threads

set corner [string toupper $::env(HANDOFF_CORNER)]
set lower  [string tolower $corner]

# ----------------------------------------------------------------------------
# Strip with its partitions and PLL by their Liberty views
# ----------------------------------------------------------------------------
# The kit's clock gates enable their clock arc only "(ENA) + (!ENA * SE)",
# and OpenSTA passes no edge through a gate whose SE is held at 1. In shift
# mode that would leave every gated register unclocked, so that the mean
# clock arrival would come from the ungated spine registers alone, some
# 20 ps before the mean over all of them, and shift-mode hold on every input
# port would read that much worse than sign-off and flat timing read it. The
# sequential libraries are read from run-time copies without the condition,
# as sign-off and the flat timing check read them. In func the gates' SE is
# held at 0 and the arc's condition is ENA alone, so func is not changed.
proc open_gate_lib {path} {
  set copy $::env(HANDOFF_OUT)/liberty/[file tail $path]
  file mkdir [file dirname $copy]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "handoff: no clock gate condition in $path"
  }
  # Sessions that share a folder write their own copy and rename it.
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_strip {} {
  global corner lower project_dir sram_libs
  set partition_lib [string map [list CORNER $lower] $::env(HANDOFF_PARTITION_LIB)]
  foreach path [concat [cell_libs $corner] $sram_libs $project_dir/views/core_pll_$lower.lib $partition_lib] {
    if {[string match *_SEQ_* $path]} {
      set path [open_gate_lib $path]
    }
    read_liberty $path
  }
  read_db $::env(HANDOFF_ODB)

  # The parasitics come before the constraints, so that the mean register
  # arrival is measured on loaded clock nets.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any STA warning while an SDC is read stops the session, except three. 415
# notes that set_clock_sense is deprecated. 1062 comes from each pc_clk,
# because the partition's timing model has no arc from clk to pc_clk, so
# the forwarded clocks are measured only in flat timing. 1554 names the PLL's
# lock pin, which has no arc; OpenSTA still starts the lock path's bound
# there.
proc read_handoff_sdc {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text] {
    if {![regexp {STA-(0415|1062)\]} $line]
        && ![regexp {STA-1554\].*'u_clock_reset.u_pll/lock' is not a valid start point} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] STA warnings while reading $path, first: [lindex $warnings 0]"
  }
}
