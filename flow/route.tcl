# ==============================================================================
# route.tcl          Global and detailed routing on M2 to M7
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

set ::clock_tree_built 1
read_tree_stage 4_cts
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $block_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Times in ps
set setup_margin       25
set hold_margin        10
set route_wns_floor    -35      ;# worst setup slack at which detailed routing starts

# Share of each layer's tracks kept back from global routing
set layer_adjustments {
  M2   0.25
  M3   0.25
  M4   0.25
  M5   0.25
  M6   0.25
  M7   0.25
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source_hook route

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"
report_insertion clk "global route" [sram_clock_pins]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# The router's hook may give the repair options of the router's own.
if {![info exists ::route_repair_options]} {
  set ::route_repair_options {}
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::route_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_slack "global route after repair"
report_cell_count "global route after repair"
check_placement
write_db $block_dir/5_1_grt.odb

set worst [worst_of_scenes -max]
if {$worst < $route_wns_floor} {
  error [format "setup misses by %.1f ps on global routes, so detailed routing is not started" $worst]
}

# The kit's technology LEF has no antenna rules, so a violation here means
# that the rules read are not the kit's.
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations on global routes"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_stage 5_route
puts "Router violations: [drc_count $drc_report]"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs only after the database
# and the DEF are written.
extract_routed
report_slack "detailed route, extracted"
report_insertion clk "detailed route, extracted" [sram_clock_pins]
report_insertion axi_aclk "detailed route, extracted"
report_cell_count "detailed route"
