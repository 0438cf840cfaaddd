# ==============================================================================
# spares.tcl          Spare cell groups for metal-only changes
# ==============================================================================

# Sourced by place.tcl between the pin placement and the final global
# placement. The groups are fixed there, so the logic is placed round them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------

# The band across the core, and the east strip below and above it. Each
# rectangle is cut into equal cells no wider than the pitch, with a group at
# the middle of each.
set regions [floorplan_regions]
lassign [dict get $regions core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $regions band] band_lo band_hi
set east_lo [lindex [dict get $regions east] 0]
set spare_areas [list \
  [list $core_x0 $band_lo $core_x1 $band_hi] \
  [list $east_lo $core_y0 $core_x1 $band_lo] \
  [list $east_lo $band_hi $core_x1 $core_y1]]

set sites {}
foreach area $spare_areas {
  lassign $area x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch - 1e-6))}]
  set rows    [expr {int(ceil(($y1 - $y0) / $spare_pitch - 1e-6))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Taps and SRAMs are fixed by now, everything else still moves.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_row {y} {
  set best NULL
  set best_distance 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc blocked {x0 y0 x1 y1} {
  foreach box $::fixed {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return $bx1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# A group sits in one row, centered on its site. A cell that would cover a
# tap moves past it.
set tie_master [$db findMaster $spare_tie]
set group 0
set spare_count 0
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format spare_g%02d $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net

  set cells [list $tie]
  foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell for spare kind $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      incr spare_count
    }
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row [spare_row [expr {$site_y * $dbu}]]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set x [expr {$origin + int(round(($site_x * $dbu - $width / 2.0 - $origin) / $site_width)) * $site_width}]
  set y [$row_box yMin]
  set height [expr {[$row_box yMax] - $y}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while {[set past [blocked $x $y [expr {$x + $cell_width}] [expr {$y + $height}]]]} {
      set x [expr {$origin + int(ceil(($past - $origin) / double($site_width))) * $site_width}]
    }
    if {$x + $cell_width > [$row_box xMax]} {
      error "spare group $prefix does not fit its row at ([format %.2f $site_x], [format %.2f $site_y])"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend fixed [list $x $y [expr {$x + $cell_width}] [expr {$y + $height}]]
    incr x $cell_width
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "Spares: $group groups, $spare_count cells and $group tie cells"
