# ==============================================================================
# change.tcl          Change of release 1.2 made in metal alone
# ==============================================================================

source [file dirname [info script]]/tables.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stages.tcl

set ::clock_tree_built 1
read_tree_stage 6_final
set block [ord::get_db_block]
set report_dir $block_dir/reports
file mkdir $report_dir

# Registers that the change feeds: the color class and the OBSS statistic
set change_endpoints {
  {u_color.cu_class[0]$_DFFE_PP_/D}
  {u_color.cu_class[1]$_DFFE_PP_/D}
  {u_color.stat_usig_obss$_SDFF_PP0_/D}
}

# Worst setup and hold slack into each of them, in every mode and corner
proc report_change_paths {title} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach endpoint $::change_endpoints {
      set pin [get_pins $endpoint]
      set slacks {}
      foreach delay {max min} {
        set paths [find_timing_paths -to $pin -path_delay $delay -scene $name]
        if {[llength $paths] == 0} {
          error "change: no $delay path to $endpoint in $name"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
      }
      puts [format "Changed path, %s, %s: %s setup %.1f ps, hold %.1f ps" $title $name $endpoint {*}$slacks]
    }
  }
}

extract_routed
report_slack "base, extracted"
report_change_paths base

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# Color 0 is of class own (specification, Section 6.5). The base computes the
# inverse of the own match, ~own, as an OR5 of bit mismatches (_174766_),
# whose INVx1 (rebuffer7429) and INVx4 (rebuffer7430) take it to the two
# class registers and the OBSS statistic. The change feeds the INVx1 with
# ~(own | color == 0) from seven spare gates instead. A color bit's QN comes
# from its move register, and the true value from the inverter that the base
# already hangs on that QN. An AOI21 or OAI21 serves as a NAND2 with its
# third input left on the tie net.
#
# Each gate: name, kind, then input pin and source for each input used. A
# source is the output pin of a base cell or the name of an earlier gate.
# The gates on the path of ~own come first, so that they get the nearest
# spares.
set change_gates {
  own_or_zero  nand2 {A _174766_/Y}
  not_own      inv   {A own_or_zero}
  color_low    nand2 {A {u_color.move_color[0]$_DFFE_PP_/QN} B {u_color.move_color[1]$_DFFE_PP_/QN}}
  color_low3   nor2  {A color_low B _122559_/Y}
  color_high   oai21 {A1 {u_color.move_color[4]$_DFFE_PP_/QN} B {u_color.move_color[5]$_DFFE_PP_/QN}}
  color_high3  nor2  {A color_high B _123352_/Y}
  color_set    aoi21 {A1 color_low3 A2 color_high3}
}

# Inputs that take a gate that comes later in the table
set change_late_inputs {
  own_or_zero B color_set
}

# Base input pins that take a gate's output in place of their old net
set change_loads {
  rebuffer7429/A not_own
}

# Layers of the changed wires: the lowest that the route closes on
set change_layers M2-M3

# Output pin of each spare kind
set spare_outputs {nand2 Y nor2 Y inv Y aoi21 Y oai21 Y aoi22 Y oai22 Y xor2 Y xnor2 Y buf Y}

# ------------------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------------------

proc pin_of {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "change: no cell [string range $name 0 [expr {$slash - 1}]] in the base"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "change: no pin $name in the base"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares of each kind and group, from the names that the spare stage
# gives them (spare_gNN_KIND_I)
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict lappend free $kind $inst
  }
}

proc group_of {inst} {
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  return $group
}

# A gate takes the nearest free spare of its kind. The spare check holds the
# reach of the spares left to the specification's limit.
proc choose_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance
        || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no free $kind spare left"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# Each gate takes the spare nearest the mean of the cells that its inputs
