# ============================================================================
# sdd_strip.shift.sdc -- strip constraints, scan shift mode
# ============================================================================

set scan_period 10000
set ring_period 10000
set pll         u_clock_reset.u_pll

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The scan clock enters on ref_clk and reaches the core tree through the
# PLL's bypass arc.
create_clock -name scan_clk -period $scan_period [get_ports ref_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Forwarded copies for the port controllers, not timed against data.
for {set index 0} {$index < 8} {incr index} {
  create_generated_clock -name pc_clk_$index -source [get_ports ref_clk] \
    -master_clock scan_clk -divide_by 1 [get_ports "pc_clk\[$index\]"]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: test_mode forces the PLL bypass, bypasses the reset
# synchronizers and opens the clock gates, scan_en selects every flop's scan
# input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set event_in  [get_ports {fev_valid[*] fev_data[*] crd_valid[*] crd_data[*]}]
set event_out [get_ports {fev_ready[*] alarm[*] list_upd_valid list_upd_sid[*] list_upd_rank[*]}]
set host_in   [get_ports {ring_req_valid ring_req_write ring_req_hop[*] ring_req_addr[*] ring_req_wdata[*]}]
set host_out  [get_ports {ring_req_ready ring_rsp_valid ring_rsp_status[*] ring_rsp_rdata[*]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [concat $event_out [get_ports {pc_clk[*]}]]
set_load 5 [concat $host_out [get_ports {scan_out[*]}]]

# ----------------------------------------------------------------------------
# scan_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Core scan chains, half the shift period each side
set_input_delay  {*}$scan_outside -max 5000 $core_scan_in
set_input_delay  {*}$scan_outside -min 0    $core_scan_in
set_output_delay {*}$scan_outside -max 5000 $core_scan_out
set_output_delay {*}$scan_outside -min 0    $core_scan_out

# Functional core ports, held by the tester during shift
set_input_delay  {*}$scan_outside -max 5000 $event_in
set_input_delay  {*}$scan_outside -min 0    $event_in
set_output_delay {*}$scan_outside -max 5000 $event_out
set_output_delay {*}$scan_outside -min 0    $event_out

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Ring scan chain
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[9]}]

# Host access, at its functional budget
set_input_delay  {*}$ring_outside -max 4000 $host_in
set_input_delay  {*}$ring_outside -min 0    $host_in
set_output_delay {*}$ring_outside -max 4000 $host_out
set_output_delay {*}$ring_outside -min 0    $host_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# With the synchronizers bypassed, rst_n reaches the core flops' reset logic
# directly. The tester holds it steady through shift, so it is bounded by one
# shift period and has no hold relation to any clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $scan_period
set_false_path -hold -from [get_ports rst_n]

# Same for ring_rst_n on the ring flops.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Lock is asynchronous and enters the ring domain through a two-flop
# synchronizer. The PLL's view gives it no arc, so the path starts at the
# pin, is bounded by one ring period and has no hold relation.
set_max_delay -ignore_clock_latency -from [get_pins $pll/lock] $ring_period
set_false_path -hold -from [get_pins $pll/lock]

# ----------------------------------------------------------------------------
# PLL configuration
# ----------------------------------------------------------------------------
# test_mode holds bypass and pd at 1 and mult at 10, so the PLL's checks on
# them see constants and need no exception in this mode.

# ----------------------------------------------------------------------------
# scan_clk and ring_clk crossings
# ----------------------------------------------------------------------------
# The chains never mix clocks, so the only crossings are the functional
# synchronizers and handshake data of the ring nodes and master, which carry
# nothing during shift. Bound them to the shift period and drop the hold
# check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk] $scan_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk]

# Same reason in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ring_clk] $ring_period
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ring_clk]
