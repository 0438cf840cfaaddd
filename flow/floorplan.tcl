# ==============================================================================
# floorplan.tcl          Outline, SRAM rows, keep-outs, pins and taps
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/scan.tcl

read_platform
read_verilog $::env(SYNTH_NETLIST)
link_design scca_top
set_thread_count $threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Area to place, from the synthesized netlist
array set twin $scan_twins
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [info exists twin($base)]} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin($base)_$suffix]] \
                                    - [master_area $master]}]
  }
}
set buffer_area [expr {$layout_buffers * [master_area [$db findMaster $buffer_master]]}]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap_area   [master_area [$db findMaster $tap_master]]

lassign $core_size core_width core_height
set core_area [expr {$core_width * $core_height}]
set tap_count [expr {($core_height / $row_height) * (2 + $core_width / (2.0 * $tap_distance))}]
set placed_area [expr {$cell_area + $scan_area + $buffer_area + $sram_area + $tap_count * $tap_area}]
set fill [expr {$placed_area / $core_area}]
puts [format "Outline: cells %.0f, scan %.0f, buffers %.0f, taps %.0f, SRAMs %.0f um2" \
        $cell_area $scan_area $buffer_area [expr {$tap_count * $tap_area}] $sram_area]
puts [format "Outline: core %.3f x %.3f um, filled to %.1f%%" $core_width $core_height [expr {100 * $fill}]]

# The outline is frozen, so a netlist that no longer fits it stops here.
if {abs($fill - $target_utilization) > $utilization_margin} {
  error [format "netlist fills %.1f%% of the frozen core, outside %.1f%% +/- %.1f%%" \
           [expr {100 * $fill}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

lassign $die_size die_width die_height
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
                   [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

set sram_list  [find_srams]
set sram       [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set row_length [expr {$sram_banks / 2 * (2 * $sram_width + $sram_channel)}]
if {$row_length > $core_width - 20 || 2 * $sram_height > $core_height - 20} {
  error [format "core %.1f x %.1f um cannot hold the SRAM rows" $core_width $core_height]
}

# Pins sit on M4, so each macro is moved off the core edge by the least step
# that puts its pins on the M4 tracks.
set m4 [[$db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

foreach entry $sram_list {
  lassign $entry copy bank inst
  set x [expr {$core_margin + $bank / 2 * (2 * $sram_width + $sram_channel) \
                            + $bank % 2 * ($sram_width + $sram_channel)}]
  set y [expr {$copy == 0 ? $core_margin : $core_margin + $core_height - $sram_height}]
  $inst setOrient $sram_orient($copy,[expr {$bank % 2}])
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set miss  [expr {($pin_y - $track_origin) % $track_step}]
  set shift [expr {$copy == 0 ? ($track_step - $miss) % $track_step : -$miss}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
  $inst setPlacementStatus FIRM
  set sram_inst($copy,$bank) $inst
}

# Keep-outs in the channels between facing pins
foreach entry $sram_list {
  lassign $entry copy bank inst
  if {$bank % 2 == 1} {
    continue
  }
  set west [$inst getBBox]
  set east [$sram_inst($copy,[expr {$bank + 1}]) getBBox]
  odb::dbBlockage_create $block [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
                                [$east xMin] [expr {max([$west yMax], [$east yMax])}]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 0.54 -row_min_width $row_min_width

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin stands, fixed, where release 1.2 placed it, so the block
# drops into the same place at the chip's top.
source [file dirname [info script]]/pin_places.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops

source_hook floorplan
write_stage 1_floorplan