# come from, and of the base pins that it drives.
set chosen [dict create]
foreach {gate kind inputs} $change_gates {
  set points {}
  foreach {pin source} $inputs {
    if {[dict exists $chosen $source]} {
      lappend points [centre [dict get $chosen $source]]
    } else {
      lappend points [centre [[pin_of $source] getInst]]
    }
  }
  foreach {load source} $change_loads {
    if {$source eq $gate} {
      lappend points [centre [[pin_of $load] getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set chosen $gate [choose_spare $kind $x $y]
}

# ------------------------------------------------------------------------------
# Wires as elements
# ------------------------------------------------------------------------------

# The router writes every segment, via and patch of a wire as a path of its
# own, so a wire is read as a list of elements {kind layer points via rect}
# and written back in the same order. Other path forms are refused.
proc read_elements {wire} {
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        if {$path ne ""} {
          lappend elements [close_path $path]
        }
        set path [list layer [$decoder getLayer] type [$decoder getWireType] points {}]
      }
      4 {
        dict lappend path points [$decoder getPoint]
      }
      7 {
        dict set path via [$decoder getTechVia]
      }
      8 {
        dict set path rect [$decoder getRect]
      }
      12 {
        break
      }
      default {
        error "change: wire of [[$wire getNet] getName] holds path code $op, which this stage does not edit"
      }
    }
  }
  if {$path ne ""} {
    lappend elements [close_path $path]
  }
  return $elements
}

proc close_path {path} {
  set points [dict get $path points]
  if {[dict exists $path via] && [llength $points] == 1} {
    set via [dict get $path via]
    dict set path kind via
    dict set path ends [list [list [[$via getBottomLayer] getName] {*}[lindex $points 0]] \
                             [list [[$via getTopLayer] getName] {*}[lindex $points 0]]]
  } elseif {[dict exists $path rect] && [llength $points] == 1} {
    dict set path kind patch
    dict set path ends {}
  } elseif {[llength $points] == 2 && ![dict exists $path via] && ![dict exists $path rect]} {
    set layer [[dict get $path layer] getName]
    dict set path kind segment
    dict set path ends [list [list $layer {*}[lindex $points 0]] [list $layer {*}[lindex $points 1]]]
  } else {
    error "change: a path of [llength $points] points that this stage does not edit"
  }
  return $path
}

proc write_elements {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $elements] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    $encoder newPath [dict get $element layer] [dict get $element type]
    foreach point [dict get $element points] {
      $encoder addPoint {*}$point
    }
    if {[dict get $element kind] eq "via"} {
      $encoder addTechVia [dict get $element via]
    } elseif {[dict get $element kind] eq "patch"} {
      $encoder addRect {*}[dict get $element rect]
    }
  }
  $encoder end
}

