# ==============================================================================
# place.tcl          Global placement, scan stitching, repair and legalization
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/scan.tcl

read_stage 2_pdn
set_thread_count $threads

# Without the list, the timed placement and the repairs size cells down to the
# fractional drives, so a run without it stops here.
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
  error "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set timed [expr {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]}]
source_hook place

# Regions of Section 9.4, for a comparison run alone (PLACE_REGIONS=1)
if {[info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS)} {
  source [file dirname [info script]]/regions.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

proc placed_utilization {} {
  set placed 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {100.0 * $placed / $::dbu / $::dbu / $::core_area}]
}

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# The pins are left out of this pass, so that the chains follow the logic.
global_placement -skip_io -density $place_density
stitch_scan_chains

# ------------------------------------------------------------------------------
# Final placement
# ------------------------------------------------------------------------------

source [file dirname [info script]]/spares.tcl

if {$timed} {
  global_placement -density $place_density -routability_driven -timing_driven
} else {
  global_placement -density $place_density -routability_driven
}

# ------------------------------------------------------------------------------
# Design rules and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
foreach {cell port} $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The repair may fill the core up to the planned utilization less the area
# kept for the tree and hold buffers of later stages.
set buffer [[ord::get_db] findMaster $buffer_master]
set buffer_area [expr {$layout_buffers * [$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]
set max_utilization [expr {100.0 * ($target_utilization + $utilization_margin - $buffer_area / $core_area)}]
set setup_margin 10

if {$timed} {
  puts [format "Placement: utilization %.1f%% before setup repair, limit %.1f%%" \
          [placed_utilization] $max_utilization]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
  detailed_placement
}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "Placement: utilization %.1f%% (cells, taps and SRAMs over the core)" [placed_utilization]]
if {$timed} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

write_stage 3_place
