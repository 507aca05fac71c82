# ============================================================================
# sdd_strip.toml -- sign-off configuration of the strip top level
# ============================================================================
include = ["signoff/sdd_strip.limits.toml", "signoff/sdd_strip.sources.toml"]
design  = "designs/sdd_strip.json"

# The strip is read flat with its eight partitions (about 208,000 cells), so
# every tool's time-out is stretched four times.
patience = 4

[files]
synth = "build/sdd_strip/synth.v"
odb   = "build/sdd_strip/6_final.odb"
gds   = "build/sdd_strip/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/sdd_strip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/sdd_strip.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "sdd_port_group"
lef  = "build/sdd_port_group/views/sdd_port_group.lef"
gds  = "build/sdd_port_group/6_final.gds"
lib  = { slow = "build/sdd_port_group/views/sdd_port_group_ss.lib", typical = "build/sdd_port_group/views/sdd_port_group_tt.lib", fast = "build/sdd_port_group/views/sdd_port_group_ff.lib" }

[[macro]]
name  = "core_pll"
lef   = "views/core_pll.lef"
lib   = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["rtl/models/core_pll_model.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["list_upd_*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

# Scan ports are idle in functional mode and still timed there: the core
# chains against clk_core, the ring chain against ring_clk.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"]
modes     = ["func"]
input_ns  = [0.0, 0.150]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"]
modes     = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in[9]", "scan_out[9]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["fev_*", "crd_*", "alarm*", "list_upd_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["ring_req_*", "ring_rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["list_upd_*", "pc_clk*"]
load_ff = 2.0

[[timing.port]]
name    = ["scan_out*"]
load_ff = 5.0

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_pg0/scan_in[1]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched on the placed database, and the RTL passes the partitions' chains straight through; u_pg0's ring chain input is rewired from scan_in[9] to the top's ring chain through its lockup latch, and the partition reads it only while scan_en is high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["ring_scan_lockup"]
reason = "lockup latch (DLLx1) of scan chain 9, added by the flow's scan stitching where the chain leaves the top's ring_clk tree for u_pg0's, whose insertion delay is the larger; it holds the shifted bit until the clock falls"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset.stages", "u_clock_reset.u_reset_pin_ring.stages"]
modes  = ["func"]
reason = "core reset pin, released through the top's core synchronizer and observed in ring_clk through its own"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clock_reset.u_ring_reset.stages"]
modes  = ["func"]
reason = "ring reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_ring_reset.stages[1]", "u_clock_reset.u_reset_pin_ring.stages[1]", "u_ring_master.switch_reset"]
to     = ["u_clock_reset.u_core_reset.stages", "u_ring_master.u_ring_up_sync.stages"]
modes  = ["func"]
reason = "the switch reset enters the core reset synchronizer, and the ring side's crossing reset (the synchronized ring reset and the ring domain's view of rst_n) the core side's ring-up synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "u_ring_master.switch_reset"]
to     = ["u_pg*.rst_n", "u_pg*.ring_rst_n"]
modes  = ["func"]
reason = "each partition releases its resets through its own synchronizers, which the partition's own run judges"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_pll.lock", "u_ring_master.cross_req", "u_ring_master.core_ack", "u_ring_master.core_up"]
reason = "PLL lock, the master's four-phase handshake levels and the core side's ready status, two flops each"

[[crossing]]
scheme = "static"
from   = ["u_ring_master.pll_bypass", "u_ring_master.power_down_bit", "u_ring_master.mult_bits"]
to     = ["u_clock_reset.u_pll.bypass", "u_clock_reset.u_pll.pd", "u_clock_reset.u_pll.mult"]
reason = "PLL_CTRL into the PLL's configuration pins, checked on ref_clk: power-down and multiplier change only while bypass is 1 and stays 1, so the core runs on the reference while they settle; a written bypass change moves the pin 8 ring cycles into the switch reset, which holds the core 16 ring cycles more, and a reset of PLL_CTRL sets bypass one ring cycle into the switch reset, power-down and multiplier one ring cycle after bypass, and ends the switch reset two ring cycles after its last edge (interface 8.3); each path is bounded to one ring period, so bypass reaches the PLL before power-down and multiplier move"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.cross_addr", "u_ring_master.cross_index"]
to     = ["u_ring_master.core_addr", "u_ring_master.core_index"]
reason = "address and list index, loaded by the ring side at the decision edge, at least one ring cycle before the request rises, and held until the acknowledge is seen; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.cross_write", "u_ring_master.cross_command"]
to     = ["u_ring_master.core_write", "u_ring_master.core_command"]
reason = "write flag and LIST_COMMAND bits 1:0, loaded with the address and held the same way until the acknowledge is seen; the core side takes them on the synchronized request, and the list acts on them only after that"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.core_rdata"]
to     = ["u_ring_master.response_rdata"]
reason = "loaded by the core side at the edge that raises the acknowledge and held, through a core reset as well, until the next answer, which needs the request to fall first; the ring side takes it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ring_node"
text   = ["end else if (!ack_sync) begin"]
reason = "a new request never finds the previous acknowledge still high: it falls within four ring cycles of the request, because the core clock is never slower than ref_clk, while the response and the next packet take fourteen, and after a ring reset the next packet needs seven ring cycles while the acknowledge reads low after two"

# ----------------------------------------------------------------------------
# Faults special to this design
# ----------------------------------------------------------------------------
# Of two equal single-partition totals, the one taken first must stay ahead
# (doc/design_review.rst, the review row on equal totals). The planted
# fault lets the later one pass.
[[fault]]
patch = "tests/faults/rank_tie_order.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Goals of this configuration
# ----------------------------------------------------------------------------
# Power on the sustained workload at SS, eight partitions and the spine
[[goal]]
figure = "power_mw"
max    = 221.0
