# ============================================================================
# partition_views.tcl -- abstract and timing model of the partition
# ============================================================================

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. check_derates.tcl]

set_thread_count $threads

set corner    $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lib [concat [cell_libs $corner] $sram_libs] {
  read_liberty $lib
}
read_db $::env(PARTITION_ODB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written from the partition's constraints without their
# driving cells, because write_timing_model would add the clock port's driver
# into every arc and the top would then read hold some 25 ps too kindly.
set handle [open $::env(PARTITION_SDC)]
set constraints [read $handle]
close $handle
set undriven [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {}]
set sdc_copy $views_dir/sdd_port_group.model.sdc
set handle [open $sdc_copy w]
puts -nonewline $handle $undriven
close $handle
read_sdc $sdc_copy

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The model carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# write_timing_model leaves the derates out of the checks. Their share is
# measured as for the routed views (check_derates.tcl), and the make rule
# adds it to each check with view_tables.py. The model is written at zero
# input slew, so each check keeps a single value, and the clocks are ideal,
# so the share covers the data paths alone.
set corner_name [string tolower $corner]
file mkdir $views_dir/slews
set model $views_dir/slews/sdd_port_group_${corner_name}_0.lib
write_timing_model -library_name sdd_port_group_$corner_name -cell_name sdd_port_group $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/sdd_port_group.lef
}

set models [write_check_derates $::env(PARTITION_SDC) $corner [list 0 $model]]
set handle [open $views_dir/slews/sdd_port_group_$corner_name.list w]
puts $handle [join $models "\n"]
close $handle
