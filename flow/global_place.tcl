# ============================================================================
# global_place.tcl -- port buffers and global placement
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $build_dir/3_pdn.odb
read_corner_libs {SS FF}
set ::flow_scan_timed 1
read_constraints $::env(SDC_FILE)

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, and test_mode switches
# between the modes, so it gets its buffer here.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer \
  -net_name test_mode_buffered

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives each constant a single tie cell for the whole block, whose
# net can then cross the block and break the slew limit, since no repair
# buffers a constant. Each load gets a tie cell of its own beside it.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    set port $master/[expr {$kind eq "HI" ? "H" : "L"}]
    if {$port ni $tie_ports} {
      lappend tie_ports $port
    }
  }
}
foreach port $tie_ports {
  repair_tie_fanout -separation 0.5 $port
}

estimate_parasitics -placement
report_timing_summary global

write_db $build_dir/4_1_global.odb
