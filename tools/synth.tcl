# ==============================================================================
# synth.tcl          Synthesis of the SCCA block at the slow corner
# ==============================================================================

set top         $env(TOP)
set synth_dir   $env(SYNTH_DIR)
set netlist     $env(NETLIST)
set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the SRAM's Liberty in ns and pF
# must come last.
read_liberty $env(LIBERTY_FILES)
read_lef $env(LEF_FILES)
set_dont_use $env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count from the RTL, so the RTL
# comparison of sign-off can pair them and every flip-flop stays a plain DFF
# that the layout swaps for its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------

set include_args {}
foreach folder $env(INC_DIRS) {
    lappend include_args -include $folder
}
# Top parameters given as NAME=VALUE, for size studies
if {[info exists env(PARAMETERS)]} {
    foreach parameter $env(PARAMETERS) {
        lappend include_args -parameter $parameter
    }
}
read_rtl -top $top {*}$include_args $env(RTL_FILES)
set_reset_inputs {rst_n axi_aresetn}
link_design $top

# Clock gates that the RTL instantiates stay, enabled or not.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates instantiated: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)

# gatesyn keeps no margin of its own, so data are derated 5% beyond the
# layout's derates to leave room for placed wires and repair.
set_timing_derate -late 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Synthesize
# ------------------------------------------------------------------------------

synthesize -effort high -stages $synth_dir/stages

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                       > $synth_dir/results.rpt
report_cell_usage -flat              > $synth_dir/cells.rpt
report_design_area                   > $synth_dir/area.rpt
report_estimate -path_count 4        > $synth_dir/estimate.rpt
report_checks -path_count 5          > $synth_dir/paths.rpt
report_checks -path_count 200 -format end > $synth_dir/endpoints.rpt
report_wns                           > $synth_dir/wns.rpt
report_tns                           > $synth_dir/tns.rpt
report_check_types -violators        > $synth_dir/electrical.rpt
write_register_record -flat          $synth_dir/registers.tsv

# Cells by threshold flavour and kind, for the SLVT share and the size.
set count [dict create total 0 L 0 R 0 SL 0 other 0 flops 0 gates 0 macros 0 buffers 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr count total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr count $flavour
    } else {
        dict incr count other
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr count flops
    } elseif {[string match ICG* $master]} {
        dict incr count gates
    } elseif {[get_property $cell is_macro]} {
        dict incr count macros
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr count buffers
    }
}
set summary [open $synth_dir/summary.rpt w]
dict for {name value} $count {
    puts $summary [format "%-10s %8d" $name $value]
}
puts $summary [format "%-10s %8.1f" slvt_pct [expr {100.0 * [dict get $count SL] / max(1, [dict get $count total])}]]
puts $summary [format "%-10s %8.4f" wns_ps [worst_slack -max]]
close $summary

write_netlist $netlist
