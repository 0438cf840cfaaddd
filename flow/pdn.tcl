# ==============================================================================
# pdn.tcl          Power grid from the rows to the M9 bump pieces
# ==============================================================================

source [file dirname [info script]]/tables.tcl

read_stage 1_floorplan
set_thread_count $threads

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rows, band and east strip
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $band_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.0 \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6)
add_pdn_connect -grid core -layers {M7 M8}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# One grid for each pin edge, so that the first or last M5 strap keeps clear
# of the pins.
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
lassign [lrange $sram_straps 0 3] m5 m5_width m5_pitch m5_offset
set m5_pairs [expr {int(($sram_width - $sram_pin_clearance - $m5_offset - $m5_pitch / 2 - $m5_width) \
                        / $m5_pitch) + 1}]
set m5_start(west) [expr {$sram_width - $m5_offset - ($m5_pairs - 1) * $m5_pitch - $m5_pitch / 2 - $m5_width}]
set m5_start(east) $m5_offset

foreach {pins orients} {west {R0 MX} east {MY R180}} {
  define_pdn_grid -name sram_$pins -voltage_domains CORE -macro -cells $sram_master \
    -orient $orients -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid sram_$pins -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset $m5_start($pins) -spacing [expr {$m5_pitch / 2 - $m5_width}] -number_of_straps $m5_pairs
  foreach {layer width pitch offset} [lrange $sram_straps 4 end] {
    add_pdn_stripe -grid sram_$pins -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing [expr {$pitch / 2 - $width}]
  }
  add_pdn_connect -grid sram_$pins -layers {M4 M5}
  add_pdn_connect -grid sram_$pins -layers {M5 M6}
  add_pdn_connect -grid sram_$pins -layers {M6 M7} -cut_pitch $cut_pitch(M6)
  add_pdn_connect -grid sram_$pins -layers {M7 M8}
}

# Channels carry the pin escapes and no cells, so M5 to M7 stay free of straps
# there. Obstructions hold the straps off while the grid is built.
set channel_obstructions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M5 M6 M7} {
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen -dont_add_pins
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# M9 under the bumps
# ------------------------------------------------------------------------------

# Each bump owns the piece of its column that reaches half way to the next
# bump, so pieces alternate VDD and VSS along a column like the bumps.
set bumps {}
set map [open $block_dir/bumps.csv]
foreach line [split [read $map] \n] {
  if {[regexp {^(VDD|VSS),([-\d.]+),([-\d.]+),([\d.]+)$} $line -> rail x y size]} {
    lappend bumps [list $rail $x $y $size]
  }
}
close $map
if {$bumps eq {}} {
  error "no bumps in $block_dir/bumps.csv"
}
set columns [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set rows    [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set pitch_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
set pitch_x [expr {[lindex $columns 1] - [lindex $columns 0]}]

# A site missing from the map gets a VDD piece.
foreach bump $bumps {
  set rail_at([lindex $bump 1],[lindex $bump 2]) [lindex $bump 0]
}
set m9 [$tech findLayer M9]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]

# V8 array for one finger over one M8 strap
lassign $cut_pitch(M8) cut_pitch_x cut_pitch_y
set cut_size 0.04
set cut_margin 0.05
set via_params [odb::dbViaParams]
$via_params setBottomLayer $m8
$via_params setCutLayer $v8
$via_params setTopLayer $m9
$via_params setXCutSize [dbu $cut_size]
$via_params setYCutSize [dbu $cut_size]
$via_params setXCutSpacing [dbu [expr {$cut_pitch_x - $cut_size}]]
$via_params setYCutSpacing [dbu [expr {$cut_pitch_y - $cut_size}]]
set columns_of_cuts [expr {int(($m9_finger_width - 2 * $cut_margin - $cut_size) / $cut_pitch_x) + 1}]
set rows_of_cuts    [expr {int(($m8_width - 2 * $cut_margin - $cut_size) / $cut_pitch_y) + 1}]
$via_params setNumCutCols $columns_of_cuts
$via_params setNumCutRows $rows_of_cuts
set enclosure_x [expr {($m9_finger_width - ($columns_of_cuts - 1) * $cut_pitch_x - $cut_size) / 2}]
set enclosure_y [expr {($m8_width - ($rows_of_cuts - 1) * $cut_pitch_y - $cut_size) / 2}]
$via_params setXTopEnclosure [dbu $enclosure_x]
$via_params setYTopEnclosure [dbu $enclosure_y]
$via_params setXBottomEnclosure [dbu $enclosure_x]
$via_params setYBottomEnclosure [dbu $enclosure_y]
set via [odb::dbVia_create $block bump_v8_array]
$via setViaParams $via_params

# M8 straps of each net, as y centers
foreach net {VDD VSS} {
  set m8_rows($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend m8_rows($net) [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

foreach net {VDD VSS} {
  set piece_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set pieces 0
set vias 0
foreach x $columns {
  foreach y $rows {
    set rail [expr {[info exists rail_at($x,$y)] ? $rail_at($x,$y) : "VDD"}]
    set y_lo [expr {$y == [lindex $rows 0]   ? 0.0       : $y - $pitch_y / 2 + $m9_segment_gap / 2}]
    set y_hi [expr {$y == [lindex $rows end] ? $die_top  : $y + $pitch_y / 2 - $m9_segment_gap / 2}]
    for {set finger 0} {$finger < $m9_fingers} {incr finger} {
      set center [expr {$x + ($finger - ($m9_fingers - 1) / 2.0) * $m9_finger_pitch}]
      set x_lo [dbu [expr {$center - $m9_finger_width / 2}]]
      set x_hi [dbu [expr {$center + $m9_finger_width / 2}]]
      odb::dbSBox_create $piece_wire($rail) $m9 $x_lo [dbu $y_lo] $x_hi [dbu $y_hi] STRIPE
      incr pieces
      foreach strap $m8_rows($rail) {
        lassign $strap strap_lo strap_hi strap_left strap_right
        if {$strap_lo >= [dbu $y_lo] && $strap_hi <= [dbu $y_hi] \
              && $strap_left <= $x_lo && $strap_right >= $x_hi} {
          odb::dbSBox_create $piece_wire($rail) $via [dbu $center] [expr {($strap_lo + $strap_hi) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
}
puts "Grid: $pieces M9 fingers, $vias V8 arrays of [expr {$columns_of_cuts * $rows_of_cuts}] cuts"

# ------------------------------------------------------------------------------
# Supply pins on the pads
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $supply setSpecial
}
foreach bump $bumps {
  lassign $bump rail x y size
  set bpin [odb::dbBPin_create [$block findBTerm $rail]]
  for {set finger 0} {$finger < $m9_fingers} {incr finger} {
    set center [expr {$x + ($finger - ($m9_fingers - 1) / 2.0) * $m9_finger_pitch}]
    odb::dbBox_create $bpin $m9 [dbu [expr {$center - $m9_finger_width / 2}]] [dbu [expr {$y - $size / 2}]] \
                                [dbu [expr {$center + $m9_finger_width / 2}]] [dbu [expr {$y + $size / 2}]]
  }
  $bpin setPlacementStatus FIRM
}

source_hook pdn
write_stage 2_pdn