# An end {layer x y} is held by another element of the net on that layer at
# that point, or by one of the net's pins (on M1, taken by its box)
proc end_held {end elements self pins} {
  lassign $end layer x y
  set index 0
  foreach element $elements {
    if {$index != $self} {
      if {[dict get $element kind] eq "via"} {
        foreach other [dict get $element ends] {
          if {$other eq $end} {
            return 1
          }
        }
      } elseif {[dict get $element kind] eq "segment" && [[dict get $element layer] getName] eq $layer} {
        lassign [dict get $element points] a b
        lassign $a x1 y1
        lassign $b x2 y2
        if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          return 1
        }
      }
    }
    incr index
  }
  if {$layer eq "M1"} {
    foreach box $pins {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    }
  }
  return 0
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# M1 shapes of each pin of a net, by pin name
proc pin_shapes {net} {
  set shapes [dict create]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set boxes {}
    foreach {layer rect} [concat {*}[$iterm getGeometries]] {
      if {[$layer getName] eq "M1"} {
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    dict set shapes $name $boxes
  }
  return $shapes
}

proc all_boxes {shapes} {
  return [concat {*}[dict values $shapes]]
}

proc open_ends {elements pins} {
  set open {}
  set index 0
  foreach element $elements {
    foreach end [dict get $element ends] {
      if {![end_held $end $elements $index $pins]} {
        lappend open [list $index $end]
      }
    }
    incr index
  }
  return $open
}

# The wire of a net that lost pins keeps every element that still leads to
# a pin: the elements that end on a lost pin go, then those left open by
# that, until every open end is one that the base already had.
proc prune_wire {net old_pins} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set elements [read_elements $wire]
  set before [llength $elements]
  set allowed [lmap item [open_ends $elements [all_boxes $old_pins]] {lindex $item 1}]
  set current [pin_shapes $net]
  set pins [all_boxes $current]
  set lost {}
  dict for {name boxes} $old_pins {
    if {![dict exists $current $name]} {
      lappend lost {*}$boxes
    }
  }
  set kept {}
  foreach element $elements {
    set on_lost 0
    foreach end [concat [dict get $element ends] [lmap point [dict get $element points] {list [[dict get $element layer] getName] {*}$point}]] {
      lassign $end layer x y
      if {$layer eq "M1" && [inside $x $y $lost] && ![inside $x $y $pins]} {
        set on_lost 1
      }
    }
    if {!$on_lost} {
      lappend kept $element
    }
  }
  set elements $kept
  while {1} {
    set drop {}
    foreach item [open_ends $elements $pins] {
      lassign $item index end
      if {$end ni $allowed} {
        lappend drop $index
      }
    }
    if {[llength $drop] == 0} {
      break
    }
    set kept {}
    set index 0
    foreach element $elements {
      if {$index ni $drop} {
        lappend kept $element
      }
      incr index
    }
    set elements $kept
  }

  # Patches go with the last via or segment end at their point
  set kept {}
  foreach element $elements {
    if {[dict get $element kind] eq "patch"} {
      set layer [[dict get $element layer] getName]
      set end [list $layer {*}[lindex [dict get $element points] 0]]
      if {![end_held $end $elements -1 {}]} {
        continue
      }
    }
    lappend kept $element
  }
  set elements $kept
  write_elements $net $elements
  return [expr {$before - [llength $elements]}]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Nets whose pins change, with their pins before the change
set changed_nets [dict create]
proc mark {net} {
  if {$net ne "NULL" && ![dict exists $::changed_nets [$net getName]]} {
    dict set ::changed_nets [$net getName] [list $net [pin_shapes $net]]
  }
}

# Output nets of the gates
set gate_nets [dict create]
foreach {gate kind inputs} $change_gates {
  set inst [dict get $chosen $gate]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block change_$gate]
  $net setSigType SIGNAL
  dict set gate_nets $gate $net
  [$inst findITerm [dict get $spare_outputs $kind]] connect $net
  mark $net
}

proc source_net {source} {
  if {[dict exists $::gate_nets $source]} {
    return [dict get $::gate_nets $source]
  }
  set net [[pin_of $source] getNet]
  if {$net eq "NULL"} {
    error "change: $source drives no net"
  }
  return $net
}

# Inputs leave their group's tie net, whose dont_touch is lifted for the
# edit and set again after it.
set all_inputs {}
foreach {gate kind inputs} $change_gates {
  foreach {pin source} $inputs {
    lappend all_inputs $gate $pin $source
  }
}
foreach {gate pin source} $change_late_inputs {
  lappend all_inputs $gate $pin $source
}
foreach {gate pin source} $all_inputs {
  set iterm [[dict get $chosen $gate] findITerm $pin]
  set tie [$iterm getNet]
  mark $tie
  set net [source_net $source]
  mark $net
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
}

foreach {load source} $change_loads {
  set iterm [pin_of $load]
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $gate_nets $source]
}

# Used spares for the spare check and the hand-off
puts "Change: [expr {[llength $change_gates] / 3}] spare gates, [dict size $changed_nets] nets changed"
set used [open $block_dir/7_change_spares.txt w]
puts $used "# Spares used by the change of release 1.2: instance, kind, output net"
foreach {gate kind inputs} $change_gates {
  set inst [dict get $chosen $gate]
  puts $used "[$inst getName] $kind change_$gate"
  puts [format "Change: %-12s %-6s %-20s at (%.3f, %.3f) um" $gate $kind [$inst getName] \
          {*}[lmap value [centre $inst] {expr {$value / 1000.0}}]]
}
close $used

