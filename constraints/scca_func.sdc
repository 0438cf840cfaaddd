# ==============================================================================
# scca_func.sdc          Functional-mode constraints of the SCCA block
# ==============================================================================

# Times in ps, capacitance in fF, as the ASAP7 libraries give them.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period  666 [get_ports clk]
create_clock -name axi_aclk -period 1332 [get_ports axi_aclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# A rebuilt tree may give an SRAM its clock through a BUFx4 in RVT, about
# 102 ps at SS, so the limit leaves 18 ps above that.
set_max_transition -clock_path 120 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift is off, so clock gates and flip-flops take their
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it carries a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# PHY tone and U-SIG ports (clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set phy_inputs [get_ports {tone_valid tone_data[*] tone_radio tone_index[*] tone_last
                           usig_valid usig_radio usig_chan[*] usig_bw[*] usig_bss_color[*]
                           usig_punct[*] usig_sr[*]}]
set phy_outputs [get_ports {tone_ready usig_ready}]

set_input_delay  {*}$core -max 285 $phy_inputs
set_input_delay  {*}$core -min   0 $phy_inputs
set_output_delay {*}$core -max 285 $phy_outputs
set_output_delay {*}$core -min   0 $phy_outputs

# ------------------------------------------------------------------------------
# MAC flag stream (clk)
# ------------------------------------------------------------------------------

set mac_inputs  [get_ports flag_ready]
set mac_outputs [get_ports {flag_valid flag_data[*] flag_obss[*] flag_reuse[*]}]

set_input_delay  {*}$core -max 355 $mac_inputs
set_input_delay  {*}$core -min   0 $mac_inputs
set_output_delay {*}$core -max 355 $mac_outputs
set_output_delay {*}$core -min   0 $mac_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite slave (axi_aclk)
# ------------------------------------------------------------------------------

set axi [at_mean_arrival axi_aclk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi -max 710 $axi_inputs
set_input_delay  {*}$axi -min   0 $axi_inputs
set_output_delay {*}$axi -max 710 $axi_outputs
set_output_delay {*}$axi -min   0 $axi_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 15 holds the axi_aclk flip-flops and chains 0 to 14 the clk ones, so
# each scan port is timed against the clock of its own chain. The ports carry
# nothing in this mode and get a fifth of the period.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}

set_input_delay  {*}$core -max 133 [get_ports $core_scan_in]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 133 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]

set_input_delay  {*}$axi -max 266 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 266 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min   0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and axi_aresetn are asynchronous and enter through two-flop
# synchronizers, so their paths are bounded to one core cycle, not timed
# against a clock.
set_max_delay 666 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and axi_aclk
# ------------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing goes through a synchronizer
# or a toggle handshake with held data, so its delay is bounded to one core
# cycle instead of being timed.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_aclk]
# Same bound in the other direction, for the AXI-to-core handshakes.
set_max_delay 666 -ignore_clock_latency -from [get_clocks axi_aclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_aclk]
# Hold has no meaning between asynchronous clocks, either way.
set_false_path -hold -from [get_clocks axi_aclk] -to [get_clocks clk]
