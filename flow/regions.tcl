# ==============================================================================
# regions.tcl          Placement regions of lanes, bank slices and ports
# ==============================================================================

# Regions are taken from the SRAMs as placed, so they follow the bank table.
# Each holds the registers of its group, found by name with the escapes of
# the bus indices taken out. The combinational
# cells have no module name after flat synthesis and stay free.

proc region_box {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return $region
}

proc region_group {name region pattern} {
  set block [ord::get_db_block]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $pattern"
  }
  puts "Region $name: $count registers"
}

# A region reaches this far beyond the banks that its group serves.
set region_reach 10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Band between the two SRAM rows, and each bank's x span
set band_y0 0.0
set band_y1 1e9
foreach entry [find_srams] {
  lassign $entry copy bank inst
  set box [$inst getBBox]
  set bank_x0($bank) [expr {[$box xMin] / double($dbu)}]
  set bank_x1($bank) [expr {[$box xMax] / double($dbu)}]
  if {$copy == 0} {
    set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
  }
}

# Lanes beside the banks that their sums reach
set lane_banks {{0} {0} {0 1} {1} {1 2} {2} {3} {3 4} {4 5} {5} {6} {6 7} {7 8} {8} {9} {9 10} {10 11} {11}}
for {set lane 0} {$lane < [llength $lane_banks]} {incr lane} {
  set banks [lindex $lane_banks $lane]
  set x0 [expr {max($core_x0, $bank_x0([lindex $banks 0]) - $region_reach)}]
  set x1 [expr {min($core_x1, $bank_x1([lindex $banks end]) + $region_reach)}]
  set region [region_box lane_$lane $x0 $band_y0 $x1 $band_y1]
  region_group lane_$lane $region "^g_lane\\\[$lane\\\]\\."
}

# Bank slices between A(k) and B(k)
foreach bank [lsort -integer [array names bank_x0]] {
  set x0 [expr {max($core_x0, $bank_x0($bank) - $region_reach)}]
  set x1 [expr {min($core_x1, $bank_x1($bank) + $region_reach)}]
  set region [region_box slice_$bank $x0 $band_y0 $x1 $band_y1]
  region_group slice_$bank $region "^u_bank_ctrl\\.g_bank\\\[$bank\\\]\\."
}

# Port registers near their edges
set region [region_box tone_port $core_x0 $band_y0 [expr {$core_x0 + 40}] $band_y1]
region_group tone_port $region {^u_tone_in\.port_}
set region [region_box flag_port [expr {$core_x1 - 60}] $band_y0 $core_x1 $band_y1]
region_group flag_port $region {^u_decision\.flag_(data|valid|obss|reuse)}