# Wires to pins that a net lost are taken off; the rest of each wire stays.
dict for {name entry} $changed_nets {
  lassign $entry net old_pins
  set removed [prune_wire $net $old_pins]
  puts "Change: net $name, [llength [$net getITerms]] pins, $removed wire elements removed"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The router may move wires that are already there to make way, and it lays
# anew a net that has wire above its top layer. So every net but the changed
# ones is turned into a special net for the route, with its wires as fixed
# shapes, and its own wire is detached meanwhile and put back unchanged.
#
# A changed net that only lost pins keeps what is left of its wire, so it is
# held too. So is one that gained pins but has wire above the change's
# layers. Its new pins go on a temporary net whose other pin is a block pin
# drawn over the middle of the changed net's nearest segment of 200 nm or
# more on those layers, and the temporary net's wire joins the changed net's
# after the route. The segment's ends stay as fixed shapes, with an
# end-to-end space (45 nm) to the block pin that no wire can pass.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex [split $change_layers -] 1]] getRoutingLevel]
set bottom_level [[$tech findLayer [lindex [split $change_layers -] 0]] getRoutingLevel]
set tap_length 200
set tap_space 45

proc above_top {elements} {
  foreach element $elements {
    foreach end [dict get $element ends] {
      if {[[$::tech findLayer [lindex $end 0]] getRoutingLevel] > $::top_level} {
        return 1
      }
    }
  }
  return 0
}

# Rectangle of a segment with the half-width extension of regular wiring
proc segment_box {element} {
  set half [expr {[[dict get $element layer] getWidth] / 2}]
  lassign [dict get $element points] a b
  lassign $a x1 y1
  lassign $b x2 y2
  return [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
               [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

# The pin and the two held ends of a segment: each end keeps 50 nm beyond
# its point for the via there, then the space, and the pin takes the rest.
proc tap_boxes {element} {
  lassign [segment_box $element] x1 y1 x2 y2
  set half [expr {[[dict get $element layer] getWidth] / 2}]
  set keep [expr {$half + 50}]
  set cut [expr {$keep + $::tap_space}]
  if {$x2 - $x1 > $y2 - $y1} {
    set pin [list [expr {$x1 + $cut}] $y1 [expr {$x2 - $cut}] $y2]
    set first [list $x1 $y1 [expr {$x1 + $keep}] $y2]
    set second [list [expr {$x2 - $keep}] $y1 $x2 $y2]
  } else {
    set pin [list $x1 [expr {$y1 + $cut}] $x2 [expr {$y2 - $cut}]]
    set first [list $x1 $y1 $x2 [expr {$y1 + $keep}]]
    set second [list $x1 [expr {$y2 - $keep}] $x2 $y2]
  }
  return [list $pin $first $second]
}

proc hold_shapes {net wire {tap {}}} {
  set swire [odb::dbSWire_create $net ROUTED]
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      odb::dbSBox_create $swire [$::shape getTechVia] {*}[$::shape getViaXY] NONE
      continue
    }
    set box [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    if {$tap ne "" && [$::shape getTechLayer] eq [dict get $tap layer] && $box eq [segment_box $tap]} {
      foreach part [lrange [tap_boxes $tap] 1 2] {
        odb::dbSBox_create $swire [$::shape getTechLayer] {*}$part NONE
      }
      continue
    }
    odb::dbSBox_create $swire [$::shape getTechLayer] {*}$box NONE
  }
  return $swire
}

# A segment can take a tap if it is long enough and nothing of its net ends
# on it between its end pieces.
proc tap_fits {element elements} {
  lassign [lindex [tap_boxes $element] 0] x1 y1 x2 y2
  if {max($x2 - $x1, $y2 - $y1) < $::tap_length} {
    return 0
  }
  lassign [lindex [tap_boxes $element] 0] px1 py1 px2 py2
  set layer [[dict get $element layer] getName]
  foreach other $elements {
    if {$other eq $element} {
      continue
    }
    foreach end [dict get $other ends] {
      lassign $end end_layer x y
      if {$end_layer eq $layer && $x >= $px1 - $::tap_space && $x <= $px2 + $::tap_space
          && $y >= $py1 - $::tap_space && $y <= $py2 + $::tap_space} {
        return 0
      }
    }
  }
  return 1
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set taps {}
set held {}
dict for {name entry} $changed_nets {
  lassign $entry net old_pins
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set elements [read_elements $wire]
  set new_pins {}
  foreach iterm [$net getITerms] {
    if {![dict exists $old_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend new_pins $iterm
    }
  }
  if {[llength $new_pins] == 0} {
    lappend held $net $wire [hold_shapes $net $wire]
    $wire detach
    $net setSpecial
    continue
  }
  if {![above_top $elements]} {
    continue
  }

  # Nearest long segment on the change's layers to the new pins
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $new_pins {[$iterm getBBox] xCenter}]] / [llength $new_pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $new_pins {[$iterm getBBox] yCenter}]] / [llength $new_pins]}]
  set tap ""
  foreach element $elements {
    if {[dict get $element kind] ne "segment"} {
      continue
    }
    set level [[dict get $element layer] getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level || ![tap_fits $element $elements]} {
      continue
    }
    lassign [lindex [tap_boxes $element] 0] x1 y1 x2 y2
    set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $element
      set tap_distance $distance
    }
  }
  if {$tap eq ""} {
    error "change: $name has no segment on $change_layers long enough to join"
  }

  set temporary [odb::dbNet_create $block change_tap_$name]
  $temporary setSigType SIGNAL
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $temporary
  }
  set bterm [odb::dbBTerm_create $temporary change_tap_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [dict get $tap layer] {*}[lindex [tap_boxes $tap] 0]
  $bpin setPlacementStatus FIRM
  lappend taps $net $temporary $bterm $new_pins $tap
  lappend held $net $wire [hold_shapes $net $wire $tap]
  $wire detach
  $net setSpecial
  puts [format "Change: net %s joined at its %s segment (%.3f, %.3f) to (%.3f, %.3f) um" $name \
          [[dict get $tap layer] getName] {*}[lmap value [concat {*}[dict get $tap points]] {expr {$value / 1000.0}}]]
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  lappend held $net $wire [hold_shapes $net $wire]
  $wire detach
  $net setSpecial
}
puts "Change: [expr {[llength $held] / 3}] nets held as fixed shapes, [expr {[llength $taps] / 5}] joined by a tap"

