# ==============================================================================
# scca.limits.toml          Sign-off limits of the SCCA block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 170000                # ceiling on synthesized cells; planned size about 107,000

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 0.666          # every crossing and asynchronous input

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.666        # 1.50 GHz speed grade (release 2.1 is the 1.41 GHz grade)
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "axi_aclk"
modes          = ["func"]
period_ns      = 1.332        # 751 MHz, half the core clock; covers the fabric's 705 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0          # 200 MHz scan shift
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name      = "tone_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = "usig_*"
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = "flag_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.4             # 3% at 1.25 times the workload's power

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
mode     = "func"
corner   = "SS"
macro_mw = { fakeram_256x128 = 6.0 }

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_mtones_per_s"          # sustained tone rate, workload run: one tone vector per two cycles
min    = 750

[[goal]]
figure = "bench_usig_latency_cycles"   # U-SIG accepted to OBSS record sampled
max    = 5

# Outline frozen with the RTL: 345.060 x 247.590 um die, 1.4:1 core at 63%
[[goal]]
figure = "die_area_um2"
min    = 85433
max    = 85434
