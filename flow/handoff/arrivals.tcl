# ============================================================================
# arrivals.tcl -- register clock arrivals behind the port budgets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

suppress_message STA 1212
read_strip
read_handoff_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Arrivals of every clock that the budgets count from
# ----------------------------------------------------------------------------
# at_mean_arrival picked its register at this corner alone. The rising,
# upright arrival of every register is written, so that one register can be
# chosen that lies near the mean at every corner.
set handle [open $::env(HANDOFF_TABLE) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  puts $handle [join [list chosen $clock $lower $label] \t]
  puts $handle [join [list mean $clock $lower [sta::time_sta_ui [dict get $means [lindex $means 0]]]] \t]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set time [lindex [dict get $rising $name] 1]
    puts $handle [join [list arrival $clock $lower [sta::get_full_name $pin] [sta::time_sta_ui $time]] \t]
  }
}

# ----------------------------------------------------------------------------
# Slack under the committed constraints
# ----------------------------------------------------------------------------
puts $handle [join [list helper [expr {[info commands ::at_mean_arrival] ne ""}]] \t]
foreach side {max min} {
  puts $handle [join [list slack $side $lower [worst_slack -$side] [total_negative_slack -$side]] \t]
}
close $handle
