# ============================================================================
# eco.tcl -- strip timing repair on the routed database, one mode a round
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $build_dir/$input.odb
read_strip_corners {SS FF} [expr {$mode eq "shift"}]

# The kit has one set of extraction rules, so one extraction serves as the
# max RC at SS and the min RC at FF. It is made in a session of its own
# (extract.tcl), because extraction drops the router's patches from the
# database in memory. The parasitics are read ahead of the SDC, whose port
# budgets count from the mean register arrival.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$input.spef
}

# One mode a session: the port budgets of the two SDCs share ports with a
# reference pin, which OpenSTA can neither replace nor hold in two modes at
# once (a second mode crashed in the arrival search).
set ::clock_tree_built 1
read_sdc $project_dir/sdc/$design.$mode.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The database keeps the dont_touch marks of the earlier stages (clock trunk,
# edge nets). The edge nets are marked again by their rule, which finds none
# once the strip pins are buffered.
hold_edge_nets
set held 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    incr held
  }
}
utl::info FLW 90 "$held nets held."

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------
# Each net's pins, with the master, location and orientation of their
# instances, so that every net whose pins changed or moved is found after
# the repair.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

report_timing_summary routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every change calls back into the global router, which must be in
# incremental mode.
global_route -start_incremental

set start [clock seconds]
if {$mode eq "shift"} {
  # The shift round only adds hold delay. Nearly every miss is on a scan
  # input, each needing its own buffers, so the resizer's limit of a fifth
  # of the instance count is lifted.
  repair_timing -hold -hold_margin 5 -max_buffer_percent 100
} else {
  # Slew first, with the test-mode constant lifted as at global routing, so
  # that scan-only nets are repaired too: R17's sign-off found three pins at
  # SS 1.2 ps over the limit that the estimates had passed.
  set case_ports [get_ports test_mode]
  unset_case_analysis $case_ports
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 $case_ports
  # Buffers are not removed for setup, because the shift round's hold
  # buffers sit on scan paths that this mode does not time.
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin 5
}
utl::info FLW 91 "Repair took [expr {[clock seconds] - $start}] s."
report_timing_summary repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move, and
# take back their own status afterwards (clock trunk FIRM, taps LOCKED).
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    continue
  }
  lassign [dict get $placed $name] status master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 0]
  }
}
check_placement -verbose

set removed 0
dict for {name record} $placed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 92 "$added cells added, $resized resized, $removed removed."

set handle [open $build_dir/${output}_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The old wires of every net whose pins changed or moved are destroyed, so
# that the router routes it afresh from the new guides.
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 93 "$rerouted nets to route again."

global_route -end_incremental -congestion_report_file $build_dir/${output}_congestion.rpt

set start [clock seconds]
set violations $build_dir/${output}_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 30 -verbose 1
utl::info FLW 94 "Detailed routing took [expr {[clock seconds] - $start}] s."

set handle [open $violations]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "DRT violations $markers"
if {$markers > 0} {
  utl::warn FLW 95 "$markers violations left by the router, see $violations; sign-off judges them."
}

# The kit has no antenna rules or diode, as in route.tcl; the check still
# runs, so that a kit with rules would stop here.
set antenna_report $build_dir/${output}_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "Antenna violations $antenna_nets"
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules, see $antenna_report"
}

write_db $build_dir/$output.odb
