# ==============================================================================
# scca.toml          Sign-off configuration of the SCCA block
# ==============================================================================

# The bump map with the grid's feed points under each pad (power.sources) is
# written by flow/bumps.tcl and committed beside this file.
include = ["signoff/scca.limits.toml", "signoff/scca_bumps.toml"]
design  = "design.json"

[files]
synth = "build/scca/synth/scca.v"
def   = "build/scca/6_final.def"
gds   = "build/scca/6_final.gds"

# ------------------------------------------------------------------------------
# Goals beyond the specification's locked ones
# ------------------------------------------------------------------------------

# Workload power at SS in the functional mode (specification, Section 10.3)
[[goal]]
figure = "power_mw"
max    = 215

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scca_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scca_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports: a fifth of the period of their chain's clock on each side.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name      = ["tone_*", "usig_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = "flag_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and the specification ignores address bits 1:0 (Section 7.1)"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The clock gate checks watch the enables from inside the gate cells, which
# the bench of the design description may not do, so they run as a second
# bench of the same top.
[[extra_bench]]
top      = "scca_tb"
files    = ["tb/scca_tb_pkg.sv", "tb/scca_tb.sv", "tb/scca_gate_watch.sv"]
plusargs = ["+test=windows +seed=3 +gates", "+test=core_reset +seed=7 +gates"]

# The SRAM use checks look inside the bank control in the same way.
[[extra_bench]]
top      = "scca_tb"
files    = ["tb/scca_tb_pkg.sv", "tb/scca_tb.sv", "tb/scca_sram_use.sv"]
plusargs = ["+test=workload +seed=1", "+test=windows +seed=3 +sram_use_adds", "+test=detector +seed=10 +sram_use_adds"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flip-flop for its scan twin after the floorplan and stitches the chains by location"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Shift mode holds both reset ports, so they cross in functional mode alone.

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset from outside, taken by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["axi_aresetn"]
modes  = ["func"]
reason = "asynchronous AXI reset from outside, taken by a two-flop synchronizer on axi_aclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_regs.axi_reset_status", "u_axi_regs.core_reset_status"]
reason = "each domain's reset status reaches the other domain through a two-flop synchronizer, so a handshake in flight is abandoned"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_regs.u_config_handshake.toggle", "u_axi_regs.u_config_handshake.seen",
          "u_axi_regs.u_config_handshake.rsp_valid",
          "u_axi_regs.u_snapshot_handshake.toggle", "u_axi_regs.u_snapshot_handshake.seen"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes, and the configured status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.u_config_handshake.g_forward.held"]
to     = ["u_axi_regs.u_config_handshake.rsp_fwd"]
reason = "the staged configuration is held from before the request toggle moves until the next start, and the core loads it only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.u_snapshot_handshake.g_return.held"]
to     = ["u_axi_regs.u_snapshot_handshake.req_ret"]
reason = "the statistics snapshot is held from the core's acknowledge until the next request, and the AXI side loads it only when the synchronized acknowledge changes"
