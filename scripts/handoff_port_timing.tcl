# ============================================================================
# handoff_port_timing.tcl -- port slack of the strip or of its model
# ============================================================================

# One corner a session. Both sides get the same clocks, loads and zero port
# delays, so the model's arcs and the flat paths give the same slack at each
# port when the model is right. Every result line starts with PORT or RESULT.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(DESIGN)    sdd_strip
set ::env(BUILD_DIR) $::env(CHECK_OUT)
set ::env(THREADS)   1
source $project_dir/flow/settings.tcl

set side   $::env(CHECK_SIDE)
set corner [string toupper $::env(CHECK_CORNER)]
set lower  [string tolower $corner]


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "model"} {
  read_liberty $::env(CHECK_MODEL_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design sdd_strip_wrapper
  set core_source [get_ports ref_clk]
} else {
  foreach path [concat [cell_libs $corner] $sram_libs $project_dir/views/core_pll_$lower.lib] {
    read_liberty $path
  }
  foreach path $::env(CHECK_PARTITION_LIBS) {
    read_liberty [string map [list CORNER $lower] $path]
  }
  foreach path $::env(CHECK_NETLISTS) {
    read_verilog $path
  }
  link_design sdd_strip
  read_spef $::env(CHECK_SPEF)
  foreach instance $::env(CHECK_INSTANCES) {
    read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
  }
  set pll [get_cells -hierarchical * -filter "ref_name == core_pll"]
  if {[llength $pll] != 1} {
    puts "RESULT error expected one core_pll, found [llength $pll]"
    exit 1
  }
  set core_source [get_pins [get_full_name $pll]/clk_out]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 941   $core_source
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set core_in  [get_ports {fev_valid[*] fev_data[*] crd_valid[*] crd_data[*]
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out [get_ports {fev_ready[*] alarm[*] list_upd_valid list_upd_sid[*] list_upd_rank[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set ring_in  [get_ports {ring_req_valid ring_req_write ring_req_hop[*] ring_req_addr[*] ring_req_wdata[*] scan_in[9]}]
set ring_out [get_ports {ring_req_ready ring_rsp_valid ring_rsp_status[*] ring_rsp_rdata[*] scan_out[9]}]

set_load 2 [concat [get_ports {fev_ready[*] alarm[*] list_upd_valid list_upd_sid[*] list_upd_rank[*]}] \
                   [get_ports {pc_clk[*]}]]
set_load 5 [concat [get_ports {ring_req_ready ring_rsp_valid ring_rsp_status[*] ring_rsp_rdata[*]}] \
                   [get_ports {scan_out[*]}]]

set_input_delay  0 -clock clk_core $core_in
set_output_delay 0 -clock clk_core $core_out
set_input_delay  0 -clock ring_clk $ring_in
set_output_delay 0 -clock ring_clk $ring_out

# Only paths within one clock are compared, so the crossings are cut here.
set_false_path -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The flat side takes the specification's derates, cell by cell and net by
# net. The model carries the same derates in its arcs, so the model side
# takes the chip's derates with the model's own cell held at 1.0, as the
# integration notes ask of the chip.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
if {$side eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]
} else {
  set model_cell [get_lib_cells */sdd_strip]
  if {[llength $model_cell] != 1} {
    puts "RESULT error expected one sdd_strip model cell, found [llength $model_cell]"
    exit 1
  }
  foreach type {cell_delay cell_check} {
    set_timing_derate -early -$type 1.0 $model_cell
    set_timing_derate -late  -$type 1.0 $model_cell
  }
}

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------
proc port_slacks {port} {
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend values [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none"}]
  }
  return $values
}

set count 0
foreach {direction ports clock} [list in $core_in clk_core out $core_out clk_core in $ring_in ring_clk out $ring_out ring_clk] {
  foreach port $ports {
    puts "PORT\t[get_full_name $port]\t$direction\t$clock\t[join [port_slacks $port] \t]"
    incr count
  }
}
puts "RESULT ports $count"
puts "RESULT done"
