# ============================================================================
# pc_clk.tcl -- forwarded clock latency at the strip's pins
# ============================================================================

# Flat timing of one corner, both levels by their netlists and parasitics,
# because the partition's timing model carries no arc from clk to pc_clk.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  scripts flat_load.tcl]

# The generated clocks on the pc_clk ports stop clk_core's own arrival there,
# so they are removed and clk_core is read at the port.
delete_generated_clock [get_clocks pc_clk_*]
sta::worst_slack_cmd max

set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-10s %-6s %10s %10s" pin corner early_ps late_ps]

# ----------------------------------------------------------------------------
# Rising edge at each pc_clk pin
# ----------------------------------------------------------------------------
set early_all {}
set late_all {}
foreach port [lsort -dictionary [lmap object [get_ports pc_clk*] {get_full_name $object}]] {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set times [::clock_arrival::edges $vertex rise $side]
    set found {}
    dict for {key time} $times {
      if {[lindex $key 0] eq "clk_core" && [lindex $key 2] eq "rise"} {
        lappend found [sta::time_sta_ui $time]
      }
    }
    if {![llength $found]} {
      error "pc_clk: no $side arrival of clk_core at $port"
    }
    lappend arrivals [tcl::mathfunc::$side {*}$found]
  }
  lassign $arrivals early late
  lappend early_all $early
  lappend late_all $late
  puts $report [format "%-10s %-6s %10.1f %10.1f" $port $lower $early $late]
  result pc_clk $port $early $late
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set mean [mean_clock_arrival clk_core]
puts $report [format "range %-6s %10.1f %10.1f" $lower \
  [tcl::mathfunc::min {*}$early_all] [tcl::mathfunc::max {*}$late_all]]
puts $report [format "register_mean %-6s %10.1f" $lower $mean]
close $report
result pc_clk_range [tcl::mathfunc::min {*}$early_all] [tcl::mathfunc::max {*}$late_all] $mean
result done