set_routing_layers -signal $change_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer [lindex [split $change_layers -] 0] \
  -top_routing_layer [lindex [split $change_layers -] 1] \
  -output_drc $report_dir/change_drc.rpt -verbose 1
set violations [drc_count $report_dir/change_drc.rpt]

foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
# A new segment that lies on the joined segment is left out, since that
# segment already holds its metal.
foreach {net temporary bterm new_pins tap} $taps {
  set added {}
  set tap_layer [dict get $tap layer]
  set tap_box [segment_box $tap]
  foreach element [read_elements [$temporary getWire]] {
    if {[dict get $element kind] eq "segment" && [dict get $element layer] eq $tap_layer
        && [inside {*}[lindex [dict get $element points] 0] [list $tap_box]]
        && [inside {*}[lindex [dict get $element points] 1] [list $tap_box]]} {
      continue
    }
    lappend added $element
  }
  write_elements $net [concat [read_elements [$net getWire]] $added]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $temporary
  puts "Change: net [$net getName] extended by [llength $added] wire elements"
}

puts "Router violations: $violations"
puts "Wiring faults: [check_wiring]"

write_stage 7_change

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_routed
report_slack "change, extracted"
report_change_paths change
report_checks -path_delay max -fields {cap slew} -digits 1
report_checks -path_delay max -through [get_nets -of_objects [get_pins -of_objects [get_cells [dict values $chosen]]]] \
  -group_path_count 4 -endpoint_path_count 1 -format end
report_cell_count "change"
