# ============================================================================
# route.tcl -- strip detailed routing and antenna check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_1_grt.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set violations $build_dir/6_2_route_drc.rpt
# The report is written after every iteration, so that the violations can be
# read while the router runs. The router stops after 30 iterations, since
# late iterations take 2.5 minutes each; what is left goes to sign-off's DRC
# and stands in the pending list.
detailed_route -output_drc $violations -drc_report_iter_step 1 -droute_end_iter 30 -verbose 1

set handle [open $violations]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "DRT violations $markers"
if {$markers > 0} {
  utl::warn FLW 73 "$markers violations left by the router, see $violations; sign-off judges them."
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules and its library no
# diode, so there is nothing to repair. The check still runs, so that a kit
# with rules would stop here.
set antenna_report $build_dir/6_2_route_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "Antenna violations $antenna_nets"
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules, see $antenna_report"
}

write_db $build_dir/6_2_route.odb
