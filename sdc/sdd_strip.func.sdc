# ============================================================================
# sdd_strip.func.sdc -- strip constraints, functional mode
# ============================================================================

set core_period 941
set ref_period  9412
set ring_period 10000
set pll         u_clock_reset.u_pll

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name ref_clk  -period $ref_period  [get_ports ref_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The core clock starts at the PLL's output pin, ten times the reference.
create_clock -name clk_core -period $core_period [get_pins $pll/clk_out]

# The bypass arc carries the reference to clk_out only in shift mode. Here
# the output is the PLL's own clock, so ref_clk is stopped at that pin to keep
# it off the core registers. Disabling the arc instead left OpenSTA with zero
# cell delays on paths launched by the core registers.
set_clock_sense -stop_propagation -clocks [get_clocks ref_clk] [get_pins $pll/clk_out]

# Forwarded copies for the port controllers, one from each partition. No data
# is timed against them, because the port budgets count from the mean arrival
# of clk_core.
for {set index 0} {$index < 8} {incr index} {
  create_generated_clock -name pc_clk_$index -source [get_pins $pll/clk_out] \
    -master_clock clk_core -divide_by 1 [get_ports "pc_clk\[$index\]"]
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
# Functional mode holds the test controls low: no scan shift, PLL bypass under
# register control, reset synchronizers and clock gates in normal operation.
set_case_analysis 0 [get_ports test_mode]

# The flow sets flow_scan_timed to leave scan_en free, so that its hold
# repair sees the chains' shift paths beside the functional ones. Sign-off
# holds it low.
if {![info exists ::flow_scan_timed] || !$::flow_scan_timed} {
  # No scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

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
# clk_core interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Port controllers on both long edges, and the list trace
set_input_delay  {*}$core_outside -max 380 $event_in
set_input_delay  {*}$core_outside -min 0   $event_in
set_output_delay {*}$core_outside -max 420 $event_out
set_output_delay {*}$core_outside -min 0   $event_out

# Core scan chains, idle in this mode. They run up to 850 um between the
# west end and the east partitions, and the east partitions' chain ends lie
# 450 ps into the period at SS, so the logic outside keeps 150 ps before an
# input and 100 ps after an output.
set_input_delay  {*}$core_outside -max 150 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# Host access to the ring master
set_input_delay  {*}$ring_outside -max 4000 $host_in
set_input_delay  {*}$ring_outside -min 0    $host_in
set_output_delay {*}$ring_outside -max 4000 $host_out
set_output_delay {*}$ring_outside -min 0    $host_out

# Ring scan chain, idle in this mode
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_n reaches only reset synchronizers, whose two flops re-time the
# release. Assertion must reach them within one core period; there is no hold
# relation to any clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only the ring reset synchronizers, on the ring period.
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
# PLL_CTRL drives bypass, pd and mult from ring_clk registers, and the PLL's
# view checks them on ref_clk, which is asynchronous to ring_clk. pd and mult
# change only while bypass is 1 and stays 1 (doc/interface.rst, section 8.3),
# so clk_out is the reference itself and lock is ignored while they settle.
# A written bypass change moves the pin 8 ring cycles after the switch reset
# is asserted and 16 ring cycles before it is released. A reset of PLL_CTRL
# sets bypass one ring cycle after the switch reset is asserted, pd and mult
# one ring cycle after bypass, and releases the switch reset two ring cycles
# after its last edge. One ring period therefore bounds every path to these
# pins, so bypass reaches the PLL before pd and mult move, and the hold check
# against ref_clk is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins "$pll/bypass $pll/pd $pll/mult\[*\]"] $ring_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins "$pll/bypass $pll/pd $pll/mult\[*\]"]

# ----------------------------------------------------------------------------
# clk_core and ring_clk crossings
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Each crossing is either a two-flop
# synchronizer (req, ack, reset status) or address, data and read data that
# the four-phase handshake holds stable. The ring side writes address and data
# at least one ring period before req rises, and the core captures read data
# no later than it raises ack, which the ring side sees only after its own
# two-flop synchronizer. Every crossing is therefore bounded to one ring
# period, which keeps handshake data settled before the synchronized control
# that qualifies it, and the meaningless hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core] $ring_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Same reason in the core-to-ring direction (ack, read data, status).
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk] $ring_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
