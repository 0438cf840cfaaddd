# ==============================================================================
# power_shift.tcl          Estimated power of scan shift
# ==============================================================================

# Environment: DEF, SPEF, PLATFORM_DIR. Shift moves random data through every
# chain, so each net is taken to toggle in half of the 200 MHz cycles. The
# SRAMs are held off and draw their clock and leakage power alone. This is an
# estimate without a simulated workload, at SS like the functional figure.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
# The kit holds two dates of some libraries; the flow's are named here.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {L R SL} {
  dict for {group date} $lib_dates {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "no single library for $group $vt at SS"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_def $::env(DEF)
read_spef $::env(SPEF)

# Shift clocks, both from the tester's 200 MHz clock
create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name axi_aclk -period 5000 [get_ports axi_aclk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports {rst_n axi_aresetn}]

# scan_en is held high through shift. As a constant it reaches the enables
# of the SRAM clock gates, where the timer's power analysis crashed on the
# layout of release 2.0, so it is given no activity instead.
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5
set_power_activity -input_ports scan_en -activity 0 -duty 1
with_output_to_variable report {report_power -digits 4}
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
  error "no total in the power report"
}

# The SRAM clock gates are closed in shift, but the SRAMs' clock pins still
# take the shift clock's activity here. The SRAMs are the only macros, so
# the macro group's internal power is theirs, and it is taken off the total.
if {![regexp -line {^Macro\s+(\S+)} $report -> internal]} {
  error "no macro group in the power report"
}
puts [format "SRAM clocks closed in shift: %.2f mW of SRAM internal power taken off, total %.2f mW" \
        [expr {$internal * 1e3}] [expr {($total - $internal) * 1e3}]]
