# ============================================================================
# place.tcl -- design repair and detailed placement
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $build_dir/4_2_stitch.odb
read_corner_libs {SS FF}
set ::flow_scan_timed 1
read_constraints $::env(SDC_FILE)

# rst_n and ring_rst_n carry set_max_delay alone.
check_constraints {rst_n ring_rst_n}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_timing_summary stitched

# The repair skips nets held constant by case analysis, so test_mode, which
# reaches every clock gate's SE pin and the reset bypass, would keep a slew
# near 1 ns at the slow corner. Its constant is lifted for the repair alone.
# scan_en is already free in the flow.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
report_timing_summary repaired

# Setup repair here leaves the clock tree stage a placed database that is
# already close to the period, so the tree is built on final cell positions.
repair_timing -setup -setup_margin 0 -skip_pin_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement

# Legalization moves cells up to 20 um out of the macro halos and blockages,
# which can cost the repaired paths some 25 ps, so a second round starts
# from the legal positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_timing_summary placed
report_design_area
report_cell_usage

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
